source [file join [file dirname [info script]] common.tcl]

# Setup on the routed layout, judged at the slow corner alone. The repair before it loads both corners,
# where each port budget's reference register is chosen for the two together, so that port paths read
# several picoseconds off from sign-off, which times one corner at a time. Cells are only resized here,
# so that the hold repair of both corners keeps its buffers.
set ::clock_tree_built 1
load_stage eco
time_shift_paths
read_extracted $pnr_dir/eco.spef

proc setup_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

lassign [split $signal_layers -] bottom_layer top_layer
file delete {*}[glob -nocomplain $pnr_dir/eco_setup_round*.figures]
report_stage eco_setup_before
report_figures eco_setup_before
set given [setup_wns]
for {set round 1} {$round <= $eco_rounds && [setup_wns] < $eco_setup_target} {incr round} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_remap -skip_cell_moves -skip_placing_again
  detailed_placement
  global_route -end_incremental
  filler_placement $filler_cells
  global_connect
  check_placement
  detailed_route -output_drc $pnr_dir/eco_setup_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
  extract_for_timing $pnr_dir/eco_setup.spef
  read_extracted $pnr_dir/eco_setup.spef
  report_figures eco_setup_round$round
}

# A resize moves clock arrivals a little, and with them the budgets' reference registers, so a round can
# leave the worst port path later than it found it. The stage then passes on the layout it was given.
if {[setup_wns] < $given} {
  puts "eco_setup: the rounds left setup at [setup_wns] ps against $given ps given; the given layout goes on"
  foreach suffix {odb def} {
    file copy -force $pnr_dir/eco.$suffix $pnr_dir/eco_setup.$suffix
  }
  foreach suffix {rpt figures} {
    file copy -force $pnr_dir/eco_setup_before.$suffix $pnr_dir/eco_setup.$suffix
  }
} else {
  save_stage eco_setup
  report_stage eco_setup
  report_figures eco_setup
}
