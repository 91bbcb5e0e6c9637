Runs 48 to 63: the compact derivative, the window-edge bump sweep and legal upper-layer grids
=============================================================================================

Release 1.6 adds the compact derivative, the 850 MHz base revision and its
packed-write revision in a die of 150.120 x 120.690 um (``tarweed_rf_compact``
and ``tarweed_rf_compact_eco``). It also analyses every grid again with a bump
sweep that samples the edges of the six-bump window, rebuilds both 1 GHz
levels on M8 straps that meet the kit's deck, and keeps the clock nets'
spacing rule in the packed-write ECO's scratch route. The RTL, testbench,
clocks, modes, port budgets and scan chains are release 1.5's, and the
850 MHz levels keep their layouts.

Run 48: the window-edge sweep on the released grids
---------------------------------------------------

The ``pdn`` stage's sweep stepped 5 um in x and 10 um in y from the origin
and refined once around the coarse worst. On the released die the window of
fewest bumps runs from 7.1 to 49.9 um in x and from 32.4 to 49.9 um in y, and
the sweep never sampled its edges. It now adds the offsets 0.1 um inside each
edge in both directions and refines around the worst coarse offset and around
the worst edge offset (``flow/feed_points.tcl``, report
``bump_offsets.txt``). On the floorplan with the sign-off load:

========================  ====  ===========================  ===========================
Grid                      Rail  Old sweep                    New sweep
========================  ====  ===========================  ===========================
850 MHz                   VDD   2.814% at (11, 45) um        2.814% at (11, 45) um
850 MHz                   VSS   2.443% at (15, 40) um        2.700% at (7.1, 35) um
1 GHz, M8 0.48 at 1.12    VDD   2.243% at (11, 0) um         2.243% at (10.1, 0) um
1 GHz, M8 0.48 at 1.12    VSS   2.114% at (15, 0) um         2.400% at (7.1, 0) um
========================  ====  ===========================  ===========================

The VSS worst moved to the x edge of the window, where the west bump column
has just left the die. Sign-off's ``ir`` alone on the released 850 MHz base
layout at the new feed points (``signoff run --only ir``, 636 s) read::

    drop/VDD: 2.7833 % (at most 3), 19.5 mV at macro_clock_buffer_col3_east (144.342, 81.27)
    drop/VSS: 2.75 % (at most 3), 19.2 mV at macro_clock_buffer_col3_east (144.342, 81)

Both are under 3%, so the 850 MHz levels keep their layouts and take the new
VSS feed points (``signoff/tarweed_rf_grid.toml``). The first version of the
new sweep refined only around the worst of all. On the compact die its
worst edge offset (VSS 2.957% at (1.2, 47.5) um) drew the refinement away
from a worse interior point that the old sweep had found (2.971% at (2.0,
22.5) um), so the sweep now refines around both.

Run 49: the first compact outline at global route
-------------------------------------------------

The first outline, 150.120 x 120.690 um (core 147.960 x 118.530 um), with the
released channel shares and the macro band in the middle of the free height,
placed at 55.0% and went through global route with no overflow. The placed
group paths at SS with ideal clocks (``make group_paths``) against the
released base:

===========  ==================  ==================
Group        Released base       Compact
===========  ==================  ==================
internal     +220.5 ps           +225.6 ps
issue        +211.5 ps           +242.4 ps
ready        +446.9 ps           +416.6 ps
operand      +365.6 ps           +394.8 ps
writeback    +229.5 ps           +248.2 ps
scalar       +215.2 ps           +245.9 ps
===========  ==================  ==================

At global route: setup +202.0 ps, hold +11.1 / +8.1 ps (SS / FF), skew
24.9 ps and insertion 271.2 ps at SS, 16.4% of the die above 100% of what
detailed routing can fill (the released base had 12.0%) and no overflow. The
congestion map is hottest in the north band between the columns, so a second
candidate moved the band 2.16 um south (``south_share`` 0.45). Its tree stage
stopped on the flow's ``scan_en`` fan-out check (69 loads on one net), and
since the first candidate closed with every placed group at or above the
released layout but ready, the first outline was frozen.

Run 50: the first compact layout at sign-off
--------------------------------------------

