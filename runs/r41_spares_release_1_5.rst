Runs 41 to 47: spare cells, the metal-only packed-write revisions and release 1.5
==================================================================================

Release 1.5 puts spare cells into both base layouts, raises the flow's hold
margin from 5 to 8 ps, redoes the packed-write ECO as a metal-only change
that only rewires spares, and adds the 1 GHz packed-write revision
(``tarweed_rf_fast_eco``). The RTL, testbench, clocks, modes, port budgets,
die, macro placement, pins and each grade's power grid are release 1.4's.
Runs 41 to 44 were built in the working tree; runs 45 and 46 rebuilt
everything from a fresh clone, and their four final DEFs are byte for byte
those of runs 41 to 43 (MD5 below).

Run 41: both bases with spares
------------------------------

``flow/spares.tcl`` runs after global placement. At 850 MHz it found the
four macro columns (band 32.40 to 99.60 um) and laid 52 clusters, and put
the two reserved flops beside ``u_write.write_mask[6]``, 19.4 um from the
``wb_half`` pins, on the write stage's gated clock::

    column 0 mask registers: cluster 7, 10.8 um
    column 1 mask registers: cluster 10, 9.4 um
    column 2 mask registers: cluster 14, 8.1 um
    column 3 mask registers: cluster 18, 14.3 um
    spares: 635 cells in 52 clusters and 3 reserved cells, 1.93% of 32898 cells

