# Tarweed-RF layout settings

set design tarweed_rf
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/syn/synth.v"}]
set constraints_dir constraints
set flow_sdc $constraints_dir/flow.sdc

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]
# The macro has a typical view only, which serves both corners.
foreach {corner tag} {slow SS fast FF} {
  set libs {}
  foreach flavour {LVT SLVT} {
    lappend libs \
      $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  lappend libs $platform_dir/lib/NLDM/fakeregfile_128x64.lib
  set ${corner}_libs $libs
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDFL* ICG*}

# Floorplan
set site asap7sc7p5t
set utilization 0.48
set max_aspect_ratio 1.25
set core_margin 1.08
# Core outline frozen at RTL freeze (width, height in um). It was derived from the first synthesis
# at 48% utilisation; the floorplan now keeps it and only reports the utilisation.
set frozen_core {154.872 130.140}
# Utilisation window of the placed and final layouts, held by the floorplan check: scan, spares, the
# tree and repair add about 6 points to the outline's
set placed_utilization {0.45 0.56}
set macro_master fakeregfile_128x64
# Macros sit on a 2.16 um grid, a whole number of rows (0.27) and of M4 tracks (0.048), so their pins
# land on tracks.
set macro_grid 2.16
set macro_halo 2.0
set channel_shares {14 20 20 20 14}
set south_share 0.5
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_reach 30.0
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_via_keepout 0.2

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# The tree builder's skew target, met on its own wire estimates. Routing and the hand-built macro
# clock branches spread the registers further; the routed skew at sign-off is in each run's record.
set clock_skew_limit 15
set macro_delay_buffer BUFx4_ASAP7_75t_L
set macro_clock_lead 60

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Power grid
set supply_volts 0.7
set grid_pin_layer M9
set rail_layers {M1 M2}
set rail_width 0.018
# Core straps in the order they are laid, each a layer and its add_pdn_stripe options. At the worst
# bump offset the east macro column is 46 um from its nearest bump column, so the current runs east
# on M6 and M8 and climbs from the macros through M6 and M7. M6 and M7 straps have the widest width
# in their width table, and M8/M9 straps the widest the layers allow, with the 1.0 um spacing that
# this width needs between VDD and VSS.
set core_straps {
  {M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
  {M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513}
  {M7 -width 0.544 -pitch 2.7 -offset 1.0}
  {M8 -width 2.0 -pitch 6.0 -offset 2.0}
  {M9 -width 2.0 -pitch 6.0 -offset 2.0}
}
# Vias, each a pair of layers and its add_pdn_connect options. The default V6 and V8 arrays break the
# deck's cut rules, so both get a wider cut pitch.
set core_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 -cut_pitch 0.078}
  {M7 M8}
  {M8 M9 -cut_pitch 0.114}
}
# M5 straps over each macro's M4 supply stripes, trimmed within macro_grid_halo of another macro
set macro_grid_halo $macro_halo
set macro_straps {
  {M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6}
}
set macro_connects {
  {M4 M5}
  {M5 M6}
}

# Drop analysis load: each macro at its Liberty internal power at 850 MHz (4.7 mW) plus the
# specification's 2.0 mW, and the standard cells at their sign-off total
set macro_power_mw 6.7
set cell_power_mw 17.0
set drop_limit_pct 3.0
set bump_pitch 50.0
set bump_pad 16.0
# Layout-based check (scripts/grid_on_layout.tcl): sign-off's instance powers, reported at 850 MHz,
# scaled to the grade's clock. The base grade has no ceiling of its own.
set signoff_power_mhz 850.0
set grade_clock_mhz 850.0
set power_ceiling_mw {}

# Placement
set place_density 0.60
set slvt_share_limit 0.28

# Spares
# Clusters of a generic mix on a grid over the standard-cell area, every input on a tie cell of the
# cluster and every output open. The east clusters beside the wb_* pins carry more delay cells, since
# a new input register there needs hold delay, and the cluster nearest each column's mask
# registers carries the qualifiers that a change of the write mask needs, eight OA21 and four inverters.
set spare_prefix spare_
set spare_tie TIELOx1_ASAP7_75t_L
set spare_masters {
  flop SDFHx1_ASAP7_75t_L inv INVx2_ASAP7_75t_L nand NAND2x2_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L
  oa21 OA21x2_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L buf BUFx6f_ASAP7_75t_L
  delay HB4xp67_ASAP7_75t_L
}
set spare_mix {flop inv nand nor oa21 aoi21 oai21 buf delay delay}
set spare_east_extra {delay delay}
set spare_mask_extra {oa21 oa21 oa21 oa21 oa21 oa21 oa21 inv inv inv}
set spare_mask_clusters 1
set spare_band_pitch {22.0 16.0}
set spare_channel_pitch 17.0
set spare_pin_keepout 4.0
set spare_cluster_width 2.7
set spare_tie_fanout 24
set spare_share_limit 2.0

# Repair
set max_fanout 24
# Hold repair's margin in the layout tool's own timer, which reads up to 3 ps more than sign-off's
set hold_margin 8
# Setup repair works to these margins, on the placement with ideal clocks and from the tree on; at
# 850 MHz every path has slack to spare, so the repair only mends misses
set setup_margin_placed 0
set setup_margin 0
# More options of the setup repair on the finished tree
set tree_repair_options {}
# Hold repair may use the kit's delay cells, which the pattern *xp* above bars. At global and
# detailed routing it leaves every path at least 160 ps of setup slack in the layout tool's timer:
# this grade has no setup target (setup_margin 0), so this is the setup slack that hold repair keeps
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_setup_keep 160

# Threads
set threads [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# Speed grade
# The 1 GHz grade (FLOW_GRADE=fast) takes these settings and then its own from grade_fast.tcl.
set flow_grade [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : "base"}]
if {$flow_grade ne "base"} {
  source [file join [file dirname [info script]] grade_$flow_grade.tcl]
}
