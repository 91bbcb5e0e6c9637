# Shared by the hand-off constraints and the model check: views at one corner, port groups, slacks

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow config.tcl]
set typical_libs [string map {_SS_ _TT_} $slow_libs]

# The hand-off's corners; the typical cells go with the macro's typical view, as at sign-off
proc corner_libs {corner} {
  if {$corner ni {slow typical fast}} { error "unknown corner $corner" }
  return [set ::${corner}_libs]
}

# The block as it was laid out: cells by their LEF and Liberty, the hand-off netlist and parasitics
proc read_block {views corner} {
  global tech_lef cell_lefs design
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lib [corner_libs $corner] { read_liberty $lib }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/$design.spef
}

# Port groups of the model check, by interface
set port_groups {
  issue        {issue_valid issue_data[*]}
  ready        {issue_ready}
  operand      {operand_valid operand_data[*]}
  writeback    {wb_valid wb_wave[*] wb_reg[*] wb_mask[*] wb_data[*] wb_half[*]}
  scalar       {wb_scalar_valid wb_scalar_wave[*] wb_scalar_reg[*] wb_scalar_data[*]}
  ring         {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
  scan         {scan_in[*] scan_out[*]}
  scan_enable  {scan_en}
  reset        {rst_n ring_rst_n}
}

# Each reset port and the synchroniser whose clear pins it alone may reach
set reset_synchronisers {rst_n u_core_reset_sync ring_rst_n u_ring_reset_sync}

# Pins that a port's net reaches through buffers, as instance/pin with the cell's pin name
proc port_sinks {port} {
  set nets [get_nets $port]
  set sinks {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[lsearch -exact $seen [get_full_name $net]] >= 0} continue
    lappend seen [get_full_name $net]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set inst [get_cells -of_objects $pin]
      if {[string match {BUF*} [get_property $inst ref_name]]} {
        foreach out [get_pins -of_objects $inst -filter "direction == output"] { lappend nets [get_nets -of_objects $out] }
      } else {
        lappend sinks [list [get_full_name $inst] [get_property $pin lib_pin_name]]
      }
    }
  }
  return $sinks
}

# Worst slack in ps of the paths from a group's inputs and to its outputs, or "none"
proc group_slack {patterns side} {
  set ports [get_ports -quiet $patterns]
  set worst none
  foreach direction {input output} {
    set members {}
    foreach port $ports {
      if {[get_property $port direction] eq $direction} { lappend members $port }
    }
    if {![llength $members]} continue
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach path [find_timing_paths $key $members -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# One line a group: group NAME setup SLACK hold SLACK
proc report_group_slacks {label} {
  global port_groups
  dict for {group patterns} $port_groups {
    set setup [group_slack $patterns max]
    set hold [group_slack $patterns min]
    puts [format "slack %s %s setup %s hold %s" $label $group \
      [expr {$setup eq "none" ? "none" : [format %.2f $setup]}] [expr {$hold eq "none" ? "none" : [format %.2f $hold]}]]
  }
}
