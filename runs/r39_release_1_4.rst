Runs 39 and 40: release 1.4
===========================

Release 1.4 adds the 1 GHz grade of the base revision as a third sign-off
level. The RTL, the testbench and both 850 MHz layouts are release 1.3's.

Run 39: CI
----------

``.ci/run`` in a fresh clone of 64d31d4, with an empty home folder, passed
16 checks in 10 min 5 s, and again at 8765d0b, the release record's
commit, in 10 min 9 s. The five new ones are the grade's: its placement
with the floorplan and scan check, its lock, design and bench checks, its
feed points, its early sign-off run and its clock coverage on the placed
design.

Run 40: release
---------------

``make release`` ran in a fresh clone of 1ebb51c with an empty ``build/`` and
an empty home folder, and rebuilt every stage of the three levels in
56 min 21 s.

.. code-block:: text

   SIGNOFF PASS tarweed_rf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tarweed_rf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tarweed_rf_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The three final DEFs are byte for byte the working build's: run 23's for
the 850 MHz revisions, run 36's for the grade, whose sign-off figures run 37
recorded.

.. code-block:: text

   68896ed13f47a228be659c986ea29be7  build/pnr/final.def
   1527969ac93804f6cfa8359600a544ce  build/eco/pnr/final.def
   52c538f26ecd75ca154b3603708c285c  build/fast/pnr/final.def

The project's own checks passed on the three final layouts and netlists:
the feed points of both grids, the packed-write revision's supply wiring,
scan shift through all eight chains and the four-state run on each netlist,
and clock coverage in both modes at SS, TT and FF on each layout (9,188 of
9,188 registers, 9,190 in the packed-write revision, 200 gates, 32 macro
clock pins, no unconstrained endpoint). The hand-off views of all three
were built and checked:

.. list-table::
   :header-rows: 1

   * - Level
     - Model check
     - Pin check
     - Worst shift-mode paths (``make shift_links``)
   * - base revision
     - 90 of 120 group checks within 2.64 ps, 18 listed
     - 1,320 of 1,320
     - setup +201.9 ps, hold +8.6 ps SS, +4.7 ps FF
   * - packed-write revision
     - 90 of 120 within 2.64 ps, 18 listed
     - 1,320 of 1,320
     - setup +202.0 ps, hold +8.6 ps SS, +4.4 ps FF
   * - 1 GHz grade
     - 90 of 120 within 2.71 ps, 18 listed
     - 1,320 of 1,320, and against the base revision's final DEF with all
       25 VDD and 26 VSS shapes
     - setup +135.5 ps, hold +11.1 ps SS, +2.7 ps FF; gated shift links
       +21.0 ps SS, +5.7 ps FF

Every bad input of the hand-off checks failed as it must, the grade's LEF
with ``issue_data[0]`` moved one track also against the base revision's
layout. The release tables and hand-off tables in the integration notes are
regenerated from this run, the latter now with the grade's.

The grade's routed layout:

.. image:: ../doc/layout_1ghz.png
   :width: 420
   :alt: routed 1 GHz grade, the same four macro columns and pin edges as the 850 MHz base
