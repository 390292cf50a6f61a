source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $::env(ROUTED_STAGE) $timing_corners
set block [ord::get_db_block]

# gaps that an ECO left, then supplies
filler_placement $filler_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# router's own check of the filled layout
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -check_only -output_drc $pnr_dir/final_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer
check_wiring

# database and DEF ahead of extraction, which drops the router's patches
save_stage final
set physical {}
foreach master [concat $filler_cells $decap_cells [list $tap_master]] {
  lappend physical [get_lib_cells $master]
}
write_verilog -remove_cells $physical $pnr_dir/final.v

# The kit has one set of extraction rules, so every corner gets the same parasitics.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
foreach name {slow typical fast} {
  write_spef $pnr_dir/final_$name.spef
}
read_spef $pnr_dir/final_slow.spef
report_stage final
report_figures final