The share is of the cells at that stage; of the final 36,534 cells it is
1.74% (1.72% of 36,865 at 1 GHz). Two first tries failed and were mended
before any layout went further: with a tie cell for every 20 pins the
clusters needed 109 tie cells and the spares were 2.08%, over the 2% limit,
so a tie now serves up to 24 pins (the flow's fan-out limit); and a tie net
named as its tie cell stopped sign-off's netlist reader, so tie nets end in
``_lo``.

Count by kind and region, both grades (``scripts/spare_report.py``):

.. list-table::
   :header-rows: 1

   * - Kind
     - channel 0
     - channels 1 to 3, each
     - channel 4
     - east strip
     - north
     - south
     - total
   * - flop (``SDFHx1``)
     - 4
     - 4
     - 4
     - 4
     - 14
     - 14
     - 52
   * - ``INVx2``
     - 4
     - 7
     - 7
     - 4
     - 14
     - 14
     - 64
   * - ``NAND2x2``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``BUFx6f``, each
     - 4
     - 4
     - 4
     - 4
     - 14
     - 14
     - 52
   * - ``OA21x2``
     - 4
     - 11
     - 11
     - 4
     - 14
     - 14
     - 80
   * - ``HB4xp67``
     - 8
     - 8
     - 16
     - 16
     - 28
     - 28
     - 120
   * - ``TIELOx1``
     - 4
     - 5
     - 5
     - 4
     - 14
     - 14
     - 56

With the two reserved flops and their tie, 635 cells. Distance from each
register group to its nearest spare of each kind, at 850 MHz (um, Manhattan
between cell centres, the worst register of the group):

.. list-table::
   :header-rows: 1

   * - Group
     - flop
     - inv
     - nand
     - nor
     - oa21
     - aoi21
     - oai21
     - buf
     - delay
   * - column 0 mask registers
     - 10.6
     - 10.4
     - 11.5
     - 11.9
     - 9.9
     - 10.7
     - 11.2
     - 11.6
     - 12.1
   * - column 1 mask registers
     - 12.4
     - 12.9
     - 13.5
     - 13.9
     - 11.9
     - 12.5
     - 12.9
     - 13.4
     - 13.9
   * - column 2 mask registers
     - 8.6
     - 8.2
     - 9.6
     - 10.1
     - 7.1
     - 7.7
     - 8.6
     - 9.0
     - 9.5
   * - column 3 mask registers
     - 13.3
     - 12.2
     - 14.5
     - 15.1
     - 12.4
     - 13.2
     - 13.6
     - 14.1
     - 12.9
   * - write stage, east edge (276)
     - 15.9
     - 15.2
     - 14.8
     - 15.2
     - 15.6
     - 16.1
     - 15.6
     - 15.1
     - 14.3
   * - issue stage (274)
     - 15.7
     - 15.9
     - 16.3
     - 16.7
     - 16.0
     - 15.3
     - 15.0
     - 15.5
     - 15.3
   * - collectors, worst column (384 each)
     - 16.5
     - 16.8
     - 16.8
     - 16.2
     - 16.1
     - 16.3
     - 16.7
     - 16.7
     - 16.4
   * - west channel registers (153)
     - 14.7
     - 13.9
     - 13.5
     - 13.1
     - 15.4
     - 15.0
     - 14.6
     - 14.1
     - 13.3

The mean register is much nearer; the worst is up to 16.8 um, a little over
the plan's "about 15 um", and is listed as open. The 1 GHz layout has the
same clusters at the same places (the regions come from the same
floorplan); only the spares' legal positions after placement differ.

Placed timing, worst path of each group at SS with ideal clocks (``make
group_paths``), release 1.4 rebuilt from its commit against release 1.5:

.. list-table::
   :header-rows: 1

   * - Group
     - 850 MHz, 1.4
     - 850 MHz, 1.5
     - 1 GHz, 1.4
     - 1 GHz, 1.5
   * - internal
     - +269.4
     - +220.5
     - +112.7
     - +101.3
   * - issue
     - +253.8
     - +211.5
     - +126.6
     - +121.5
   * - ready
     - +447.9
     - +446.9
     - +301.8
     - +297.2
   * - operand bus
     - +367.8
     - +365.6
     - +195.9
     - +195.0
   * - writeback
     - +238.1
     - +229.5
     - +154.8
     - +155.1
   * - scalar writeback
     - +240.7
     - +215.2
     - +98.4
     - +93.8
   * - scan out (func)
     - +305.8
     - +267.3
     - +184.2
     - +179.2
   * - scan_en (shift)
     - +408.5
     - +419.6
     - +367.6
     - +364.6

The ring, crossing and scan-in groups moved by less than 2 ps. At 850 MHz
the placement repairs only misses (setup margin 0), so the paths that the
spares and the larger hold repair lengthened stay long; they keep +211 ps
or more. At 1 GHz the 90 ps placement margin recovers most of it. Neither
grade needed a change of the setup settings, and the tree, global route and
route ran without overflow or router violations.

Cost against release 1.4, on the final layouts (sign-off figures of run 45
against runs 30 and 37, ``make figures`` and ``make hold_report`` on both
releases' final layouts):

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz, 1.4
     - 850 MHz, 1.5
     - 1 GHz, 1.4
     - 1 GHz, 1.5
   * - cells
     - 35,761
     - 36,534
     - 36,319
     - 36,865
   * - utilisation (routed, no fill)
     - 53.7%
     - 54.1%
     - 53.8%
     - 54.2%
   * - hold buffers
     - 559
     - 715
     - 686
     - 794
   * - leakage at TT (macros included)
     - 2.1156 mW
     - 2.1169 mW
     - 2.1261 mW
     - 2.1287 mW
   * - power at the workload, TT
     - 123.2 mW
     - 123.2 mW
     - 144.1 mW
     - 144.3 mW
   * - setup at SS
     - +214.5 ps
     - +194.2 ps
     - +71.0 ps
     - +73.7 ps
   * - hold at FF
     - +4.7 ps
     - +6.1 ps
     - +2.7 ps
     - +7.0 ps
   * - skew, insertion at SS
     - 19.2, 242.7 ps
     - 24.8, 243.0 ps
     - 16.6, 247.2 ps
     - 19.5, 267.3 ps
   * - SLVT cells
     - 137
     - 184
     - 1,031
     - 1,096

The spares themselves leak 0.7 uW at TT, and the two reserved flops, which
are clocked, draw 2.4 uW. The hold margin of 8 ps did what it was set for:
sign-off reads +6.1 and +7.0 ps at FF, where release 1.4 read +4.7 and
+2.7 ps, for 156 and 108 more hold buffers.

Release 1.4 rebuilt from its commit (1ebb51c, in a worktree with its own
build folder) gave its final DEFs byte for byte: 850 MHz 68896ed1...,
1 GHz 52c538f2.... Its figures in the tables above come from that rebuild.

Run 42: the 850 MHz packed-write change
---------------------------------------

The first ECO read the constraints before ``wb_half`` had loads. An input
without loads is timed against the ideal clock (the constraints do that so
that a reserved input is not an unconstrained endpoint), so the estimate
asked for about 280 ps of hold delay, and the script took five delay cells a
path::

    wb_half[0]: 0 delay cells, estimated hold -276.6 ps at the fast corner
    ...
    wb_half[0]: 5 delay cells, estimated hold 25.3 ps at the fast corner
    extracted: setup WNS -16.9 ps, TNS -25.4 ps

The script now reads the constraints again once both flops take
``wb_half``; the estimate then asks for two cells a path (-48.1, +5.6, then
+41.6 ps).

The second ECO passed the flow and failed sign-off's electrical check:
each flop's QN drove its net across all four columns::

    fail slew/func/SS: 28 pins over; worst spare_c07_inv2/A 0.5754 ns (at most 0.32)

A spare ``BUFx6f`` beside each flop now drives the columns, and the flop's
QN keeps only its scan successor and the buffer. The third ECO passed
sign-off (SIGNOFF PASS, 30 checks) with:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - spares taken
     - 30: 2 ``BUFx6f``, 4 ``HB4xp67``, 8 ``INVx2``, 16 ``OA21x2``
   * - spares within 15 um of each column's mask registers, taken and left
     - inverters 2 of 4 (column 3: 2 of 5), ``OA21x2`` 4 of 8 (column 3: 4
       of 9)
   * - nets routed in the scratch session, violations
     - 51, 0; every other net with its own text and shapes
   * - ``frozen``
     - ports, pins, pin order, outline, placement, clock tree,
       ``base_layers``, V7, M8, V8, M9: 0 changes each
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 52 (the 51 and the tie net left with one pin)

The change's own paths in the sign-off timer with sign-off's parasitics
(``make change_paths``), base against packed-write:

.. list-table::
   :header-rows: 1

   * - Path
     - base
     - packed-write
   * - write stage inputs, hold at FF
     - +7.6 ps (``wb_data[38]``)
     - +7.2 ps (``wb_data[38]``)
   * - ``wb_half`` into the reserved flops, hold at FF / setup at SS
     - tied
     - +37.3 / +267.8 ps
   * - mask registers, setup at SS / hold at FF
     - +912.4 / +14.6 ps
     - +828.4 / +29.5 ps

The write stage's input paths lost 0.4 ps of hold at FF to the new wires
beside them and keep +7.2 ps, so the spares gave 5 ps there.

Run 43: the 1 GHz base and its packed-write change
--------------------------------------------------

The 1 GHz base with spares passed sign-off (29 checks): setup +73.7 ps,
hold +7.0 ps at FF, 144.3 mW, VDD drop 1.94%.

The first ECO at 1 GHz stopped in the script: column 2's nearest cluster
lies 15.5 um from its mask registers' centre, so only 7 of its 8
``OA21x2`` counted as near, and taking 4 would have been more than half.
Nearness is now measured from each of the column's four mask registers, as
the rule means it; column 2 then has 9 ``OA21x2`` and 5 inverters within
15 um. The script then took 30 spares, with two delay cells a path (+39.7
and +38.7 ps estimated), and the flow's timing read (extracted)::

    wb_half into the reserved flops at slow: setup 86.1 ps, hold 80.2 ps
    mask registers at slow: setup 653.8 ps, hold 64.2 ps
    wb_half into the reserved flops at fast: setup 198.5 ps, hold 39.1 ps
    mask registers at fast: setup 768.2 ps, hold 25.7 ps

In the sign-off timer with sign-off's parasitics (``make change_paths``,
run 46), base against packed-write at 1 GHz:

.. list-table::
   :header-rows: 1

   * - Path
     - base
     - packed-write
   * - write stage inputs, hold at FF / setup at SS
     - +9.3 / +83.5 ps
     - +9.3 / +80.1 ps
   * - ``wb_half`` into the reserved flops, hold at FF / setup at SS
     - tied
     - +39.2 / +87.5 ps
   * - mask registers, setup at SS / hold at FF
     - +750.7 / +12.4 ps
     - +660.7 / +24.0 ps

The 1 GHz mask path lost 90 ps to the spare buffer, inverter and ``OA21x2``
and stays far from binding. The ``wb_half`` inputs keep +87.5 ps of setup
after two delay cells of hold, above the grade's 60 ps target. The write
stage's input paths keep +9.3 ps of hold at FF, so the spares gave 5 ps
there at this grade too.

Run 44: M8 markers of the 1 GHz grid
------------------------------------

Sign-off's DRC runs the kit's deck on windows and does not judge the rules
that stock blocks also break. Over the whole die (``make markers``, the
deck's M7 to M9 rules) the grids read:

.. list-table::
   :header-rows: 1

   * - Rule
     - 850 MHz
     - 1 GHz
   * - M8.S.6
     - 0
     - 231
   * - M8.S.8
     - 0
     - 1
   * - V7.M8.AUX.2 (over the die)
     - 446,082
     - 555,408
   * - every other M7, V7, M8, V8 and M9 rule
     - 0
     - 0

Each M8.S.6 marker is one 0.08 um gap between a VDD and a VSS strap, where
the shorter strap's 0.48 um end edge asks for 120 nm. The deck asks 1.0 um
between M8 shapes with an edge of 1 um or more, and merges the gaps into one
M8.S.8 polygon. The LEF asks only 0.04 um at this width, which is why the
grid builder and the router accepted it. A strap test layout confirmed the
rule: 0.48, 1.0 and 2.0 um straps were clean only at a 1.0 um gap.

Candidates judged as in release 1.4 (VDD / VSS at each rail's worst bump
offset; floorplan analysis, then the 850 MHz routed layout with its power
scaled to 1 GHz):

.. list-table::
   :header-rows: 1

   * - M8
     - floorplan
     - layout
     - layout at 152 mW
     - M8 markers
   * - 0.48 um, 0.08 um apart, 1.12 um pitch (release 1.4)
     - 2.243 / 2.114%
     - 1.943 / 1.800%
     - 2.171 / 2.014%
     - 232
   * - 2.0 um, 6.0 um pitch (the 850 MHz M8), offset 2.0
     - 2.386 / 2.200%
     - 2.086 / 1.929%
     - 2.314 / 2.143%
     - 0
   * - the same, offset 3.5
     - 2.357 / 2.257%
     - 2.071 / 1.943%
     - 2.314 / 2.143%
     - 0
   * - 1.0 um, 4.0 um pitch
     - 2.657 / 2.471%
     - not run
     - not run
     - not checked

At the 1.0 um gap a 2.0 um strap, the widest M8 allows, leaves each rail a
third of the layer, against 43% today, and every legal pattern read 0.12 to
0.16 points more drop. No pattern met "the same drop", so the 1 GHz grid
stays as it is and the markers stand (``doc/open_items.rst``).

Run 45: the figures recorded
----------------------------

Run 45 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
c1aa4fc with an empty ``build/`` and home folder, with the layout tool at its
pinned 8 threads (runs 41 to 43 had used 4 and 6). It took 50 min 39 s. The
four final DEFs are byte for byte those of runs 41 to 43:

========================  ==================================
Level                     final DEF (MD5)
========================  ==================================
``tarweed_rf``            a817f4cde9a072348713fff004229af3
``tarweed_rf_eco``        b13d3626b9c85d1135b46f9348cf4142
``tarweed_rf_fast``       2a3dd03d21977bb79aa6f4d4ac561f4a
``tarweed_rf_fast_eco``   20987f574683579882b3c60f5ac98643
========================  ==================================

``tarweed_rf``, ``tarweed_rf_eco`` and ``tarweed_rf_fast_eco`` gave SIGNOFF
PASS and wrote their figures to ``runs/signoff.csv`` (the 1 GHz
packed-write revision's 20 rows for the first time). ``tarweed_rf_fast``
wrote its figures too, but its routing check failed: the kernel killed one
of its router processes for memory (``openroad exited with -9``, "Out of
memory: Killed process ... openroad.bin ... anon-rss 6.2 GB"), with four
sign-offs at 4 jobs and a hand-off build of run 43's layouts running beside
them. The same final DEF had passed every check in run 43, and its recorded
figures equal run 43's. A rerun of that level alone with ``--record`` was
stopped half-way, so that it would not run beside the release's sign-offs;
``make signoff`` now gives each of the four 3 jobs. The project's own checks
all passed: floorplan and scan, figures, scan shift and four-state on the
four netlists, both supply wiring checks, both sets of feed points, and
clock coverage of all four in both modes at every corner, with the two
``wb_half`` flops behind ``u_write.u_cg.u_icg`` in both packed-write
revisions.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tarweed_rf``
     - ``tarweed_rf_eco``
     - ``tarweed_rf_fast``
     - ``tarweed_rf_fast_eco``
   * - setup at SS
     - +194.2 ps
     - +193.7 ps
     - +73.7 ps
     - +73.0 ps
   * - hold at SS / TT / FF
     - +13.2 / +12.7 / +6.1 ps
     - +12.7 / +11.8 / +6.1 ps
     - +14.7 / +11.2 / +7.0 ps
     - +14.0 / +11.2 / +6.9 ps
   * - shift-mode setup at SS
     - +203.2 ps
     - +202.6 ps
     - +95.5 ps
     - +94.3 ps
   * - power (energy a cycle)
     - 123.2 mW
     - 123.2 mW
     - 144.3 pJ
     - 144.3 pJ
   * - drop VDD / VSS
     - 2.78 / 2.63%
     - 2.78 / 2.64%
     - 1.94 / 1.70%
     - 1.95 / 1.70%
   * - cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
     - n/a
     - 0, 0, 0, 0
   * - nets rerouted (goal)
     - n/a
     - 52 (at most 52)
     - n/a
     - 53 (at most 53)

The 1 GHz grade's shift-mode setup fell from +135.5 ps (run 37) to +95.5 ps;
its worst shift path is again ``scan_en`` into the ring domain, under the
1,000 ps crossing bound.


Run 46: release 1.5
-------------------

Run 46 was ``make release`` in a fresh clone of b6d05f7 (run 45's figures
recorded) with an empty ``build/`` and home folder, in 90 min 52 s. Every
stage of the four levels was rebuilt, and the four final DEFs are byte for
byte run 45's. With the release bars (``signoff run --release``):

::

    SIGNOFF PASS tarweed_rf: 29 passed
    SIGNOFF PASS tarweed_rf_eco: 30 passed
    SIGNOFF PASS tarweed_rf_fast: 29 passed
    SIGNOFF PASS tarweed_rf_fast_eco: 30 passed

Each ``record`` check passed (20, 20, 22 and 22 figures within 2% of
``runs/signoff.csv``), each ``frozen`` check 11 of 11 with ``base_layers``,
and each ECO's goals (cells added, removed, resized and moved 0,
``nets_rerouted`` 52 and 53). The project's own checks passed on all four
final layouts and netlists, as in run 45. The hand-off views of all four
were built and checked: models within 2.58, 2.57, 2.66 and 2.66 ps of the
block (18 groups listed, as before), 1,320 of 1,320 abstract pins, and the
1 GHz abstracts held to the 850 MHz layouts of the same revision, each check
failing on its bad inputs. ``make layer_diff`` found 13 of 42 GDS layers
different at each grade (M1, which differs only by new V1 landing pads, V1
to V6 and M2 to M7), and the front end, V0, V7, M8, V8 and M9 the same.
The worst shift-mode paths (``make shift_links``) are ``scan_en`` into the
ring domain at SS (+203.2, +202.6, +95.5 and +94.3 ps) and hold at FF of
+6.1 to +7.0 ps.


Run 47: CI
----------

Run 47 was ``.ci/run`` in a fresh clone of f940046 with an empty home
folder: 20 checks passed in 12 min 1 s. The four new ones are the patched
sources, the lock, design and bench checks of both packed-write levels, and
the splice cases; the floorplan and clock coverage checks now include the
spare bad cases.

