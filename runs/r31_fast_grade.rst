Runs 31 to 38: the 1 GHz grade, placed, routed and signed off
==============================================================

The 1 GHz grade is the base revision's RTL built with ``make GRADE=fast`` in
``build/fast``, from the same scripts as the 850 MHz grade. Only the period
of ``clk`` in ``func`` (1,000 ps), the crossing bound that follows it, the
``scan_en`` budget in shift mode (400 ps) and the settings in
``flow/grade_fast.tcl`` differ. The floorplan is the 850 MHz one: the same
frozen core, macro columns and pins (``check_floorplan`` passes on every
stage with the same figures).

Run 31: placement with the 850 MHz settings
-------------------------------------------

Run 31 took the RTL through placement, the tree and global routing at 1 GHz
with every setting of the 850 MHz grade. ``make group_paths GRADE=fast``
then reported the worst setup path of each interface group at SS on the
placed database, with the wires estimated and ideal clocks (reports
``group_paths_6_placed_func.rpt`` and ``_shift.rpt``).

.. list-table:: Worst setup path by group at SS, placed, ideal clocks
   :header-rows: 1

   * - group
     - 850 MHz (release 1.3 build)
     - run 31
     - path and what limits it
   * - internal
     - +269.4
     - +79.8
     - ``u_scalar_read.index[0][1]`` to ``alu_a[2]``: the scalar operand
       select, 13 cells, LVT, with weak gates on long wires (an AND5x1 at
       113 ps and 162 ps slew on 12.6 fF). Nothing was sized, since the path
       met timing.
   * - issue
     - +253.8
     - +77.0
     - ``issue_data[22]`` to ``u_issue.older[16]``: the 530 ps budget, then
       a full adder (FAx1, 83 ps) in the bank computation.
   * - ready
     - +447.9
     - +303.6
     - ``u_issue.issue_ready`` to the port: a register and an output buffer.
   * - operand bus
     - +367.8
     - +196.5
     - ``u_order.operand_valid`` to the port.
   * - writeback
     - +238.1
     - +86.5
     - ``wb_wave[0]`` to ``u_write.write_bank[0]``: the 650 ps budget and a
       full adder (86 ps).
   * - scalar writeback
     - +240.7
     - +71.0
     - ``wb_scalar_wave[2]`` to ``u_scalar_writeback.write_base[6]``: the base
       capture, six cells, already SLVT from synthesis. It takes 215 ps of
       the 315 ps left after the budget, not the 300 ps that the plan feared.
   * - ring in, ring out
     - +5,502, +5,804
     - +5,429, +5,780
     - 4 ns budgets at 10 ns.
   * - ring internal
     - +9,700
     - +9,705
     - ``ring_clk`` at 10 ns.
   * - crossing clk to ring_clk
     - +1,009.4 (bound 1,176)
     - +853.3 (bound 1,000)
     - ``u_ring_access.in_reset`` into its synchroniser: three cells.
   * - crossing ring_clk to clk
     - +593.9
     - +413.5
     - a request field into a counter, under the bound.
   * - scan in, scan out (func)
     - +506.1, +305.8
     - +243.1, +137.3
     - 500 ps budgets at 1,000 ps. ``scan_out[6]`` is driven across the die
       through a string of inverters.
   * - scan_en (shift)
     - +408.5 (500 ps budget)
     - +366.3 (400 ps budget)
     - ``scan_en`` to ``u_ring_node.request_addr[3]/SE``, under the crossing
       bound; the scan enable tree's buffers.

Every group met timing at placement, and no path needs an RTL change. The
paths to watch are the internal one, the two full adders on the port paths
and the scalar base capture, all between +71 and +87 ps before the tree.

The tree and the global route of run 31 then showed what the 850 MHz
settings cannot do at 1 GHz. The paths lost about 30 ps to the tree's skew
and derate (+68.9 ps placed in the flow mode, +38.7 ps after the tree).
Hold repair stopped with RSZ-0064 and 50 ends short of the 5 ps margin (hold
+5.5 ps at SS, +1.3 ps at FF). These were mostly ``wb_data`` inputs into
``u_write.write_data``, whose setup was 170 to 185 ps, so that the 160 ps of
setup that hold repair keeps at 850 MHz left them no room for a delay cell.

Run 32: settings of the grade
-----------------------------

From run 31 the grade takes three settings (``flow/grade_fast.tcl``):

- A setup target of 60 ps at SS. Setup repair works to it from the tree on,
  on propagated clocks. At 850 MHz the repair only mends misses.
- On the placement with ideal clocks, a margin of 90 ps: the target plus
  the 30 ps that the tree took in run 31.
