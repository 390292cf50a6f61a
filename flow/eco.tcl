source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage route $timing_corners
time_shift_paths
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# The targets keep a few picoseconds beyond zero, since the sign-off extraction reads the wires a
# little differently.
proc routed_timing_met {} {
  global eco_setup_target eco_hold_target
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [expr {$setup_wns >= $eco_setup_target && $hold_wns >= $eco_hold_target && $limits == 0}]
}

# Each round repairs on the extracted wires, routes the touched nets again and extracts anew. A
# layout that meets its targets goes on unchanged.
file delete {*}[glob -nocomplain $pnr_dir/eco_round*.figures]
extract_for_timing $pnr_dir/eco.spef
report_figures eco_before
for {set round 1} {$round <= $eco_rounds && ![routed_timing_met]} {incr round} {
  remove_fillers
  global_route -start_incremental
  repair_design
  # hold buffers that late paths cannot afford may go here, and hold repair puts back what it needs
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold_at_pins $hold_buffer $eco_hold_margin $hold_buffer_delay 1 {}
  repair_timing -hold -hold_margin $eco_hold_margin
  repair_timing -setup -setup_margin $eco_setup_target -skip_buffer_removal
  detailed_placement
  global_route -end_incremental

  # Only fillers go back: a decap in a freed gap could meet the wires that run over it.
  filler_placement $filler_cells
  global_connect
  check_placement
  detailed_route -output_drc $pnr_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
  extract_for_timing $pnr_dir/eco.spef
  report_figures eco_round$round
}

save_stage eco
report_stage eco
report_figures eco
