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
drt::check_drc -output_file $pnr_dir/final_drc.rpt

# database and DEF ahead of extraction, which drops the router's patches
save_stage final
# The kit has one set of extraction rules, so every corner gets the same parasitics.
extract_for_timing $pnr_dir/final_slow.spef
foreach name {typical fast} {
  file copy -force $pnr_dir/final_slow.spef $pnr_dir/final_$name.spef
}

# hold buffers of every stage, known by the names that repair gives them
set dbu [$block getDbUnitsPerMicron]
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] && [string match BUF* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
report_stage final
report_figures final [list hold_buffers $hold_count hold_buffer_share [expr {$hold_area / $cell_area}]]

# Netlist without the physical-only cells, written last since it deletes them from the block. The kit's
# fillers and taps have no timing view, so write_verilog -remove_cells cannot find them.
set physical [concat $filler_cells $decap_cells [list $tap_master]]
foreach inst [$block getInsts] {
  if {[lsearch -exact $physical [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $pnr_dir/final.v
