# Layout hooks: the steps for which the flow needs laypnr's own commands or options. flow/setup.tcl
# sources this file through LAYOUT_HOOKS, which tools.mk sets.

# Estimates from the kit's layer values and then its extraction rules (set_extraction_rules_file),
# so that they foretell the extraction that sign-off reads
proc use_extraction_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
}

# Hold repair of the ends that miss the margin alone, with nothing kept in hand at the others, and
# no setup slack given below setup_keep
proc repair_hold_missed {margin {setup_keep 0}} {
  repair_timing -hold -hold_margin $margin -setup_margin $setup_keep -hold_missed_only
}

# ECO repairs that leave the base's cells where they stand and at their sizes: setup by steps that
# change a few cells at a time, hold on the ends that miss
proc repair_setup_in_place {} {
  repair_timing -setup -few_cells -skip_cell_moves -skip_placing_again -skip_size_down -skip_vt_swap
}
proc repair_hold_in_place {margin {setup_keep 0}} {
  repair_timing -hold -hold_margin $margin -setup_margin $setup_keep -hold_missed_only -skip_cell_moves -skip_placing_again \
    -skip_size_down
}
