Open items
==========

Release 1.8 meets every check and locked limit of sign-off at its six
levels: the base and packed-write revisions of the 850 MHz grade, the 1 GHz
grade and the compact derivative. What stays open are margins that the block
sets itself, costs of the spares and the metal-only change, limits of the
kit's views and of the hand-off models, and places where a check of the
project's own stands in for one that sign-off does not make. Of these, the
drops (VDD 2.77 to 2.81% on every grid) are nearest their limit.

Each item below has one line in the README. Run numbers refer to
``runs/index.rst`` and the records beside it.

Timing margins
--------------

Hold margin and its cost
~~~~~~~~~~~~~~~~~~~~~~~~

The flow repairs hold to 8 ps in the layout tool's own timer, which reads up
to about 3 ps more than sign-off's (run 19). Sign-off reads +7.2 and +7.5 ps at FF at
850 MHz, +6.0 and +6.0 ps at 1 GHz and +7.2 and +7.0 ps in the compact pair
(runs 73 and 74), where release 1.4 read +4.7 and +2.7 ps with a 5 ps margin. The
margin is the block's own. It cost 156 hold buffers at 850 MHz (715 against
559) and 108 in the 1 GHz grade (794 against 686), counted by
``make hold_report`` on the final layouts of release 1.4 rebuilt from its
commit and of release 1.5 (run 41). A chip that times the block flat may read
a few picoseconds less again. The packed-write revisions' scratch route keeps
the clock rule's spacing from the macro clock tree, since a wire on the track
beside its trunk once cost the 1 GHz revision 1.5 ps at column 3's macros
(run 64).

Port hold slacks and the reference register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off counts the port budgets from the register nearest the mean clock
arrival, and a packed-write level's netlist differs from its base's, so
sign-off may pick another reference register there. In release 1.7 that
moved every input path's hold by 1.7 ps at 1 GHz and 1.1 ps in the compact
pair (run 65). ``make hold_compare`` lists the worst FF hold ends of each
packed-write level beside the same ends of its base
(``build/hold_compare.txt``), so such a loss shows at every level. In release
1.8 no such shift shows (run 74). Of the ends under 20 ps, one at 850 MHz,
none at 1 GHz and seven in the compact pair lost more than 1 ps; the largest
loss is 2.36 ps, at ``u_write.write_data[16]`` from ``wb_data[16]`` in the
compact revision, which keeps +13.9 ps. The worst FF hold ends are +7.19 and
+7.54 ps at 850 MHz, +6.04 and +6.04 ps at 1 GHz, and +7.18 and +6.99 ps in
the compact pair.

Hold buffers on input paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 721 hold buffers at 850 MHz, 482 are on paths from input ports to
register inputs (run 73; 424 of 559 in release 1.4). The
port budgets count from a reference register whose clock is taken early,
with no credit for the part of the tree it shares with the capturing
register. That costs an input path about 16 ps at FF (run 16).

Delay cells outside the dont-use pattern
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair uses the kit's delay cells ``HB1xp67`` to ``HB4xp67``, and the
spare clusters hold ``HB4xp67`` as their delay cells, although the
platform's dont-use pattern (``*xp*``) bars them from the rest of the flow.
Sign-off's DRC and LVS pass with them.

