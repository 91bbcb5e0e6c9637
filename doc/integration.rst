Integration notes
=================

Tarweed-RF is a flat, hardened block, placed 128 times on the chip (two
SIMDs in each of 64 compute units). This page lists what the chip needs to
know to place, power, clock and time it. The ports and their behaviour are
in the interface specification, and the reasons behind the numbers are in
the plan.

Views
-----

``make handoff`` writes the views of the base revision from its final layout
into ``build/handoff/``, and
``make handoff HANDOFF_PNR=build/eco/pnr HANDOFF_OUT=build/eco/handoff``
those of the packed-write revision. Both revisions have the same outline,
pins, grid and clock tree.

==========================  =======================================================================
View                        Contents
==========================  =======================================================================
``tarweed_rf.lef``          abstract: outline, signal pins on their edges, VDD and VSS on the M9
                            straps, obstructions on M1 to M9
``tarweed_rf_slow.lib``     timing model at SS (0.63 V, 100 C), from the extracted layout
``tarweed_rf_typical.lib``  timing model at TT
``tarweed_rf_fast.lib``     timing model at FF
``tarweed_rf.v``            final netlist, without fill and tap cells
``tarweed_rf.spef``         extracted parasitics (the kit has one set of extraction rules)
``tarweed_rf.sdc``          functional constraints as written out by the timer, with the port
                            delays already referred to the registers' clock arrival
``tarweed_rf.gds``          layout; the sixteen macros are left as references without layout
==========================  =======================================================================

Each timing model is written in a session with only its own corner loaded,
and from constraints without a driving cell on the ports. Note that the
models keep the block's 5% derate in their setup and hold arcs but not in
the clock-to-output arcs, and they leave out the clock uncertainty. The
timer drops the exceptions between ``clk`` and ``ring_clk`` from the models,
so a top that times across those clocks through the model is more
pessimistic than the block's own sign-off. The typical model uses the
macro's typical-only view at every corner, as the block's sign-off does.

Placement and pins
------------------

The die is 157.032 x 132.300 um with the core 1.08 um inside it on every
side. The block can be placed in any orientation that keeps its pin edges
facing their partners: the scheduler to the north, the lanes to the south
and the far end of the lanes (writeback) to the east.

======  ======  =====  ================================================================
Edge    Layer   Pins   Ports and order
======  ======  =====  ================================================================
north   M5      216    ``clk`` in the middle, ``rst_n``, ``ring_clk``, ``ring_rst_n``,
                       ``issue_*``, ``ring_*``
south   M5      769    ``operand_data`` by lane, lane 0 at the west end, the three slots
                       of a lane side by side, then ``operand_valid``
east    M4      318    ``wb_*``, ``wb_scalar_*``
west    M4      17     ``scan_en``, ``scan_in``, ``scan_out``
======  ======  =====  ================================================================

The exact order of every pin along each edge, from the release's final
layout, is in the release tables at the end of this page.

Signals use M1 to M7, and M8 and M9 carry only the supplies.

Power
-----

VDD and VSS are the M9 straps, 2.0 um wide and 6.0 um apart for each net.
The chip's bumps are assumed on a 50 um pitch for each rail with 16 um pads
that land on those straps. Because the outline is no multiple of the bump
pitch, every copy sees the bumps at another offset, with 6 to 12 bumps of a
rail over it. The block is signed off with each rail fed only at its worst
offset (six bumps, the last column 46 um from the east edge), so any
placement of the block on the bump grid is covered. The drop inside the
block must be added to the chip grid's own drop from the bumps, and the two
together share the 3% budget.

=============================  ===========================================
Load                           Figure
=============================  ===========================================
each ``fakeregfile_128x64``    2.0 mW by the specification; sign-off adds
                               this to its Liberty power at 850 MHz, about
                               6.7 mW in all
the sixteen macros             about 107.6 mW as sign-off counts them
                               (each instance in the release tables)
block total (workload run)     see the README's table
=============================  ===========================================

Clocks and resets
-----------------

``clk`` (850 MHz) and ``ring_clk`` (100 MHz) are asynchronous. Their
insertion delays in the final layout are in the README's table. The port
budgets of the specification are taken from the mean clock arrival at the
registers, so the top must deliver ``clk`` to the pin with the latency that
the timing models assume and balance its own registers against it.

Both resets are asynchronous, active low and synchronised inside the block.
At power-up ``ring_rst_n`` must have been low for at least three
``ring_clk`` edges before ``rst_n`` is released. A reset of one domain
leaves the other running.

Test
----

There are eight scan chains, seven on ``clk`` and one on ``ring_clk``, from
``scan_in[i]`` to ``scan_out[i]`` on the west edge. ``scan_en`` is shared.
Chains shift at 100 MHz on both clocks. The scan flip-flops have only an
inverting output, so a chain inverts when it has an odd number of flops.
Every flip-flop is on a chain except the four asynchronously cleared stages
of the two reset synchronisers, which the kit cannot scan (the plan's test
section lists them). The chain lengths of each revision are in
``build/pnr/reports/scan_stitch.txt`` and ``build/eco/pnr/reports/scan_stitch.txt``
after a build; in release 1.1 the ``clk`` chains hold 1,296 to 1,300 flops
(chain 6 of the packed-write revision 1,300, two more than the base's) and the
``ring_clk`` chain 100. Each chain keeps the flip-flops of one clock gate
together, so its order follows the clock gates, not the die.

Release 1.1 tables
------------------

The tables below are ``doc/release_tables.rst``, generated by
``scripts/release_tables.py`` from run 23's final layout and sign-off power
run (``make release_tables RELEASE_SOURCE=...`` after a release), and included
here.

.. include:: release_tables.rst

