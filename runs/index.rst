Runs
====

One row for each run that decided something. Timing is at the SS corner
(0.63 V, 100 C) with 5% OCV and the specification's uncertainty; before the
clock tree the clocks are ideal. Area is the standard-cell area without
macros. The records beside this file give the cause and the fix.

Runs 48 to 59 ran on an earlier machine, which was replaced before their
commits landed. Their scripts, settings and records landed afterwards as
commits 3a84fb5 to 757964d, grouped by change. For those rows the commit
column names the landed commit that holds what the run used, "not landed as
run" says that the commit the run was made at is gone, and "before" marks a
run made at an earlier state of that change. Run 60 rebuilt every level from
the landed commits on the present machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Cells
     - Cell area (um2)
     - Record
   * - 1
     - d4e88e9
     - synthesis, ``SCALAR_ENTRIES`` = 64
     - -16 (estimate)
     - -53 (estimate)
     - n/a
     - n/a
     - n/a
     - 26,838
     - 4,314
     - ``r01_first_synthesis.rst``
   * - 2
     - 9ae47c7
     - synthesis, ``SCALAR_ENTRIES`` = 96
     - -44 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 30,377
     - 4,947
     - ``r01_first_synthesis.rst``
   * - 3
     - 9ae47c7
     - placement with repair, scan stitched
     - +171
     - 0
     - +4.9
     - not run
     - not run
     - 33,932
     - n/a
     - ``r03_first_placement.rst``
   * - 4
     - b1106fc
     - clock tree, routing, fill, GDS
     - +201 (extracted)
     - 0
     - +14 SS, +5.8 FF
     - 0
     - 0
     - 40,160
     - 6,582
     - ``r04_clock_tree_and_route.rst``
   * - 5
     - b1106fc
     - whole sign-off, FAIL on ``ir`` (VSS 3.64%) and ``record``
     - +198
     - 0
     - +21 SS, +5.1 FF
     - 0
     - 0 (DRC 0)
     - 40,160
     - 6,582
     - ``r05_first_signoff.rst``
   * - 6
     - dbe2557
     - grid for the sign-off load, to GDS; ``ir`` passes (VSS 2.09%)
     - +189
     - 0
     - +4.4 SS, +1.7 FF
     - 0
     - 0
     - 39,715
     - 6,523
     - ``r06_power_grid.rst``
   * - 7
     - dbe2557
     - whole sign-off, SIGNOFF PASS, figures recorded
     - +189
     - 0
     - +4.4 SS, +1.7 FF
     - 0
     - 0 (DRC 0)
     - 39,715
     - 6,523
     - ``r07_signoff_pass.rst``
   * - 8
     - 8a79be5
     - drop at every bump offset on the run 7 grid; VDD 3.11% in the ``pdn`` stage, sign-off 2.57% at a nearby offset
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 39,715
     - 6,523
     - ``r08_bump_offset.rst``
   * - 9
     - 3f6f0bf
     - synchronous reset assertion, grid for the worst bump offset, to GDS; whole sign-off FAIL on ``gatesim`` only (bench power-up)
     - +187
     - 0
     - +13.3 SS, +6.5 FF
     - 0
     - 0 (DRC 0)
     - 39,551
     - 6,532
     - ``r09_reset_and_grid.rst``
   * - 10
     - 73a4dc3
     - packed-write ECO on the run 9 database (43 cells added), to GDS; ECO sign-off SIGNOFF PASS
     - +187
     - 0
     - +16.2 SS, +6.5 FF
     - 0
     - 0 (DRC 0)
     - 39,594
     - 6,536
     - ``r10_packed_write_eco.rst``
   * - 11
     - 73a4dc3
     - base whole sign-off of the run 9 layout after the bench fix, SIGNOFF PASS
     - +187
     - 0
     - +13.3 SS, +6.5 FF
     - 0
     - 0 (DRC 0)
     - 39,551
     - 6,532
     - ``r11_signoff_pass.rst``
   * - 12
     - 8bbc5ca
     - ``make signoff`` as one command: both revisions SIGNOFF PASS, netlist checks pass
     - +187
     - 0
     - +13.3 SS, +6.5 FF
     - 0
     - 0 (DRC 0)
     - 39,551 (ECO 39,594)
     - 6,532 (ECO 6,536)
     - ``r11_signoff_pass.rst``
   * - 13
     - f697783
     - full scan (9,184 of 9,188 flip-flops) and a second hold round at global route; both revisions SIGNOFF PASS, figures recorded
     - +141.8 (ECO +144.6)
     - 0
     - +13.4 SS, +4.3 FF
     - 0
     - 0 (DRC 0)
     - 40,544
     - 6,619
     - ``r13_full_scan.rst``
   * - 14
     - f697783
     - release 1.0: ``make release`` from a fresh clone, every stage rebuilt, both revisions SIGNOFF PASS with ``--release``, hand-off views of both
     - +141.8 (ECO +144.6)
     - 0
     - +13.4 SS, +4.3 FF
     - 0
     - 0 (DRC 0)
     - 40,544 (ECO 40,585)
     - 6,619 (ECO 6,623)
     - ``r14_release.rst``
   * - 15
     - f697783 and a change in a separate work tree
     - experiment: scan stitch by clock gate, to GDS with three threads; not signed off, not taken
     - +192.8 (flow's extraction)
     - 0
     - +6.0 FF (flow's extraction)
     - 0
     - 0 (router)
     - 37,899
     - n/a
     - ``r15_stitch_by_clock_gate.rst``
   * - 16
     - 7e6e680
     - estimates by the extraction rules, constraints read on the estimated wires; to global route (3,726 hold buffers)
     - +196.6 (global route)
     - 0
     - +7.0 FF (global route)
     - 0
     - not run
     - 39,686
     - n/a
     - ``r16_timing_view.rst``
   * - 17
     - 7e6e680 and variants of the repair in a separate work tree
     - hold repair on the routed estimate: nine variants to global route, the last taken (1,151 hold buffers)
     - +183.6 (global route)
     - 0
     - +5.1 FF (global route)
     - 0
     - not run
     - 37,106
     - n/a
     - ``r17_hold_repair.rst``
   * - 18
     - 7e6e680 with the stitch change in a separate work tree
     - scan chains ordered by clock gate, to global route (76 hold buffers on shift links, 1,549 before)
     - +201.7 (global route)
     - 0
     - +8.1 FF (global route)
     - 0
     - not run
     - 37,254
     - n/a
     - ``r18_stitch_by_clock_gate.rst``
   * - 19
     - 8df4804
     - ``make signoff``: base SIGNOFF PASS; ECO failed ``frozen`` (its electrical repair resized one base buffer)
     - +211.6 (ECO +213.0)
     - 0
     - +8.2 SS, +2.5 FF
     - 0
     - 0 (DRC 0)
     - 35,917
     - 6,237
     - ``r19_signoff_release_1_1.rst``
   * - 20
     - 9d487bc
     - ECO with its base cells untouchable: ``frozen`` passed; stopped to take the new macro clock branch
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - 35,917
     - n/a
     - ``r19_signoff_release_1_1.rst``
   * - 21
     - afe98b2
     - macro clock branch with one buffer at each side of each column; both failed (instance and net of one name)
     - +214.5
     - 0
     - +4.7 FF
     - 0
     - 0 (router)
     - 35,761
     - 6,215
     - ``r19_signoff_release_1_1.rst``
   * - 22
     - 66d6c8e
     - ``make signoff``: both revisions SIGNOFF PASS, figures recorded (commit 75c5c9c); 559 hold buffers
     - +214.5 (ECO +214.4)
     - 0
     - +8.6 SS, +4.7 FF
     - 0
     - 0 (DRC 0)
     - 35,761 (ECO 35,806)
     - 6,215 (ECO 6,220)
     - ``r19_signoff_release_1_1.rst``
   * - 23
     - 75c5c9c
     - release 1.1: ``make release`` from a fresh clone, every stage rebuilt, both revisions SIGNOFF PASS with ``--release``, hand-off views of both
     - +214.5 (ECO +214.4)
     - 0
     - +8.6 SS, +4.7 FF
     - 0
     - 0 (DRC 0)
     - 35,761 (ECO 35,806)
     - 6,215 (ECO 6,220)
     - ``r23_release.rst``
   * - 24
     - f5c1b7c
     - hand-off views on run 23's layouts: constraints against the pins, models without derate, model and pin checks (working folder)
     - n/a (layout unchanged)
     - n/a
     - n/a
     - n/a
     - n/a
     - 35,761 (ECO 35,806)
     - 6,215 (ECO 6,220)
     - ``r24_handoff_views.rst``
   * - 25
     - f5c1b7c
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, every stage rebuilt, both revisions SIGNOFF PASS, figures recorded
     - +214.5 (ECO +214.4)
     - 0
     - +8.6 SS, +4.7 FF
     - 0
     - 0 (DRC 0)
     - 35,761 (ECO 35,806)
     - 6,215 (ECO 6,220)
     - ``r25_release_1_2.rst``
   * - 26
     - 69f699c
     - release 1.2: ``make release`` from a fresh clone, every stage rebuilt, both revisions SIGNOFF PASS with ``--release``, hand-off views of both built and checked
     - +214.5 (ECO +214.4)
     - 0
     - +8.6 SS, +4.7 FF
     - 0
     - 0 (DRC 0)
     - 35,761 (ECO 35,806)
     - 6,215 (ECO 6,220)
     - ``r25_release_1_2.rst``
   * - 27
     - c97e3bd
     - release 1.2: ``make release`` from a fresh clone as run 26, with the resets also compared as inputs of their clocks in the model check
     - +214.5 (ECO +214.4)
     - 0
     - +8.6 SS, +4.7 FF
     - 0
     - 0 (DRC 0)
     - 35,761 (ECO 35,806)
     - 6,215 (ECO 6,220)
     - ``r25_release_1_2.rst``
   * - 28
     - 03a4cf2 to a3f5919
     - timer sessions on release 1.2's final layouts: cause of the shift-mode gap, clock coverage before and after, sign-off timing only with ``scan_en`` free in shift mode (setup +201.9 in shift, func unchanged), base hand-off views with the new model check
     - +201.9 (func +214.5)
     - 0
     - +8.6 SS, +4.7 FF
     - 0
     - 0 (DRC 0)
     - 35,761 (ECO 35,806)
     - 6,215 (ECO 6,220)
     - ``r28_shift_coverage.rst``
   * - 29
     - a3f5919
     - the record: ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone, every stage rebuilt, both revisions SIGNOFF PASS, final DEFs byte for byte run 23's
     - +201.9 shift, +214.5 func (ECO +202.0, +214.4)
     - 0
     - +8.6 SS, +4.7 FF
     - 0
     - 0 (DRC 0)
     - 35,761 (ECO 35,806)
     - 6,215 (ECO 6,220)
     - ``r29_release_1_3.rst``
   * - 30
     - 78fe79f
     - release 1.3: ``make release`` from a fresh clone, every stage rebuilt, both revisions SIGNOFF PASS with ``--release``, clock coverage of both final layouts, hand-off views of both built and checked
     - +201.9 shift, +214.5 func (ECO +202.0, +214.4)
     - 0
     - +8.6 SS, +4.7 FF
     - 0
     - 0 (DRC 0)
     - 35,761 (ECO 35,806)
     - 6,215 (ECO 6,220)
     - ``r29_release_1_3.rst``
   * - 31
     - 697ee8a, with the 850 MHz repair settings
     - 1 GHz grade: placement, tree and global route with every 850 MHz setting; worst path of each group at placement
     - +68.9 placed, +49.5 global route
     - 0
     - +5.5 SS, +1.3 FF (50 ends short of the margin)
     - 0
     - not routed
     - 36,534
     - n/a
     - ``r31_fast_grade.rst``
   * - 32
     - 697ee8a
     - 1 GHz grade with its repair settings: routed, 850 MHz grid
     - +75.0 extracted
     - 0
     - +8.5 SS, +5.1 FF
     - 0
     - 0
     - 36,968
     - 6,345 (run 33)
     - ``r31_fast_grade.rst``
   * - 33
     - 697ee8a
     - 1 GHz grade, sign-off of run 32: fails ``ir`` (VDD 3.14%, VSS 2.99%)
     - +77.5
     - 0
     - +3.6
     - 0
     - 0 (DRC 0)
     - 36,968
     - 6,345
     - ``r31_fast_grade.rst``
   * - 34
     - 697ee8a
     - both 850 MHz revisions rebuilt after the speed grade entered the shared constraints and settings: final DEFs byte for byte run 23's
     - +214.5 (unchanged)
     - 0
     - unchanged
     - 0
     - 0
     - 35,761 (ECO 35,806)
     - 6,215
     - ``r31_fast_grade.rst``
   * - 35
     - candidates on 3622c1c
     - grid candidates of the 1 GHz grade: floorplan analysis and the 850 MHz layout at 1 GHz
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r31_fast_grade.rst``
   * - 36
     - 3622c1c
     - 1 GHz grade on its own grid, routed; both 850 MHz revisions rebuilt with the grid as settings, final DEFs byte for byte run 23's
     - +69.8 extracted
     - 0
     - +11.0 SS, +5.5 FF
     - 0
     - 0
     - 36,319
     - 6,239 (run 37)
     - ``r31_fast_grade.rst``
   * - 37
     - 3622c1c
     - 1 GHz grade: sign-off with ``--record``, SIGNOFF PASS; drop VDD 1.94%, VSS 1.72%; 144.1 pJ a cycle
     - +71.0
     - 0
     - +11.1 SS, +2.7 FF
     - 0
     - 0 (DRC 0)
     - 36,319
     - 6,239
     - ``r31_fast_grade.rst``
   * - 38
     - 3622c1c
     - 1 GHz grade: hand-off views, model check within 2.71 ps, abstract held to the base revision's final layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r31_fast_grade.rst``
   * - 39
     - 64d31d4
     - CI in a fresh clone with an empty home folder: 16 checks, the grade's five new, 10 min 5 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r39_release_1_4.rst``
   * - 40
     - 1ebb51c
     - release 1.4: ``make release`` from a fresh clone, every stage of three levels rebuilt, SIGNOFF PASS with ``--release`` for each, the project's checks on the three final layouts, hand-off views of all three built and checked; final DEFs byte for byte runs 23 and 36
     - +214.5 base, +71.0 1 GHz (ECO +214.4)
     - 0
     - +4.7 FF base, +2.7 FF 1 GHz (ECO +4.4)
     - 0
     - 0 (DRC 0)
     - 35,761 (ECO 35,806, 1 GHz 36,319)
     - 6,215 (ECO 6,220, 1 GHz 6,239)
     - ``r39_release_1_4.rst``
   * - 41
     - 6a19174
     - spares in both bases after global placement (52 clusters, 635 cells, 1.74% and 1.72%), hold margin 8 ps; placed group paths against release 1.4 rebuilt from its commit (final DEFs byte for byte)
     - +194.2 850 MHz, +73.7 1 GHz (sign-off)
     - 0
     - +6.1 FF 850 MHz, +7.0 FF 1 GHz
     - 0
     - 0
     - 36,534 (1 GHz 36,865)
     - 6,296 (1 GHz 6,325)
     - ``r41_spares_release_1_5.rst``
   * - 42
     - c1aa4fc
     - 850 MHz metal-only ECO: constraints read before ``wb_half`` had loads (5 delay cells a path, setup -16.9 ps), then QN across the columns failing sign-off's slew (575 ps), then SIGNOFF PASS with a spare buffer a flop; 30 spares, 0 cells added or moved, 52 nets rerouted
     - +193.7
     - 0
     - +6.1 FF
     - 0
     - 0 (DRC 0)
     - 36,534
     - 6,296
     - ``r41_spares_release_1_5.rst``
   * - 43
     - c1aa4fc
     - 1 GHz base SIGNOFF PASS; 1 GHz ECO stopped on column 2's reach (4 of 7), nearness then measured from each mask register; 30 spares; mask path +750.7 to +660.7 ps at SS (sign-off timer, run 46)
     - +73.7 base
     - 0
     - +7.0 FF base
     - 0
     - 0 (DRC 0)
     - 36,865
     - 6,325
     - ``r41_spares_release_1_5.rst``
   * - 44
     - b64b111
     - M8 markers over the whole die: 1 GHz grid M8.S.6 231, M8.S.8 1, 850 MHz grid none; no legal M8 pattern keeps the drop (best +0.12 points), so the grid stays
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r41_spares_release_1_5.rst``
   * - 45
     - c1aa4fc
     - ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone, 50 min 39 s: figures of the four levels recorded, SIGNOFF PASS for three, the 1 GHz base's routing check killed for memory; own checks passed on all four; final DEFs byte for byte runs 41 to 43
     - +194.2, +193.7, +73.7, +73.0
     - 0
     - +6.1, +6.1, +7.0, +6.9 FF
     - 0
     - 0 (DRC 0)
     - 36,534 (1 GHz 36,865)
     - 6,296 (1 GHz 6,325)
     - ``r41_spares_release_1_5.rst``
   * - 46
     - b6d05f7
     - release 1.5: ``make release`` from a fresh clone, 90 min 52 s, every stage of four levels rebuilt, SIGNOFF PASS with ``--release`` for each, own checks on the four final layouts, hand-off views of all four built and checked; final DEFs byte for byte run 45's
     - +194.2, +193.7, +73.7, +73.0
     - 0
     - +6.1, +6.1, +7.0, +6.9 FF
     - 0
     - 0 (DRC 0)
     - 36,534 (1 GHz 36,865)
     - 6,296 (1 GHz 6,325)
     - ``r41_spares_release_1_5.rst``
   * - 47
     - f940046
     - CI in a fresh clone with an empty home folder: 20 checks, the packed-write levels' lock, design and bench, the splice cases and the spare bad cases new, 12 min 1 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r41_spares_release_1_5.rst``
   * - 48
     - 6eb5948 (not landed as run)
     - window-edge bump sweep on the released grids; ``ir`` alone on the 850 MHz base at the new feed points: VDD 2.78%, VSS 2.75%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r48_compact_release_1_6.rst``
   * - 49
     - before c7d7467 (not landed as run)
     - compact first outline (released channel shares) through global route, and a second candidate with the band 2.16 um south (stopped at the tree)
     - +202.0 (global route)
     - 0
     - +8.1 FF
     - 0
     - n/a
     - 36,891
     - n/a
     - ``r48_compact_release_1_6.rst``
   * - 50
     - before c7d7467 (not landed as run)
     - compact first outline routed on the 850 MHz grid, full sign-off: 27 checks pass, ``ir`` fails (VDD 3.61%, VSS 3.29%)
     - +194.8
     - 0
     - +7.4 FF
     - 0
     - 0
     - 36,938
     - 6,364
     - ``r48_compact_release_1_6.rst``
   * - 51
     - before c7d7467 (not landed as run)
     - grid variants laid on run 50's layout (``make grid_on_layout``): both 1 GHz measures needed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r48_compact_release_1_6.rst``
   * - 52
     - 92e6ffe (not landed as run)
     - 1 GHz levels rebuilt on M8 2.0 um at 6.0 um; no M8 or M9 marker; clock spacing check on the released ECOs (1 GHz fails at 9 places)
     - +76.3 (flow)
     - 0
     - +8.2 FF (flow)
     - 0
     - 0
     - 37,233
     - n/a
     - ``r48_compact_release_1_6.rst``
   * - 53
     - before c7d7467 (not landed as run)
     - compact grid with both measures: router faults at the west pins of columns 1 and 3, and the ``scan_en`` fan-out check
     - n/a
     - n/a
     - n/a
     - 0
     - 15 to 73
     - n/a
     - n/a
     - ``r48_compact_release_1_6.rst``
   * - 54
     - before c7d7467 (not landed as run)
     - six grid variants from the grid stage: all but one fail routing at the same pins
     - n/a
     - n/a
     - n/a
     - 0
     - 8 to 107
     - n/a
     - n/a
     - ``r48_compact_release_1_6.rst``
   * - 55
     - c7d7467 (not landed as run)
     - compact channel split 12/21/20/21/14: both levels routed clean, ECO passes over one spare; trial sign-off: all checks but ``record`` pass
     - +187.0, +187.1
     - 0
     - +8.1, +7.3 FF
     - 0
     - 0
     - 37,342
     - 6,411
     - ``r48_compact_release_1_6.rst``
   * - 56
     - c7d7467 (not landed as run)
     - trial sign-off of both 1 GHz levels: SIGNOFF PASS, drop VDD 2.79%
     - +78.5, +76.6
     - 0
     - +5.9, +4.4 FF
     - 0
     - 0
     - 37,233
     - n/a
     - ``r48_compact_release_1_6.rst``
   * - 57
     - c7d7467 (not landed as run)
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS at all six levels, recorded; sign-off waves of three bases and three packed-write revisions, 27 and 23 min
     - +194.2, +193.7, +78.5, +76.6, +187.0, +187.1
     - 0
     - +6.1, +6.1, +5.9, +4.4, +8.1, +7.3 FF
     - 0
     - 0 (DRC 0)
     - 36,534, 37,233, 37,342
     - 6,296, 6,405, 6,411
     - ``r48_compact_release_1_6.rst``
   * - 58
     - 757964d (not landed as run)
     - CI in a fresh clone with an empty home folder: 27 checks (compact placement, function, feed points and early sign-off, the compact packed-write function, clock spacing and marker cases new), 17 min 28 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r48_compact_release_1_6.rst``
   * - 59
     - 757964d (not landed as run)
     - release 1.6: ``make release`` from a fresh clone, 100 min 16 s, every stage of six levels rebuilt, SIGNOFF PASS with ``--release`` for each, own checks on the six final layouts, hand-off views of all six built and checked; final DEFs byte for byte run 57's
     - +194.2, +193.7, +78.5, +76.6, +187.0, +187.1
     - 0
     - +6.1, +6.1, +5.9, +4.4, +8.1, +7.3 FF
     - 0
     - 0 (DRC 0)
     - 36,534, 37,233, 37,342
     - 6,296, 6,405, 6,411
     - ``r48_compact_release_1_6.rst``
   * - 60
     - 757964d
     - release 1.6 again from the landed commits: ``make release`` from a fresh clone, 218 min 46 s, every stage of six levels rebuilt, SIGNOFF PASS with ``--release`` for each, own checks on the six final layouts, hand-off views of all six built and checked; final DEFs byte for byte run 57's
     - +194.2, +193.7, +78.5, +76.6, +187.0, +187.1
     - 0
     - +6.1, +6.1, +5.9, +4.4, +8.1, +7.3 FF
     - 0
     - 0 (DRC 0)
     - 36,534, 37,233, 37,342
     - 6,296, 6,405, 6,411
     - ``r48_compact_release_1_6.rst``
   * - 61
     - 757964d
     - CI in a fresh clone with an empty home folder beside run 60's hand-off views: 27 checks, 41 min 24 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r48_compact_release_1_6.rst``
   * - 62
     - 757964d
     - CI in a fresh clone on a quiet machine, checks one after another: 27 checks, 27 min 19 s, over CI's 20 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r48_compact_release_1_6.rst``
   * - 63
     - 7b0d3b3
     - CI in a fresh clone, checks in four chains side by side: 27 checks, 16 min 10 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r48_compact_release_1_6.rst``
   * - 64
     - 99952a1
     - 1 GHz packed-write route with the macro clock tree held to the clock rule's spacing; sign-off timing alone: FF hold +5.84 ps (+4.39 in release 1.6)
     - n/a
     - n/a
     - +5.8
     - n/a
     - 0
     - n/a
     - n/a
     - ``r64_shift_models_release_1_7.rst``
   * - 65
     - 99952a1
     - sign-off of ``tarweed_rf_fast_eco``, recorded: SIGNOFF PASS, 29 checks
     - +75.9
     - 0
     - +5.8
     - n/a
     - 0
     - 37,233
     - 6,405
     - ``r64_shift_models_release_1_7.rst``
   * - 66
     - not landed as run (8efedd7 before)
     - shift-mode models as written, 850 MHz base: ``scan_en`` setup 54 to 81 ps better in the model than the block
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r64_shift_models_release_1_7.rst``
   * - 67
     - 8efedd7
     - hand-off views of the six levels with the crossing pass: every group within 2.58 ps, ``scan_en`` within 0.7 ps (setup) and 2.2 ps (hold)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r64_shift_models_release_1_7.rst``
   * - 68
     - b52fffa
     - release 1.7: ``make release`` in a fresh clone, 220 min 3 s, SIGNOFF PASS with ``--release`` at six levels, own checks on the six final layouts, views with both modes' models built and checked; five final DEFs byte for byte release 1.6's, the sixth run 64's
     - +194.2, +193.7, +78.5, +75.9, +187.0, +187.1
     - 0
     - +6.1, +6.1, +5.9, +5.8, +8.1, +7.3 FF
     - 0
     - 0 (DRC 0)
     - 36,534, 37,233, 37,342
     - 6,296, 6,405, 6,411
     - ``r64_shift_models_release_1_7.rst``
   * - 69
     - b52fffa
     - CI in a fresh clone beside the release's own checks: 28 checks, 14 min 35 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r64_shift_models_release_1_7.rst``
   * - 70
     - c9fdbe8
     - bench on the reset fixes: each mend's bench run fails on the RTL before it (``core_reset`` and ``stress +seed=3``, ``reset_phase``) and all 12 pass on the fixed RTL; coverage 100%, mutants 30 of 30, 19 of 20 control
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r70_reset_faults_release_1_8.rst``
   * - 71
     - e423a1c
     - ``make layouts`` on the reset fixes: three bases and the compact packed-write revision built; the 850 MHz and 1 GHz ECOs stopped on their spare-reach check (column 2's mask registers split across a band at 1 GHz)
     - +175.2, +79.8, +176.3 (layout tool)
     - 0
     - +8.1, +8.2, +8.1 FF (layout tool)
     - 0
     - 0
     - n/a
     - n/a
     - ``r70_reset_faults_release_1_8.rst``
   * - 72
     - dab0c56
     - ``make layouts`` with each column's qualifier cluster at its mask registers: all six levels, ECOs at most half of the qualifiers in reach, 1 GHz ECO on its second attempt
     - +185.0, +182.9, +72.4, +70.1, +173.2, +172.4 (layout tool)
     - 0
     - +8.1, +8.2, +7.5, +7.7, +8.1, +8.1 FF (layout tool)
     - 0
     - 0 on changed nets
     - 36,957, 37,164, 37,478
     - n/a
     - ``r70_reset_faults_release_1_8.rst``
   * - 73
     - 6f1c9d6
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS at six levels, recorded; own checks passed; 850 MHz and compact packed-write routes listed 14 and 6 shapes near the macro clock tree
     - +186.2, +186.8, +73.1, +72.4, +175.9, +175.7
     - 0
     - +7.2, +7.7, +6.0, +6.0, +7.2, +6.9 FF
     - 0
     - 0 (DRC 0)
     - 36,957, 37,164, 37,478
     - 6,352, 6,367, 6,404
     - ``r70_reset_faults_release_1_8.rst``
   * - 74
     - 7b35032
     - 850 MHz and compact packed-write routes with the macro clock spacing, sign-off recorded: SIGNOFF PASS, 52 nets rerouted each
     - +184.5, +176.2
     - 0
     - +7.5, +7.0 FF
     - 0
     - 0 (DRC 0)
     - 36,957, 37,478
     - 6,352, 6,404
     - ``r70_reset_faults_release_1_8.rst``
   * - 75
     - 53be0f7
     - release 1.8: ``make release`` in a fresh clone, 120 min 26 s, SIGNOFF PASS with ``--release`` at six levels, own checks on the six final layouts, views with both modes' models built and checked (worst 2.96 ps); final DEFs byte for byte runs 72 and 74
     - +186.2, +184.5, +73.1, +72.4, +175.9, +176.2
     - 0
     - +7.2, +7.5, +6.0, +6.0, +7.2, +7.0 FF
     - 0
     - 0 (DRC 0)
     - 36,957, 37,164, 37,478
     - 6,352, 6,367, 6,404
     - ``r70_reset_faults_release_1_8.rst``
   * - 76
     - 53be0f7
     - CI in a fresh clone after the release: 28 checks, 8 min 22 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r70_reset_faults_release_1_8.rst``