Routed with no router violation: setup +195.5 ps, hold +8.1 ps at FF in the
flow, skew 26.3 ps. Sign-off passed 27 checks and failed ``ir``::

    fail drop/VDD: 3.6057 % (at most 3), 25.2 mV at macro_clock_buffer_col3_east (138.51, 74.79)
    fail drop/VSS: 3.2929 % (at most 3), 23.1 mV at macro_clock_buffer_col3_east (138.51, 75.06)

Its figures: setup +194.8 ps, hold +7.4 ps at FF, 123.56 mW, 392,720 um of
wire (the released base 384,214 um).

Run 51: the grid on the compact layout
--------------------------------------

``make grid_on_layout`` lays a grade's grid on a routed layout and analyses
it with sign-off's instance powers at the worst offsets. On run 50's layout:

============================================  ==========  ==========
Grid                                          VDD         VSS
============================================  ==========  ==========
850 MHz                                       3.17%       3.30%
M5 pairs beside the columns                   2.77%
macro M5 straps to the edges (no halo)        3.17%
both                                          2.04%       2.17%
============================================  ==========  ==========

The worst point of the 850 MHz grid is a macro clock buffer at a column's
edge, 3 to 5 um along the rails from the nearest core M5 strap. Both of the
1 GHz grade's measures were needed.

Run 52: the 1 GHz levels on legal M8 straps
-------------------------------------------