- Hold repair keeps the target plus 40 ps for routing (100 ps), in place of
  160 ps.

.. list-table:: Before and after, 1 GHz grade
   :header-rows: 1

   * - stage
     - run 31 (850 MHz settings)
     - run 32 (grade settings)
   * - placed: setup WNS (flow mode), cells, SLVT
     - +68.9 ps, 35,006, 0.2%
     - +103.9 ps, 34,920, 3.4%
   * - placed: internal, issue, writeback, scalar writeback
     - +79.8, +77.0, +86.5, +71.0
     - +114.5, +116.4, +167.8, +104.6
   * - tree: setup WNS
     - +38.7 ps
     - +68.8 ps
   * - global route: setup WNS after repair
     - +49.5 ps
     - +61.8 ps
   * - global route: hold WNS at SS, FF (margin 5 ps)
     - +5.5, +1.3 ps (RSZ-0064, 50 ends)
     - +7.2, +5.0 ps
   * - global route: overflow, cells, SLVT
     - 0, 36,534, 5.0%
     - 0, 36,952, 1.6%
   * - routed and extracted: setup, hold at SS and FF
     - not routed
     - +75.0, +8.5, +5.1 ps
   * - final: cells, SLVT, utilisation
     - not routed
     - 36,968, 1.6%, 54.3%
   * - final: clk skew and insertion at SS (``make figures``)
     - not routed
     - 17.0 ps, 268.6 ps

Run 32 had no overflow and met timing at global route, so it was routed.
The router left no violation.

Run 33: sign-off on the 850 MHz grid
------------------------------------

Run 33 (``signoff run signoff/tarweed_rf_fast.toml``) signed off run 32's
layout, which still had the 850 MHz grid. Every check passed but two: the
record, which had no figures yet, and ``ir``:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.1373 % (at most 3), 22 mV at macro_clock_buffer_col3_east (144.342, 80.73)
   drop/VSS: 2.9867 % (at most 3), 20.9 mV at macro_clock_buffer_col3_east (144.342, 81)
   figures: ... power_mw=144.36 period_ns=1 setup_slack_ns=0.077489 hold_slack_ns=0.003574 ...

So the 850 MHz grid is short at 1 GHz, at its known worst point, the macro
clock branch's buffer in the strip east of column 3. Timing, power (144.4 pJ
a cycle against the 152 pJ ceiling), the throughput goal and the die goals
passed.

Runs 34 to 36: the grid of the grade
------------------------------------

The grid's straps and vias became settings, laid by ``flow/pdn_grid.tcl``,
and the grade took its own (``flow/grade_fast.tcl``):

- M8 carries power only, so it takes 0.48 um straps every 1.12 um in place
  of 2.0 um every 6.0 um. Below 0.5 um of width the layer needs no more than
  0.08 um between VDD and VSS.
- Two more sets of M5 straps stand just outside the halo edges of the four
  macro columns, where the rows end and the macro clock branch's buffers sit.
- The macro grids take no halo. With 2.0 um, each lost its M5 straps next to
  the macro that it abuts, which left 2.4 to 2.8 um of that macro's M4
  stripes fed from one end or not at all.
- M9, and so the supply pins, stay as at 850 MHz.

Run 35 compared grid candidates. Each was judged twice before placement:
by the ``pdn`` stage's analysis on the floorplan (macros at 7.86 mW, their
Liberty power at 1 GHz plus 2.35 mW, and the cells at what the 152 mW
ceiling leaves), and by ``make grid_on_layout``, which lays the candidate
on the 850 MHz routed layout and loads it with that layout's sign-off
instance powers scaled to 1 GHz (macros as above), at the clock's power and
at the ceiling, at the worst bump offset that it finds on that layout and at
sign-off's offsets. The figures are the worst offset of each rail. The rows
of the 850 MHz grid at its own load and of the grade's grid are the
committed scripts' figures (``make grid_on_layout`` and ``make
grid_on_layout GRADE=fast``, run 36); the others are run 35's candidates.

