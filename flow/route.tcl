source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage cts $timing_corners
time_shift_paths
set block [ord::get_db_block]

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $pnr_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_figures global_route_first

# repair on the routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_hold_at_pins $hold_buffer $route_hold_margin $hold_buffer_delay 1 {}
repair_timing -hold -hold_margin $route_hold_margin
repair_timing -setup -setup_margin 0 -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/route_congestion.rpt
estimate_parasitics -global_routing

# The kit has no antenna rules, so this finds nothing on the tile. A level whose rules find some
# names its diode in the settings.
set antennas [check_antennas -report_file $pnr_dir/route_antenna.rpt]
if {$antennas > 0} {
  if {$antenna_diode eq ""} { error "$antennas antenna violations and no diode to repair them" }
  repair_antennas $antenna_diode
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Decaps and fillers are placed ahead of detailed routing, since the decaps' M1 shapes would break
# spacing to the wires if they came later.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

save_stage global_route
report_stage global_route
report_figures global_route

# detailed routing only on timing that is nearly met
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_wns < $route_setup_floor || $hold_wns < $route_hold_floor} {
  error [format "global route leaves setup %.1f ps and hold %.1f ps, below %s and %s" \
    $setup_wns $hold_wns $route_setup_floor $route_hold_floor]
}

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $pnr_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer
save_stage route

extract_for_timing $pnr_dir/route.spef
report_stage route
report_figures route
