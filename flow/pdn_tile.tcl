source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_pin_layer

# rails under the rows
foreach layer $rail_layers {
  add_pdn_stripe -layer $layer -width 0.018 -followpins
}
add_pdn_connect -layers [list [lindex $rail_layers 0] [lindex $rail_layers 1]]

# straps, the upper ones pins for the top
add_pdn_stripe -layer M5 -width [dict get $strap_m5 width] -pitch [dict get $strap_m5 pitch] \
  -offset [dict get $strap_m5 offset]
add_pdn_stripe -layer M6 -width [dict get $strap_m6 width] -pitch [dict get $strap_m6 pitch] \
  -offset [dict get $strap_m6 offset] -extend_to_boundary
add_pdn_connect -layers [list [lindex $rail_layers end] M5]
add_pdn_connect -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
