source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $::env(ROUTED_STAGE) $timing_corners
set block [ord::get_db_block]

# The top's supplies enter at the bumps over M9, which are feed points of the drop analysis and not
# pins, so the grid is checked for connection alone.
filler_placement $filler_cells
global_connect
check_placement
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

drt::check_drc -output_file $pnr_dir/final_drc.rpt

# database and DEF ahead of extraction, which drops the router's patches
save_stage final
# The kit has one set of extraction rules, so every corner gets the same parasitics.
extract_for_timing $pnr_dir/final_slow.spef
foreach name {typical fast} {
  file copy -force $pnr_dir/final_slow.spef $pnr_dir/final_$name.spef
}
report_stage final
report_figures final

# Netlist without the physical-only cells, written last since it deletes them from the block. The kit's
# fillers and taps have no timing view, so write_verilog -remove_cells cannot find them.
set physical [concat $filler_cells $decap_cells [list $tap_master]]
foreach inst [$block getInsts] {
  if {[lsearch -exact $physical [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $pnr_dir/final.v