.. list-table:: Static drop at the worst bump offset
   :header-rows: 1

   * - grid, load
     - floorplan analysis VDD, VSS
     - on the 850 MHz layout VDD, VSS
     - sign-off VDD, VSS
   * - 850 MHz grid, 850 MHz load
     - 2.81%, 2.44%
     - 2.79%, 2.56%
     - 2.79%, 2.64% (run 30)
   * - 850 MHz grid, 1 GHz
     - 3.39%, 2.93%
     - 3.16%, 2.99%
     - 3.14%, 2.99% (run 33)
   * - 850 MHz grid, 152 mW ceiling
     - as above (the stage's cells are at the ceiling)
     - 4.06%, 3.94%
     - not run
   * - M5 straps beside the macro columns
     - 3.39%, 2.93%
     - 3.26%, 2.80%
     - not run
   * - those and M8 0.48 um every 1.04 um
     - 3.17%, 2.80%
     - 3.06%, 2.69%
     - not run
   * - macro grids without halo only
     - 2.43%, 2.23%
     - 3.14%, 2.94%
     - not run
   * - no halo and the M5 straps
     - 2.39%, 2.20%
     - 2.09%, 1.93%
     - not run
   * - grade's grid (no halo, M5 straps, M8 every 1.12 um), 1 GHz
     - 2.24%, 2.11%
     - 1.94%, 1.80%
     - 1.94%, 1.72% (run 37)
   * - grade's grid, 152 mW ceiling
     - as above
     - 2.17%, 2.01%
     - not run

The drop maps decided the candidates. On the 850 MHz grid, the macros' own
M4 stripes carried 0.87 of the 3.39 points and M8 0.72. With the 2.0 um
halo each macro's grid had lost the M5 straps next to the macro it abuts,
so 2.4 to 2.8 um of its M4 stripes were fed from one end or not at all;
without the halo M4 carries 0.02 points. On the layout, the hot spots were
the macro clock buffers at the row ends beside the halos, up to 5 um from
the nearest M5 strap, which the new M5 straps serve. The halo change alone
left the clock buffers hot on the layout (3.14%), and the M5 straps alone
left the macros' M4 (3.26%): only both together pass, which is why both
analyses are run. Narrowing M9 to close its pitch gave nothing, so M9 is
kept. The kit's KLayout deck on the special wiring of M5 to M9 found only
M8.S.6 and M8.S.8 markers beyond the 850 MHz grid's, which sign-off's DRC
check allows as a stock block's. The layout figures count the cells at the
ceiling by scaling every cell, the clock tree included, so that they draw
what 16 macros at 7.86 mW leave of 152 mW.

The 850 MHz levels' grid is unchanged. Runs 34 and 36 rebuilt both
850 MHz revisions from the sources after the changes to the shared scripts
(the speed grade in the constraints and the flow settings, then the grid as
settings), and both final DEFs stayed byte for byte run 23's:

.. code-block:: text

   68896ed13f47a228be659c986ea29be7  build/pnr/final.def
   1527969ac93804f6cfa8359600a544ce  build/eco/pnr/final.def

Run 36 is the grade's layout on its own grid, with run 32's settings. At
global route it had no overflow, setup +62.1 ps and hold +10.0 and +5.3 ps;
routed and extracted, setup +69.8 ps and hold +11.0 and +5.5 ps, with no
router violation. ``make figures``: 36,319 cells, 53.8% utilisation, 2.8%
SLVT (1,031 cells), ``clk`` skew 16.6 ps and insertion 247.2 ps at SS.

Run 37: sign-off with the record
--------------------------------

``signoff run signoff/tarweed_rf_fast.toml --record`` on run 36's layout:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... power_mw=144.07 period_ns=1 setup_slack_ns=0.071009 hold_slack_ns=0.002707 ...
            vector_ops_per_ns=1 energy_per_cycle_pj=144.07 die_aspect_ratio=1.1869
   SIGNOFF PASS tarweed_rf_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst paths at SS are the scalar base capture (``wb_scalar_wave[0]`` to
``u_scalar_writeback.write_base[5]``, +71.0 ps) and, in shift mode,
``scan_en`` into the ring node (+135.5 ps under the 1,000 ps bound). Hold is
+11.1 ps at SS and +2.7 ps at FF, the latter on a macro write-data pin in
column 3 (``u_col3.u_write.stage2_data[32]`` to bank 3's ``wdata_in[32]``),
which the flow's own timer put at the 5 ps margin. Drop is VDD 1.94% at the
east macro clock buffer and VSS 1.72%.

Run 38: hand-off views
----------------------

``make handoff GRADE=fast`` built and checked the grade's views. The model
check compared 90 of 120 group checks within 2.71 ps (18 listed, as for the
850 MHz revisions). The pin check held the abstract's 1,320 pins against the
grade's final DEF, and then against the 850 MHz base revision's final DEF,
with all 25 VDD and 26 VSS shapes of its supply pins, and failed on the LEF
with ``issue_data[0]`` moved one track against both.

What was not checked
--------------------

- The four-state run uses a zero-delay netlist simulation with the 850 MHz
  clock period in its bench; its result does not depend on the period.
- Hold at FF (+2.7 ps) is under the flow's 5 ps margin in sign-off's timer.
  It is a pass, and it was not repaired further.
