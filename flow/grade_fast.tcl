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
# M8 carries power only, so its straps are narrow and close. Two more sets of M5 straps run down the
# channels beside the macro columns, where the macro clock branch's buffers sit, and the core straps
# reach the macros' edges. M9 and so the supply pins stay as at 850 MHz.
set core_straps {
  {M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
  {M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513}
  {M7 -width 0.544 -pitch 2.7 -offset 1.0}
  {M8 -width 0.48 -spacing 0.08 -pitch 1.12 -offset 0.3}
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