Scan enable budget, 850 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` has a shift-mode budget of 500 ps, which is the block's own, as
the specification sets none. It is held below the scan ports' 2.5 ns by the
1,176 ps crossing bound on its ring-domain paths, which have +232.3 ps at SS
(+232.4 ps in the packed-write revision, run 75).

Release 1.3 introduced this budget. Until then shift mode held ``scan_en``
at 1, which left the registers behind clock gates untimed in every timer
that reads the kit's Liberty (run 28). See the last item on this page for
the check that now covers them.

Scan enable budget, 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's ``scan_en`` budget is 400 ps, derived from its 1,000 ps crossing
bound, where the 850 MHz levels keep 500 ps. It is the block's own, like the
850 MHz budget. Its ring-domain paths have +121.4 ps at SS against that bound
(run 75).

Power
-----

Drops near the limit
~~~~~~~~~~~~~~~~~~~~

Every grid reads within 0.23 points of the 3% limit at its worst bump offset
(run 73):

=============  ======  ======  ==============================================
Grid           VDD     VSS     Worst point
=============  ======  ======  ==============================================
850 MHz        2.78%   2.58%   ``macro_clock_buffer_col3_east``
1 GHz          2.81%   2.28%   the strip east of column 3 (VDD), its clock
                               buffer (VSS)
compact        2.77%   2.67%   column 0's bank 2 macro
=============  ======  ======  ==============================================

The 850 MHz drop rose from VDD 2.40% in release 1.0 (run 14) to 2.79% in
release 1.1 (run 23). Its worst point switches every cycle in the strip
beside the east edge, about 30 um from the nearest VDD bumps. The window-edge
sweep moved the VSS offset and raised VSS from below VDD to 2.75% (run 48).
The 1 GHz grid read 1.94% with its first M8 pattern, which broke the deck's
rules (run 56). The compact grid needed the 1 GHz grade's measures to come
down from 3.61% (runs 50 and 51).

Macro views
~~~~~~~~~~~

The macros' timing and power rest on a typical-only Liberty view, so their
figures are estimates. The 850 MHz grid is sized with each macro at its
Liberty power plus the specification's 2.0 mW (about 6.7 mW a macro), and
the grade's power and drop with 2.35 mW added instead.

Grid check on a layout
~~~~~~~~~~~~~~~~~~~~~~

The grid check on a layout (``make grid_on_layout``) lays a grade's grid on
another routed layout, whose signal wires overlap the grade's extra M5
straps, and instances that the layout lacks draw no power. It chose the
compact grid on the compact derivative's first layout (run 51). Each
level's own layout is judged by sign-off's ``ir`` check alone.

Spares and the metal-only change
--------------------------------

Upper-layer markers
~~~~~~~~~~~~~~~~~~~

Every grid now has no M8 or M9 marker over the whole die (``make markers``).
The deck's V7.M8.AUX.2, which asks a V7 cut as wide as the M8 shape above it,
stands at 182 markers on every grid, since any via array under a wide strap
breaks it. Sign-off counts it as a rule that stock blocks break too.

Spare reach
~~~~~~~~~~~

The plan asks for spares within about 15 um of every register group. The
worst register of a group is 17.8 um from its nearest free spare of a kind at
850 MHz, 18.5 um at 1 GHz and 19.5 um in the compact derivative (run 73), in
each case a write-stage register on the east edge and its nearest
``AOI21x1``. After each packed-write change the nearest free buffer to the
write stage is 26.6 to 29.3 um away, since the change takes the spare buffers
there.

Scratch route of the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed nets are routed in a scratch session in which every other net is
a special net. The clock nets' spacing rule, and the macro clock tree, which
is built by hand without a rule, are kept by obstructions grown around their
held shapes. These overlap the shapes, so the router counts about 2,400 to
3,700 faults among held shapes and obstructions, stops its rounds early and
prints that the layout does not close. Only faults on changed nets count, and
``scripts/check_clock_spacing.py`` checks the result. Where the scratch route
cannot reach a spare's pins, the ECO passes over that spare and is made
again, at most twice (once at 1 GHz, run 72). The scratch route runs in the
layout tool, because plain OpenROAD left 5 violations on the same case
(``tools/README.rst``).

Goals of the metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each packed-write configuration holds sign-off's ``nets_rerouted`` to a
fixed count, the nets that ``flow/eco.tcl`` lists plus the tie net that the
change leaves with one pin (52 at 850 MHz, 51 at 1 GHz and 52 for the
compact derivative, run 73). Any new base or change to the ECO must set the
count again from its ``eco_nets.txt``.

The change's hold delay is chosen on placement estimates, one spare delay
cell at a time, until the estimate is 10 ps over the flow's margin, and is
not chosen again after the route. The extracted figures then show the margin
(``wb_half`` hold at FF +37.3 ps at 850 MHz, run 45, and +38.6 ps for the
compact derivative, run 55).

Compact derivative
------------------

Pin access in the inner channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the grid that its drop needs, the compact layout routed clean only once
channels 1 and 3 were widened by 0.9 um each (run 55). Five grid variants on
the first channel split left 8 to 107 router faults, all at the pins of the
west macros of columns 1 and 3 (runs 53 and 54). The routed layout has no
fault, but those pin edges are the layout's tightest places, and a later
change there (an ECO or a new grid) may meet them again.

Setup repair on the tree
~~~~~~~~~~~~~~~~~~~~~~~~

On the compact grade only, the setup repair after the tree removes no
buffers, since its sizing pass once took 221 buffers out of the ``scan_en``
tree and left 61 loads on one net (run 53). The other grades keep the repair
as released.

Scan
----

Chains that start inside the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each chain follows its clock gates, so chains 1 to 6 start and end inside
the block, and their ``scan_in`` and ``scan_out`` wires are longer than an
edge-to-edge chain would need.

Reset synchroniser stages off the chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four asynchronously cleared reset synchroniser stages stay off the scan
chains, because the kit has no scan flip-flop with an asynchronous clear.
That leaves 9,186 of the 9,190 flip-flops on the chains (the two reserved
spare flops among them), with the 52 generic spare flops off the chains.

Function and verification
-------------------------

Ring after a short core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset shorter than about two ring cycles, the ring can report a
request as refused although the core carried it out. The specification
states this, and every ring access is idempotent, so software repeats the
request.

Surviving control mutant
~~~~~~~~~~~~~~~~~~~~~~~~

One control mutant survives (19 of 20 caught). It is a collector select that
no input sequence can expose. ``doc/verification.rst`` explains why.

Four-state run at the 850 MHz period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four-state bench runs every netlist, the 1 GHz grade's included, at the
850 MHz clock period. It is a zero-delay simulation, so its result does not
depend on the period.

RTL change after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was changed twice after the RTL freeze: to make the reset assertion
synchronous (commit d528b92), and in release 1.8 to mend two faults at the
edges where a reset acts (commit 5f44411), for which every level was laid out
again. The outline stayed frozen.

Timing models and clock coverage
--------------------------------

Resets in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models carry each reset as a setup arc against its clock, with
the insertion delay folded in. The block's own reset bound ignores clock
latency, and applied to the model's pin it reads 59 to 124 ps too much
slack. The model check therefore lists the reset group instead of bounding
it (``doc/model_check_listed.csv``). The listing stands only while its cause
holds: the model check fails the reset rows when a reset reaches anything
but the clear pins of its synchroniser, through buffers, or when its bound
counts clock latency or keeps a hold relation, and is seen failing on both.
Timed as inputs of their clocks, the same arcs agree with the block within
2.6 ps (run 75), and the integration notes tell the chip to time the resets
that way or leave them false.

Clock pin as a lumped load
~~~~~~~~~~~~~~~~~~~~~~~~~~

A model sees its clock pin as a lumped capacitance, where the block has the
pin's wire. With sign-off's driving cell on the clock port, this puts the
``clk`` port groups 1 to 3 ps off the block at every corner, within the
3 ps target but only just at 1 GHz (``ready`` setup at FF, 2.96 ps, run 75).
With an ideal edge at the pin they agree within 0.1 ps (run 24's record).

Crossing arcs in the shift models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode ``scan_en`` also reaches the ring domain, which the block
bounds as a crossing without clock latency, while a model arc has the
capture clock's insertion delay in it. Written as is, the shift models read
``scan_en`` 54 to 81 ps better than the block at setup (run 66). Their arcs
of ``scan_en`` against ``ring_clk`` therefore come from a second model pass
with ``ring_clk`` ideal at the mean slew of its registers' clock pins, and
agree with the block within 2.4 ps at setup and 2.7 ps at hold (run 75). The ideal edge takes
one slew for every ring register, and a chip that times those arcs with the
clock latency counted, rather than with the block's bound, reads them one
ring insertion delay (61 to 135 ps) worse than the block.

Registers without a clock edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's own constrained check does not name a register that no clock edge
reaches. It reads ``check_setup``, which on a three-cell case (one clock
gate with its test enable held at 1, clocking one scan flop) names only the
output and not the register (run 28). Sign-off's session reads an amended
copy of the kit's Liberty in which the gate's clock arc stays enabled, so it
timed the gated registers even with release 1.2's shift constraints. A
timer that reads the kit's Liberty does not, and with release 1.2's shift
constraints it reached only 506 of the 9,188 registers and left 12,420
endpoints unconstrained (run 28). Run 30's constrained check passed with no
``tool:`` row.

``scripts/check_clocking`` stands in for it. It fails on a register, clock
gate or macro clock pin that no edge reaches and on any unconstrained
endpoint, in both modes at every corner. It runs in CI, in ``make signoff``
and in the model check, and CI also shows it failing on shift mode with
``scan_en`` held at 1.
