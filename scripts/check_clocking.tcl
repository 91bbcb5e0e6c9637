# One session of the clock coverage check: a layout's DEF with the kit's Liberty at one corner, one
# mode's constraints, and the clock pins and endpoints that the timer leaves out

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow config.tcl]
source [file join $script_dir clock_reach.tcl]
set typical_libs [string map {_SS_ _TT_} $slow_libs]

set corner $::env(CLOCKING_CORNER)
if {$corner ni {slow typical fast}} { error "unknown corner $corner" }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $::env(CLOCKING_DEF)

# After the tree the constraints propagate the clocks, as at sign-off; before it they stay ideal
set ::clock_tree_built $::env(CLOCKING_TREE_BUILT)
read_sdc $::env(CLOCKING_SDC)
set misses [report_clock_reach $::env(CLOCKING_LABEL)]
if {$::env(CLOCKING_REQUIRED) ne ""} {
  incr misses [report_required $::env(CLOCKING_LABEL) $::env(CLOCKING_REQUIRED) $::env(CLOCKING_REFERENCE)]
}
puts "clocking result: [expr {$misses ? "FAIL, $misses misses" : "pass"}]"
