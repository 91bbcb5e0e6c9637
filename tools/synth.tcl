# Synthesis of tarweed_rf at the slow corner; tools.mk passes the top, sources, SDC and folder

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# Libraries: LVT first (it sets ps and fF), SLVT for paths that need it, the macro last
foreach flavour {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef [list $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef]

# Cells kept out
# DFFHQx4 has no scan twin, so registers map to DFFHQN, which SDFH replaces after the floorplan.
# Scan flops come from that swap and clock gates only from the RTL, which instantiates them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*}

# Registers as written: the rtl and equivalence checks pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set source_list [open $::env(SYNTH_SOURCES)]
read_rtl -top $top [split [string trim [read $source_list]]]
close $source_list
# A speed grade's mode file sources the mode file one folder up
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $::env(SYNTH_SDC)

file mkdir $out/stages
synthesize -stages $out/stages
write_hints $out/stages
write_netlist $out/synth.v
report_results
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns
report_tns
