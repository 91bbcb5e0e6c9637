# Supply grid from the power grid settings: rails, core straps, straps over the macros

source $platform_dir/setRC.tcl
# The kit's RC table leaves M8 and M9 without resistance, which stops the drop analysis. Sign-off
# takes 0.4 ohm a square on both, which is 1.0e-2 at their 40 nm width.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1e-10

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach strap $core_straps {
  add_pdn_stripe -grid core -layer {*}$strap
}
foreach connect $core_connects {
  add_pdn_connect -grid core -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

# Macro grid
define_pdn_grid -name banks -macro -cells $macro_master -voltage_domains CORE -halo $macro_grid_halo
foreach strap $macro_straps {
  add_pdn_stripe -grid banks -layer {*}$strap
}
foreach connect $macro_connects {
  add_pdn_connect -grid banks -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}
