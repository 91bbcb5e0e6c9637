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
into ``build/handoff/`` and checks them, and
``make handoff HANDOFF_PNR=build/eco/pnr HANDOFF_OUT=build/eco/handoff HANDOFF_REVISION=packed_write``
does the same for the packed-write revision. Both revisions have the same
outline, pins, grid, clock tree and cells; the packed-write revision differs
in its signal wiring alone (section "Packed-write revisions and spare
cells"). ``make handoff GRADE=fast`` writes the 1 GHz grade's views into
``build/fast/handoff``, and its packed-write revision's go to
``build/fast/eco/handoff`` (section "1 GHz grade"), and ``make handoff
GRADE=compact`` and its packed-write counterpart write the compact
derivative's into ``build/compact/handoff`` and ``build/compact/eco/handoff``
(section "Compact derivative"). ``make release`` builds and checks all six.

=================================  ================================================================
View                               Contents and how it is made
=================================  ================================================================
``tarweed_rf.lef``                 abstract from the final layout: outline, signal pins on their
                                   edges, VDD and VSS on the M9 straps, obstructions on M1 to M9
``tarweed_rf_func_<corner>.lib``   timing model of the functional mode at SS (0.63 V, 100 C), TT
                                   and FF, written from the extracted layout with the functional
                                   hand-off constraints, in a session with only that corner loaded
``tarweed_rf_shift_<corner>.lib``  timing model of scan shift at each corner, written the same way
                                   from the shift-mode hand-off constraints (``scan_en`` free)
``tarweed_rf_func_<corner>.sdc``   hand-off constraints of the functional mode at each corner
``tarweed_rf_shift_<corner>.sdc``  hand-off constraints of scan shift at each corner
``tarweed_rf.v``                   final netlist, without fill and tap cells
``tarweed_rf.spef``                extracted parasitics (the kit has one set of extraction rules,
                                   so one file serves every corner)
``tarweed_rf.gds``                 layout with the sixteen macros as references (see below)
=================================  ================================================================

Up to release 1.6 the functional models were named ``tarweed_rf_<corner>.lib``
and there was no shift model. Since release 1.7 each model is named by its
mode and corner, and a model goes with the hand-off constraints of the same
mode and corner, which it was written from.

The GDS holds each ``fakeregfile_128x64`` instance as a reference to an
empty cell of that name, because the kit has no layout for the macro. The
chip must merge the macro's own layout into those references.

Timing models
~~~~~~~~~~~~~

Each model is written from the hand-off constraints of its mode with the
clock uncertainty and the driving cells taken out, and with no derate. Its
setup, hold and clock-to-output arcs are therefore all on the same footing:
nominal delays of the extracted layout at the corner, with the clock
insertion delay folded into each arc, and tables over the clock and data
transitions at the pin. The arcs carry no margin of the block's own, so the
chip applies its OCV derate and its clock uncertainty to the model as it does
to its own cells.

The macro has a typical-only Liberty view, which sign-off covers with a 10%
derate on the macro. That margin is not put into the models because no port
path passes through a macro. The model check times the block with that derate
on the macros and without it, and no port group moves (see the tables below),
so the chip adds nothing for it at the boundary. Inside the block it stays
covered by the block's sign-off.

The ring ports and the scan ports of chain 7 are timed against ``ring_clk``
and all other synchronous ports against ``clk``, so no arc of a port but
``scan_en`` relates to both clocks. The functional models are written with
``scan_en`` held low by case analysis, so ``scan_en`` has no arc in them.
The shift models are written with ``scan_en`` free at the 10 ns shift period,
so they hold the setup and hold arcs of ``scan_en`` and ``scan_in`` and the
clock-to-output arcs of ``scan_out``, and every other port as the shift-mode
constraints time it. ``scan_en`` reaches the scan flops and clock gates of
both clocks, so its shift-model arcs relate to ``clk`` and to ``ring_clk``.
The block bounds its paths into the ring domain as a crossing, by one
functional period without clock latency; a model arc has the capture
clock's insertion delay in it, which that bound leaves out. So the arcs of
``scan_en`` against ``ring_clk`` come from a second pass of the model with
``ring_clk`` ideal at the mean slew of its registers' clock pins, and hold
the data path and the setup or hold time alone
(``scripts/merge_crossing_arcs.py``). Timed with the block's bound, as the
hand-off constraints write it, they give the block's slack.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off constraints are the block's own constraints of one mode at one
corner, written so that they read against the block's pins alone. They hold
the clocks, the block's uncertainty (35 ps setup and 8 ps hold), the case
analysis on ``scan_en`` in functional mode, the driving cell and load of
sign-off, the port budgets (in shift mode ``scan_en``'s too), and the
exceptions with their reasons, copied from the sign-off constraints. They set
no derate.

Scan enable in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode the chip leaves ``scan_en`` free with an input delay, and does
not hold it at 1. Held at 1 on the pin, the constant reaches the clock gates'
SE pins, and OpenSTA with the kit's Liberty then disables the rising CLK to
GCLK arc of every ``ICGx1`` (``report_disabled_edges`` gives "constant
SE=1"). On the block that leaves 8,682 of the 9,188 registers without a rising
clock edge and 12,420 endpoints unconstrained, among them the shift links that
hold repair is for, and ``check_setup`` names none of those registers (run
28). Free, ``scan_en`` selects both inputs of every scan flop, so the shift
links and capture at the shift clock are timed, and so are its own paths to
the flops' and the gates' SE pins.

The budget is 500 ps after the mean clock arrival at the registers, which the
hand-off constraints carry against the pin like the other budgets. It is the
block's own, as the specification sets none, and is smaller than the scan
ports' 2.5 ns because ``scan_en`` also reaches the ring domain (chain 7 and
the ring node's clock gates), where its paths keep the 1,176 ps crossing bound
between the clocks: they have +232.3 ps at SS (run 75). In functional mode ``scan_en`` stays held low.

The specification counts each port budget from the mean clock arrival at the
registers, and sign-off takes that arrival at the register nearest the mean.
The hand-off constraints therefore add that register's clock arrival to each
input delay and take it off each output delay (the late arrival for ``-max``
and the early one for ``-min``). For example, the issue port's 530 ps budget
becomes an input delay of 783.0 ps at SS, because ``clk`` reaches the
reference register 253.0 ps after the pin (late). The arrivals of each corner
are in the first table below and in each file's header. Read with the
netlist and the parasitics, the hand-off constraints give every port group
the slack that the sign-off constraints give it without derate, to within
0.05 ps (run 27).

Timing scan shift at the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip times each mode with that mode's model and constraints:

==========  ==================================  ==================================  ==========================
Mode        Model                               Constraints                         ``scan_en``
==========  ==================================  ==================================  ==========================
functional  ``tarweed_rf_func_<corner>.lib``    ``tarweed_rf_func_<corner>.sdc``    held low (case analysis)
scan shift  ``tarweed_rf_shift_<corner>.lib``   ``tarweed_rf_shift_<corner>.sdc``   free, with its budget
==========  ==================================  ==================================  ==========================

A functional model timed in shift mode has no arc on ``scan_en``, so the
chip would see that pin unconstrained; the model check fails it that way
(section "Model check"). Scan shift and capture both run at the shift clock
(100 MHz on ``clk`` and on ``ring_clk``), and the shift constraints time both,
since ``scan_en`` is free: every scan flop's data and scan input, and
``scan_en`` itself.

``scan_en``. The block's shift-mode budget for ``scan_en`` is 500 ps after
the clock at its reference register at 850 MHz, in both outlines, and 400 ps
at 1 GHz. The hand-off constraints carry it as an input delay at the pin,
with the reference register's late arrival added as for every budget. The
chip meets it when its test controller's path brings ``scan_en`` to the pin
within that budget; the block's side of it is signed off. Timed with the
shift model and those constraints, ``scan_en`` reaches the ``clk`` scan
flops and clock gates at the shift period, with about 8.9 ns to spare, and
the ring domain (chain 7 and the ring node's clock gates) against the
crossing bound of one functional period, which is the tight part:
+232.3 to +232.4 ps at SS at 850 MHz, +121.4 ps at 1 GHz and +193.4 to
+193.5 ps in the compact derivative, read the same by the shift models within
0.7 ps at SS and 2.4 ps at any corner (run 75). A chip that times its own ``scan_en`` path against the model
applies the block's crossing bound to the arcs against ``ring_clk``, as the
hand-off constraints write it, and not a clock group, which would drop them.

``scan_in`` and ``scan_out``. Chains 0 to 6 shift on ``clk`` and chain 7 on
``ring_clk``. Each scan input has 2.5 ns after the clock at the reference
register of its chain's clock, and each scan output leaves 2.5 ns for the
chip, at every level (the 1 GHz grade's shift clock is also 10 ns). The shift
models carry the setup and hold of each ``scan_in`` and the clock-to-output of
each ``scan_out`` against its chain's clock, so the chip times its scan
routing between blocks on them directly. The two scan clocks are timed
asynchronously by the block; a chain never crosses between them.

Resets. In both modes the chip times each reset pin as an input of its clock
against the models, or leaves it false; it does not apply the block's
``-ignore_clock_latency`` bound to a model's reset arc (section "Clocks and
resets"). The shift models carry the resets as the functional ones do.

What the chip applies
~~~~~~~~~~~~~~~~~~~~~

==================  ===========================================================================
Item                What the chip does
==================  ===========================================================================
derate              its own OCV derate on the model's arcs; the models have none, and the
                    block's internal paths are signed off with 5% on cells and nets
uncertainty         its own clock uncertainty; the models have none
clock groups        ``clk`` and ``ring_clk`` are asynchronous; declare the block's crossing
                    bound rather than a clock group (below)
latency             deliver ``clk`` so that the chip's registers on the issue, operand and
                    writeback interfaces are clocked with the block's reference register,
                    which is 244 to 255 ps after the block's pin at SS (first table below)
macro margin        nothing at the boundary; no port path passes a macro
resets              time each reset pin as an input of its clock, or leave it false (below)
==================  ===========================================================================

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

1 GHz grade
-----------

The base revision also comes as a 1 GHz grade, built with ``make GRADE=fast``
and signed off as ``tarweed_rf_fast``. Its views come from ``make handoff
GRADE=fast`` into ``build/fast/handoff``, in the same form as the 850 MHz
views. It is the same RTL, with the same outline, pins, pin layers and
supply pins, so a chip can place either grade of the base revision in the
same slot: ``make handoff GRADE=fast`` holds the grade's abstract against
the 850 MHz base revision's final layout, every signal pin on its position
and layer and every supply pin shape present, and fails on a moved pin.

=================================  =============================================================
Item                               1 GHz base revision (run 73)
=================================  =============================================================
``clk``                            1,000 ps in ``func``, 10 ns in ``shift``; ``ring_clk`` 10 ns
crossing bound                     1,000 ps (``set_max_delay -ignore_clock_latency``)
``scan_en`` in shift mode          400 ps after the mean clock arrival at the registers
port delays                        as at 850 MHz, in ps
power at the workload (TT)         144.3 mW, of which macros 16 x (Liberty power + 2.35 mW)
energy per cycle                   144.3 pJ (at most 152 pJ)
static drop at the worst offset    VDD 2.81%, VSS 2.28%
SLVT share                         3.0% of cells
setup at SS, hold at FF            +73.1 ps, +6.0 ps
=================================  =============================================================

The grade has its own power grid: M5 has more straps beside the macro
columns and over the macros up to their edges. M8 and M9, and so the supply
pins, are those of the 850 MHz grade (M8 had narrow straps every 1.12 um up to
release 1.5, which broke the deck's spacing rules). The chip's grid must supply the grade's
higher current (144.3 mW against 123.4 mW).

Since release 1.5 the grade has its packed-write revision,
``tarweed_rf_fast_eco``, with views from ``make handoff GRADE=fast
HANDOFF_PNR=build/fast/eco/pnr HANDOFF_OUT=build/fast/eco/handoff
HANDOFF_REVISION=fast_packed_write SLOT_DEF=build/eco/pnr/final.def``. Its
abstract is held against the 850 MHz packed-write revision's final layout,
as the 1 GHz base's is against the 850 MHz base's, so either grade of either
revision fits its slot.

Compact derivative
------------------

The compact derivative is the 850 MHz base revision and its packed-write
revision in a smaller die, signed off as ``tarweed_rf_compact`` and
``tarweed_rf_compact_eco``. Its views come from ``make handoff
GRADE=compact`` into ``build/compact/handoff``, and for the packed-write
revision from ``make handoff GRADE=compact
HANDOFF_PNR=build/compact/eco/pnr HANDOFF_OUT=build/compact/eco/handoff
HANDOFF_REVISION=compact_packed_write``, in the same form as the released
views. The clocks, port budgets, constraints, scan chains and models' port
groups are the 850 MHz base's, so a chip times it as it times that level.

It is not interchangeable with the released outline. The die, the pin
positions and the supply pins are its own, though every pin keeps its edge,
layer and order, so it needs a slot of its own:

=================================  ==============================  ==============================
Item                               Released 850 MHz                Compact
=================================  ==============================  ==============================
die                                157.032 x 132.300 um            150.120 x 120.690 um
die area                           20,775 um2                      18,118 um2, 12.8% less
core inside the die                1.08 um on every side           1.08 um on every side
south pins (769)                   0.20 um apart                   0.19 um apart
supply pins                        M9 straps, 2.0 um every 6.0 um  M9 straps, 2.0 um every 6.0 um
macro columns (x of the west       15.07, 51.73, 88.40, 125.06 um  12.10, 48.11, 83.21, 119.23 um
macro)
=================================  ==============================  ==============================

Over the 128 copies the derivative saves 0.34 mm2. Its grid was signed off
with the same bump assumption as the released levels: each rail's bumps on a
50 um pitch with 16 um pads, at the worst offset of each rail that the
window-edge sweep finds (VDD bumps from (45.0, 0.0) um, VSS from (47.9,
47.5) um). The die is at least 150 um wide and 100 um tall, so every offset
keeps six bumps of each rail over it, as on the released die.

Its packed-write revision is a metal-only change of the compact base, like
the released ones, and differs from it on the same masks (``make
layer_diff``): M1 only by the landing pads of new V1 vias, V1 to V6 and M2 to
M7; the front end, V0, V7, M8, V8 and M9 are the same. The compact base
carries 591 spares in 48 clusters, since the smaller die holds fewer
clusters, and the change takes 30 of them, as at the other grades.

Packed-write revisions and spare cells
--------------------------------------

Each base layout carries spare cells (52 clusters, 635 cells with the two
reserved flops), and each packed-write revision is a metal-only change of
its own base. Sign-off's ``frozen`` check holds the placement, the clock
tree and ``base_layers`` (the same cells in the same places, fill too), with
no cell added, removed, resized or moved. The comparison of each pair of GDS
files layer by layer (``make layer_diff``, run 46) gives the masks that
differ:

===========================  =================================================
Layers                       Base against packed-write, at either grade
===========================  =================================================
front end, V0, M1 wires      the same
M1                           differs only by the landing pads of new V1 vias
V1 to V6, M2 to M7           differ (the rerouted signal nets)
V7, M8, V8, M9               the same (power only, also held by ``frozen``)
===========================  =================================================

So a change between the revisions costs the M1 to M7 and V1 to V6 masks.
At 850 MHz and in the compact derivative 52 nets were rerouted, at 1 GHz 51
(sign-off's ``nets_rerouted``, runs 73 and 74).

Each packed-write change took 30 spares: two buffers, four delay cells, and
two inverters and four ``OA21x2`` a column. What is left for a later fix,
from ``scripts/spare_report.py`` on the packed-write layouts (runs 73 and 74):

=============  ======  ==============================================================
Kind           Free    Where
=============  ======  ==============================================================
flop           52      one a cluster, clock on its tie, off the chains
``INVx2``      56      at least two within 15 um of each column's mask registers
``NAND2x2``    52
``NOR2x1``     52
``OA21x2``     64      at least four within 15 um of each column's mask registers
``AOI21x1``    52
``OAI21x1``    52
``BUFx6f``     50      the nearest to the write stage 26.6 to 29.3 um away
``HB4xp67``    116     two a cluster, four in the east clusters
=============  ======  ==============================================================

A later change can wire a spare flop onto a clock leaf, but that adds a sink
and moves the leaf's arrival, which the two reserved flops avoided for
``wb_half``.

Clocks and resets
-----------------

``clk`` (850 MHz) and ``ring_clk`` (100 MHz) are asynchronous. Every crossing
between them inside the block ends on a synchroniser or on data that is held
until a synchronised handshake, and the block bounds each crossing to one
core period without clock latency and checks no hold across it. A chip that
times the block flat keeps that bound, so it declares the two clocks with the
block's exceptions rather than with ``set_clock_groups``, which would drop
the bound::

    # Crossings between clk and ring_clk, bounded to one core period
    set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks clk]
    set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks ring_clk]
    # The clocks are asynchronous, so no hold relation across them
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

Through the models no path crosses between the clocks, so these lines change
nothing there.

Both resets are asynchronous, active low and synchronised inside the block.
``rst_n`` reaches only the clear pins of its synchroniser on ``clk`` and
``ring_rst_n`` only those of its synchroniser on ``ring_clk``. The block
bounds each reset from its pin to those clear pins by one core period
(1,176 ps) without clock latency, only to keep the assertion timed, and
checks no hold, because the synchroniser retimes the release. Inside the
block this path takes about 32 ps at SS.

Each model carries a reset as a setup arc against its clock, with the
insertion delay folded in like every other input arc. Timed as an input of
its clock, the arc agrees with the block to within 2.1 ps at every corner, in
both modes and both revisions (the model check's clocked-input reset group,
run 27). A chip that applies the block's ``-ignore_clock_latency`` bound to
the model's pin instead reads the insertion delay as slack: 73 to 145 ps too
much, which the model check lists. The models have no removal arc, since the
block checks no hold on its resets. So the chip either times the reset pins
as inputs of their clock or leaves them false, as is usual for a reset that
the block synchronises. At power-up ``ring_rst_n`` must have been low for at
least three ``ring_clk`` edges before ``rst_n`` is released. A reset of one
domain leaves the other running.

The port budgets of the specification count from the clock at the block's
registers. The chip meets them when its own registers on those interfaces
are clocked at the same time as the block's reference register, which the
first table below gives for each corner. The models give the clock's path
into the block (``min_clock_tree_path`` and ``max_clock_tree_path`` on
``clk`` and ``ring_clk``), so a chip that builds its tree against the
models balances the block's pins early by that much.

Test
----

There are eight scan chains, seven on ``clk`` and one on ``ring_clk``, from
``scan_in[i]`` to ``scan_out[i]`` on the west edge. ``scan_en`` is shared, and in
shift mode it is a timed input (see "Scan enable in shift mode").
Chains shift at 100 MHz on both clocks. The scan flip-flops have only an
inverting output, so a chain inverts when it has an odd number of flops.
Every flip-flop is on a chain except the four asynchronously cleared stages
of the two reset synchronisers, which the kit cannot scan (the plan's test
section lists them), and the 52 spare flip-flops, whose clock pin is on a
tie. The two reserved spares for ``wb_half`` are on their chain in both
revisions, so the chains are the same in the base and the packed-write
revision. The chain lengths are in ``build/pnr/reports/scan_stitch.txt``
after a build; in release 1.5 the ``clk`` chains hold 1,298 flops each and
the ``ring_clk`` chain 100, 9,186 in all at either grade. Each chain keeps the flip-flops of one clock gate
together, so its order follows the clock gates, not the die.

Model check
-----------

``make handoff`` checks each revision's models in a small top that holds only
the model, with every port wired to the pin of its name. For each corner and
both modes, it times that top, with the model of that mode, and the block's
own netlist and parasitics with the same hand-off constraints, both in the
layout tool that wrote the models, and compares the worst setup and hold
slack of each port group. A group must agree within 3 ps, ``scan_en`` in
shift mode too. The resets are compared twice: with the block's own bound,
which is listed in ``doc/model_check_listed.csv`` with its cause (above) and
shown but not bounded, and as inputs of their clocks, with those bounds left
out of the constraints, where their setup is held to 3 ps like the other
groups (their hold is listed, since the models have no removal arc). The
listing stands only while its cause holds: in the same run each reset must
reach, through buffers, nothing but the clear pins of its own synchroniser,
and its bound must ignore clock latency and drop the hold relation, or the
reset rows fail. The same run reads each hand-off constraints file back with the
netlist and parasitics in a fresh session of the layout tool and in one of
the sign-off timer, and fails on an object that matches nothing, on an
unconstrained port or endpoint, on a register, clock gate or macro clock pin
that no clock edge reaches through enabled arcs (each in either timer and
either mode), and on a group whose slack differs from the sign-off
constraints' by more than 0.5 ps. It also checks every LEF pin against the
final DEF's pin, on the same layer and to within one database unit. Each
check is then run once on a bad input and must fail: the slow model timed at
the fast corner, the functional model timed in shift mode (no ``scan_en``
arc), a misspelled port in the constraints, the shift-mode constraints at SS
with ``scan_en`` held at 1 (the sign-off timer then reaches none of the 8,682
gated registers), ``rst_n`` bounded with clock latency, ``rst_n`` wired to a
data pin of its synchroniser in the netlist, the functional model under the
shift model's name in the view check, a functional model as the crossing
pass of the arc merge, and a LEF with one pin moved one track.

The two timers also read some cells with conditional arcs differently (an
``AO32x1`` on a ring input takes 32.3 ps in the sign-off timer and 21.2 ps in
the layout tool), so the sign-off timer reads some port groups up to about
5 ps better than the layout tool, and the models are compared in the timer
that wrote them.

The tables below are ``doc/handoff_tables.rst``, generated by
``scripts/handoff_tables.py`` from the model checks of the six levels in the
release run (``make release_tables RELEASE_SOURCE=...``). A difference is
the model's worst slack minus the block's, for the functional models in
functional mode and for the shift models in shift mode.

.. include:: handoff_tables.rst

Release tables
--------------

The tables below are ``doc/release_tables.rst``, generated by
``scripts/release_tables.py`` from the release run's final layout and sign-off
power run (``make release_tables RELEASE_SOURCE=...`` after a release), and
included here.

.. include:: release_tables.rst

