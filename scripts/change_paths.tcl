# The packed-write change's paths on a final layout, in the sign-off timer with sign-off's extracted
# parasitics at one corner: hold and setup of the write stage's input paths (wb_* into the write
# stage and the reserved flops) and of the half-lane mask registers. It changes nothing.
#
# Input: PATHS_DEF (final DEF), PATHS_SPEF (sign-off's parasitics at the corner), PATHS_CORNER (slow or
# fast), PATHS_LABEL.

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow config.tcl]
set corner $::env(PATHS_CORNER)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $::env(PATHS_DEF)
set spef $::env(PATHS_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args]
  if {![llength $paths]} { return [list none ""] }
  set path [lindex $paths 0]
  list [format %.1f [get_property $path slack]] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

set inputs [get_ports {wb_*}]
set write_stage [concat [get_pins -quiet {u_write.*/D}] [get_pins -quiet {spare_wb_half_*/D}]]
set masks [get_pins {u_col*.u_write.stage2_halves*/D}]
set reserved [get_pins -quiet {spare_wb_half_*/D}]
if {![llength $write_stage] || ![llength $masks]} { error "the write stage's registers are not found" }

set label $::env(PATHS_LABEL)
foreach {name from to} [list "write stage inputs" $inputs $write_stage "wb_half" [get_ports -quiet {wb_half*}] $reserved \
    "mask registers" {} $masks] {
  foreach kind {min max} {
    if {$name eq "wb_half" && ![llength $reserved]} continue
    set options [list -to $to]
    if {[llength $from]} { lappend options -from $from }
    lassign [worst $kind {*}$options] slack path
    puts [format "paths %s %s %s %s: %s ps, %s" $label $corner $name [expr {$kind eq "min" ? "hold" : "setup"}] $slack $path]
  }
}