The deck's M8.S.8 asks 1.0 um between M8 edges of 1.0 um or more, which every
strap's long edges are. Pairs of 40 um straps written by
``tests/cases/strap_pairs.py`` showed it: 0.44 um straps with 0.12 um gaps
(the plan's example of a legal pattern) fail on M8.S.8, the first 1 GHz
pattern (0.48 um, 0.08 um) on M8.S.6 and M8.S.8, and 2.0 um straps with
1.0 um gaps pass. So the grade takes the 850 MHz M8 straps (2.0 um every
6.0 um) and keeps its two extra M5 sets and macro straps without halo. On the
floorplan with the new sweep it reads VDD 2.386% at (11, 0) um and VSS 2.514%
at (7.1, 35) um (the old sweep 2.386% and 2.200% at (15, 40) um), 0.14
points more than the first pattern.

The rebuilt base: setup +76.3 ps, hold +8.2 ps at FF in the flow, skew
14.5 ps, no router violation. ``make markers`` over the whole die: no M8 or
M9 marker, and V7.M8.AUX.2 182 (the 850 MHz grid's count).

The ECO's clock spacing check (``scripts/check_clock_spacing.py``) on the
released packed-write layouts: the 850 MHz one passes (51 nets, smallest gap
0.416 um on M6), and the 1 GHz one fails at 9 places, where
``u_write.write_half_n_0`` and ``u_write.write_half_n_1`` run 0.032 um from
``clknet_0_clk`` on M6 and the rule asks 0.064 um. With the rule kept in the
scratch session, the 850 MHz ECO route comes back byte for byte
(b13d3626...), and the 1 GHz one on the new base routes 52 nets with no
violation and passes the check (setup +74.3 ps, hold +7.1 ps at FF).

A first rebuild placed the extra M5 pairs by query, each 0.14 um outside a
column's halo. That base routed, but the ECO's scratch route then left three
end-of-line faults between two changed nets at the pins of one spare
``OA21x2`` (``spare_c14_oa210``), with or without the clock rule, with two
other router seeds and with ``-spread_off_track``. The grade keeps its
released strap offsets, whose ECO routes clean.

Run 53: the compact grid with the 1 GHz measures
------------------------------------------------

With M5 pairs 0.14 um outside every column's halo and the macros' M5
straps to their edges, the layout failed three times:

==============================================  ==========================================
Change                                          Result
==============================================  ==========================================
both measures, macro straps at a 0.6 um offset  15 router faults at the west pin edges of
                                                columns 1 and 3 (x 49.06 and 119.08 um)
macro straps at a 0.78 um offset                the tree stage's ``scan_en`` fan-out check:
                                                61 loads on one net
no buffer removal in the tree's setup repair    73 router faults at column 1's west pins
==============================================  ==========================================

The setup repair on the finished tree had taken 221 buffers out of the
``scan_en`` tree in its sizing pass (``RSZ-0059``), which the flow's check
caught. The grade now passes ``-skip_buffer_removal`` to that repair
(``tree_repair_options``). The router faults were all ``an obstruction takes
the tracks`` at the V4 strips along the macros' pin edges, on nets that feed
up to 16 neighbouring ``wmask_in`` pins of one macro (``net238`` from
``rebuffer238``)::

    Violations left: 20 Metal Spacing on M4, 19 Cut Short on V4, 14 Lef58SpacingEndOfLine on M4, ...
      26 at ( 49.06 50.46 ) - ( 49.13 51.82 ): an obstruction takes the tracks

Run 54: grid variants, all at the same two pin edges
----------------------------------------------------

Each variant was built from the grid stage in a scratch folder and taken to
detailed routing:

=====================================================  ========================  ============
Variant                                                Drop on the layout (VDD)  Router faults
=====================================================  ========================  ============
M5 pairs only, macro straps with halo                  2.77% (run 51)            30
macro straps to the edges at 0.78 um, no pairs         3.17% (run 51)            0
M5 pairs 1.0 um from the halo, macro straps            not analysed              17
M3 pairs (0.162 um) joined to the rails and M6         1.94%                     107
macro clock buffers moved onto core M5 straps          2.59%                     11
pairs only where no core strap is within 2.7 um        not analysed              83
=====================================================  ========================  ============

Tearing up the nets with faults and routing them again on their guides made
things worse (11, then 29, then 46 faults), and two other router seeds on
the same global route left 18 and 8. The faults stayed at the west pins of
columns 1 and 3 even when no strap stood in those channels, so the straps
were not the cause there; those two channels were simply the tightest.

Run 55: the channel split, the compact layouts
----------------------------------------------

Channels 1 and 3 took two shares from the west outer channel (12, 21, 20,
21 and 14, so 19.4 um against 18.4 um), with the grid of pairs only where no
core strap is near and the macro straps to the edges. A second split (10, 22,
20, 22, 14) built beside it also routed clean; the smaller change was kept.
On the frozen compact grid the old sweep reads VDD 2.014% at (45, 0) um and
VSS 2.086% at (2.0, 47.5) um, and the new one VDD 2.014% at (45, 0) um and VSS
2.114% at (47.9, 47.5) um, next to the window's x edge. The base: floorplan
drop VDD 2.01% and VSS 2.11%, no router violation, setup
+187.1 ps, hold +8.3 ps at FF in the flow, skew 21.4 ps, insertion 285.8 ps.

The packed-write ECO's scratch route first left three end-of-line faults on
M2 between two changed nets at one spare's pins (``spare_c07_oa211``, the
``OA21x2`` pins A2 and B), the same kind as at 1 GHz in run 52. The route
now names the spares at such faults and the ECO is made again without them,
at most twice; the second attempt routed 50 nets clean. Its ``wb_half`` hold
at FF then read +3.9 ps in the flow, with one delay cell chosen on an
estimate of +10.7 ps, so the ECO now adds cells until the estimate is 10 ps
over the margin: two cells, +38.6 ps. At 850 MHz and 1 GHz that rule gives
the same two cells as before.

Trial sign-off of both compact levels: 28 and 29 checks passed, ``record``
failed for want of recorded figures. Drop VDD 2.78% and VSS 2.68% at column
0's bank 2 macro, setup +187.0 and +187.1 ps, hold +8.1 and +7.3 ps at FF,
123.8 and 123.9 mW, ``nets_rerouted`` 53.

Run 56: trial sign-off of both 1 GHz levels
-------------------------------------------

SIGNOFF PASS at both levels. Drop VDD 2.79% and VSS 2.26%, against 1.94% and
1.72% with the first M8 pattern: the worst point moved into column 3's east
macro, whose M4 stripes had drawn their current laterally through the dense
M8. Setup +78.5 and +76.6 ps, hold at FF +5.9 and +4.4 ps (release 1.5: +7.0
and +6.9). The packed-write level's worst hold end is
``u_col3.u_write.stage2_data[15]`` into a macro's ``wdata_in[15]``, an
unchanged net, 1.5 ps below the base; the block's own target of +5 ps at FF
is missed there (listed open). ``nets_rerouted`` 53.

Run 57: the six levels recorded
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in the working tree at a commit that
did not land (its scripts are those of c7d7467 and c6f39bc's figures), with
every layout rebuilt from the committed scripts beforehand. The six final
DEFs: 850 MHz base a817f4cd... and packed-write b13d3626... (release 1.5's,
byte for byte), 1 GHz f3e85faa... and 26a400f2..., compact 6d3f1684... and
59e52a12.... The sign-offs ran in two waves of three at 4 jobs each: the
bases in 27 min and the packed-write revisions in 23 min, at most 24 GB in
use with a hand-off build beside them. Every level printed SIGNOFF PASS
(28 checks for each base and 29 for each packed-write level, with
``record`` writing the figures).

==========================  ==========  ============  ==============  ==========  =============
Level                       Setup (ps)  Hold FF (ps)  Drop VDD / VSS  Power (mW)  nets_rerouted
==========================  ==========  ============  ==============  ==========  =============
``tarweed_rf``              +194.2      +6.1          2.78% / 2.75%   123.2       n/a
``tarweed_rf_eco``          +193.7      +6.1          2.78% / 2.75%   123.2       52
``tarweed_rf_fast``         +78.5       +5.9          2.79% / 2.26%   144.2       n/a
``tarweed_rf_fast_eco``     +76.6       +4.4          2.79% / 2.26%   144.2       53
``tarweed_rf_compact``      +187.0      +8.1          2.78% / 2.68%   123.8       n/a
``tarweed_rf_compact_eco``  +187.1      +7.3          2.78% / 2.68%   123.9       53
==========================  ==========  ============  ==============  ==========  =============

The compact base against the released 850 MHz base (sign-off, ``make
figures`` and ``make hold_report``):

==============================  ===============  ===============
Figure                          850 MHz base     Compact base
==============================  ===============  ===============
die                             20,775 um2       18,118 um2
utilisation, final              54.1%            62.8%
cells                           36,534           37,342
spares                          635 (1.74%)      591 (1.58%)
hold buffers                    715              719
SLVT share                      0.5%             0.8%
skew, insertion at SS           24.8, 243.0 ps   18.9, 278.2 ps
wire length                     384,214 um       399,123 um
power at the workload           123.2 mW         123.8 mW
==============================  ===============  ===============

The 1 GHz base has 912 hold buffers against 794 in release 1.5, and
SLVT 1.1% against 3.0%. ``make markers`` over the whole die of each of the
six final layouts: no M8 or M9 marker, and V7.M8.AUX.2 182 (386,932 placed
on the compact die, 446,082 on the others). The hand-off views of both
compact levels were built and checked beside the sign-offs: models within
2.16 ps of the block, 1,320 of 1,320 abstract pins on the compact final
DEF, and each bad case failing.

The project's own checks after the sign-offs (``make own_checks`` within run
57) passed on all six final layouts and netlists: the floorplan check with
each level's settings, scan shift through the eight chains and the four-state
run on each final netlist, each packed-write revision's supply wiring against
its base, the feed points of each grid, the clock spacing check on the three
packed-write layouts, clock coverage in both modes at SS, TT and FF on all
six (the two ``wb_half`` flops behind ``u_write.u_cg.u_icg`` on the three
packed-write levels), and the spare reports. The whole run took 70 min 50 s.

Run 58: CI in a fresh clone
---------------------------

``.ci/run`` in a fresh clone at a commit that did not land (its tests are
those of 757964d) with an empty home folder, beside the
end of run 57: 27 checks passed, 0 failed, in 17 min 28 s. A first CI run at
an earlier state, with the 1 GHz and compact placements in sequence and two sign-offs
beside it, took 20 min 0 s, so the two placements now run in the background
behind the 850 MHz one. At the release record's commit, which did not land either, on a quiet
machine, CI passed its 27 checks in 11 min 28 s.

Run 59: release 1.6
-------------------

``make release`` in a fresh clone at a commit that did not land (its content
is 757964d's), with an empty ``build/`` and an
empty home folder, in 100 min 16 s:

==================================  ========
Step                                Time
==================================  ========
three layout chains side by side    15 min
sign-off, bases                     20 min
sign-off, packed-write revisions    20 min
own checks on six levels            19 min
hand-off views in three streams     22 min
layer comparison and markers        5 min
==================================  ========

SIGNOFF PASS with ``--release`` at all six levels (29 checks for each base
and 30 for each packed-write level, each with its record check). The own
checks passed on the six final layouts and netlists, and the hand-off views
of all six were built and checked: models within 2.58, 2.57, 2.55, 2.55, 2.16
and 2.16 ps of the block, every abstract pin on its final DEF, the 1 GHz
abstracts also on the 850 MHz layouts, and every bad case failing. The six
final DEFs are byte for byte run 57's, the compact ECO again passing over
``spare_c07_oa211`` after its first scratch route. ``make markers``: no M8 or
M9 marker on any of the six. At FF in the sign-off timer the compact
packed-write revision's ``wb_half`` hold is +36.1 ps and its write-stage input
hold +8.2 ps (+9.2 ps before the change), and the 1 GHz shift-mode
``scan_en`` setup is +142.2 ps (release 1.5: +95.5 ps).

Runs 60 to 63: release 1.6 rebuilt from the landed commits
----------------------------------------------------------

Runs 48 to 59 ran on an earlier machine, which was replaced before their
commits landed; only the working tree came back. That tree was committed
unchanged as 3a84fb5 to 757964d, grouped by change, and release 1.6 was made
again from those commits on the present machine.

Run 60: ``make release`` in a fresh clone at 757964d, with an empty
``build/`` and an empty home folder, in 218 min 46 s. From the files' times:

==================================  ========  ===========
Step                                Run 60    Run 59
==================================  ========  ===========
three layout chains side by side    17 min    15 min
sign-off, bases                     49 min    20 min
sign-off, packed-write revisions    49 min    20 min
own checks on six levels            38 min    19 min
hand-off views in three streams     60 min    22 min
layer comparison and markers        6 min     5 min
==================================  ========  ===========

The sign-off checks took about two and a half times as long as on the earlier
machine (``coverage`` 1,868 s on the 1 GHz base), with the same tool
versions; the hand-off views ran beside CI run 61 (below). No process was
killed. SIGNOFF PASS with ``--release`` at all six levels (29 checks for each
base, 30 for each packed-write level, each with its record check against
run 57's figures). The six final DEFs are byte for byte run 57's:

==========================  ============  ========  ============  ==============  ==========
Level                       Final DEF     Setup     Hold FF       Drop VDD / VSS  Power
==========================  ============  ========  ============  ==============  ==========
``tarweed_rf``              a817f4cd...   +194.2    +6.1          2.78 / 2.75%    123.2 mW
``tarweed_rf_eco``          b13d3626...   +193.7    +6.1          2.78 / 2.75%    123.2 mW
``tarweed_rf_fast``         f3e85faa...   +78.5     +5.9          2.79 / 2.26%    144.2 mW
``tarweed_rf_fast_eco``     26a400f2...   +76.6     +4.4          2.79 / 2.26%    144.2 mW
``tarweed_rf_compact``      6d3f1684...   +187.0    +8.1          2.78 / 2.68%    123.8 mW
``tarweed_rf_compact_eco``  59e52a12...   +187.1    +7.3          2.78 / 2.68%    123.9 mW
==========================  ============  ========  ============  ==============  ==========

The compact ECO again passed over ``spare_c07_oa211`` after its first scratch
route (3 router violations at its pins, then none). The own checks passed on
the six final layouts and netlists. The hand-off views of all six were built
and checked: models within 2.58, 2.57, 2.55, 2.55, 2.16 and 2.16 ps of the
block (18 listed rows each), and every bad case failed. ``make markers``: no
M8 or M9 marker on any of the six, V7.M8.AUX.2 182 on each. The release
tables and hand-off tables in ``doc/`` are regenerated from this run.

Run 61: ``.ci/run`` in a fresh clone at 757964d with an empty home folder,
beside run 60's hand-off views: 27 checks passed in 41 min 24 s. That time
says nothing of CI alone, so run 62 repeated it on a quiet machine.

Run 62: ``.ci/run`` in a fresh clone at 757964d with an empty home folder, on
a quiet machine: 27 checks passed in 27 min 19 s, over the 20 minutes that CI
is held to. The checks ran one after another, apart from the 1 GHz and
compact placements; the sign-off runs took most of it (the function checks
3 min 14 s, each early run 3 min 22 s to 4 min 8 s).

Run 63: the same at 7b0d3b3, whose ``tests/run_ci`` runs the checks in four
chains side by side: the function checks of all six levels at 3 jobs, the
850 MHz placement (8 threads) and its checks at 4 jobs, the 1 GHz placement
and its checks at 4 threads, and the compact placement and its checks at 4
threads once the 850 MHz synthesis is built. 27 checks passed in 16 min 10 s.
The compact chain ends last (its early run at 16 min 10 s).

