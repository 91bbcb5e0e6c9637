# Tarweed-RF 1 GHz speed grade: settings over config.tcl

set constraints_dir constraints/fast
set flow_sdc $constraints_dir/flow.sdc

# Power grid
# Drop analysis load at 1 GHz: each macro at its Liberty power (two clock pins at 1.345 pJ an edge,
# 5.38 mW, and 0.129 mW of leakage) plus 2.35 mW, and the cells at what the 152 mW ceiling leaves
set grade_clock_mhz 1000.0
set power_ceiling_mw 152.0
set macro_power_mw 7.86
set cell_power_mw [expr {$power_ceiling_mw - 16 * $macro_power_mw}]
# M5 to M9 keep the 850 MHz straps. M8 had 0.48 um straps every 1.12 um up to release 1.5, but
# the deck asks 1.0 um between two M8 edges when either is 1.0 um long or more (M8.S.8), which holds
# for the long edges of any strap, so every width needs 1.0 um gaps and the widest strap (2.0 um at
# 6.0 um) gives the most metal.
# Two more sets of M5 straps stand just outside the halo edges of the four macro columns, where the
# rows end and the macro clock branch's buffers sit, at the columns' pitch (36.666 um) rounded to
# whole M5 tracks.
# The macro grids take no halo. With 2.0 um, each lost its M5 straps next to the macro it abuts, which
# left 2.4 to 2.8 um of that macro's M4 stripes fed from one end or not at all. A halo of 0 takes the
# instance's own, and the floorplan sets none.
set core_straps {
  {M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
  {M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513}
  {M7 -width 0.544 -pitch 2.7 -offset 1.0}
  {M8 -width 2.0 -pitch 6.0 -offset 2.0}
  {M9 -width 2.0 -pitch 6.0 -offset 2.0}
  {M5 -width 0.12 -spacing 0.072 -pitch 36.672 -offset 11.532 -number_of_straps 4}
  {M5 -width 0.12 -spacing 0.072 -pitch 36.672 -offset 33.18 -number_of_straps 4}
}
set macro_grid_halo 0.0

# Repair
# The grade's setup target is 60 ps at the slow corner. The placement's margin adds the 30 ps that the
# paths lost to the tree's skew and derate in the first run at 1 GHz. Hold repair keeps the target
# and the 40 ps that routing may take back.
set setup_margin_placed 90
set setup_margin 60
set hold_setup_keep 100
