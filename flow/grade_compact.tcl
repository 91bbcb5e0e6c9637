# Tarweed-RF compact derivative: the 850 MHz base revision in a smaller outline, settings over config.tcl

# Floorplan
# The outline keeps six bumps of each rail over the die at every offset: at least 150 um wide for three
# bump columns and 100 um tall for two rows, and the core and die both within the 1.25 aspect ratio.
# The macro band keeps its four columns and 67.2 um height, so the area comes out of the north and
# south bands (51.3 um together, against 62.9 um) and a little out of the channels.
set frozen_core {147.960 118.530}
# The west macros of columns 1 and 3 face the inner channels 1 and 3 with their pins, and routing
# failed only at those pins once the grid had its extra M5 straps (runs 53 and 54), so these two
# channels take two shares from the west outer channel, which carries only column 0's west pins.
set channel_shares {12 21 20 21 14}
set placed_utilization {0.52 0.64}

# Power grid
# The 850 MHz grid read VDD 3.61% and VSS 3.29% at sign-off on the smaller die, at the east macro clock
# buffer of column 3 (run 50), so the grid takes the 1 GHz grade's two measures. A pair of M5 straps
# stands 0.14 um outside a column's halo where no core M5 strap is within 2.7 um (half the core pitch),
# next to the macro clock buffers and the rows' ends. The macros' M5 straps reach their edges (no
# halo), at a 0.78 um offset so that the pairs clear both pin edges by about 0.78 um.
set column_edge_straps {M5 0.12 0.072 0.14 2.7}
set macro_grid_halo 0.0
set macro_straps {
  {M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.78}
}

# Repair
# On the finished tree the setup repair's sizing pass took 221 buffers out of the scan_en tree and
# left 61 loads on one net, over the fan-out limit of 24 (run 53), so it removes no buffers here.
set tree_repair_options {-skip_buffer_removal}
