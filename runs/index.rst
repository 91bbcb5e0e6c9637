Runs
====

One row for each run that decided something. Timing is at the SS corner
(0.63 V, 100 C) with 5% OCV and the specification's uncertainty; before the
clock tree the clocks are ideal. Area is the standard-cell area without
macros. The records beside this file give the cause and the fix.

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
