# Tarweed-RF 1 GHz speed grade: settings over config.tcl

set constraints_dir constraints/fast
set flow_sdc $constraints_dir/flow.sdc

# Repair
# The grade's setup target is 60 ps at the slow corner. The placement's margin adds the 30 ps that the
# paths lost to the tree's skew and derate in the first run at 1 GHz. Hold repair keeps the target
# and the 40 ps that routing may take back.
set setup_margin_placed 90
set setup_margin 60
set hold_setup_keep 100
