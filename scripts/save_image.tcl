# Pictures of a layout from its DEF (placed, or IMAGE_DEF), for the run record

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set layout [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "placed"}]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $pnr_dir/$layout.def

# Cells alone; the supply straps would hide them
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$hidden $pnr_dir/$layout.png

# The grid and the pins over the cells
set shown {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend shown -display_option [list Layers/$layer true]
}
save_image -resolution 0.1 {*}$shown $pnr_dir/${layout}_grid.png
