# Congestion map of the global-route stage from its DEF, as a table of bins for the run record.
# The placement is routed again globally here with the flow's layers, so the map shows that
# route's usage. The heat map is filled only in a session with the GUI (offscreen is enough).

source [file join [file dirname [info script]] .. flow config.tcl]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $pnr_dir/global_route.def
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $pnr_dir/reports/congestion_map.csv
