source [file join [file dirname [info script]] common.tcl]

load_stage scan
if {$design eq "sju_cluster"} {
  source $flow_dir/regions_cluster.tcl
}

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# long wires on the placed paths get repeaters and sizes here, so that placement is judged on them
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
save_stage place
report_stage place

# first global route: congestion at the bands and channels, and slack on routed estimates
if {$route_after_place} {
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route -allow_congestion -verbose -congestion_report_file $pnr_dir/place_congestion.rpt
  write_global_route_segments $pnr_dir/place_route.segments
  estimate_parasitics -global_routing
  report_stage place_route
}
