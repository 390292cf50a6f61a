source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage route $timing_corners
time_shift_paths
set block [ord::get_db_block]

# Parasitics come from the sign-off extraction where its folder is given, a file a corner, else from
# the router's own extraction.
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  foreach name $timing_corners {
    read_spef -corner $name $::env(ECO_PARASITICS)/[dict get $eco_spef_names $name]
  }
} else {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
}
report_figures eco_before

# repairs on the routed layout, hold buffers kept
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
repair_hold_at_pins $hold_buffer $eco_hold_margin $hold_buffer_delay 1 {}
repair_timing -setup -setup_margin 0 -skip_buffer_removal
detailed_placement
global_route -end_incremental

# Only fillers go back: a decap in a freed gap could meet the wires that run over it.
filler_placement $filler_cells
global_connect
check_placement

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $pnr_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_time_limit $route_time_limit
save_stage eco

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_stage eco
report_figures eco
