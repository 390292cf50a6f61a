set design $::env(DESIGN)
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# as flow/common.tcl reads them, one corner
foreach flavor {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_2*.lib*]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
}
if {$design eq "sju_cluster"} {
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $::env(TILE_VIEWS)/sju_tile_$corner.lib
}

read_verilog $::env(NETLIST)
link_design $design

# the budgets are measured on the routed clock tree, so the parasitics come before the constraints
read_spef $::env(SPEF)
set ::clock_tree_built 1

# the warnings between these two marks are those of the constraints
puts "handoff_sdc: read_sdc begin"
read_sdc $::env(SDC)
puts "handoff_sdc: read_sdc end"

set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "handoff_sdc: $design [file tail $::env(SDC)] $corner setup $worst_setup hold $worst_hold"

if {[info exists ::env(SDC_OUT)]} {
  file mkdir [file dirname $::env(SDC_OUT)]
  write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
}
if {[info exists ::env(FIGURES)]} {
  set file [open $::env(FIGURES) w]
  puts $file "sdc [file normalize $::env(SDC)]"
  puts $file "corner $corner"
  puts $file "setup_wns $worst_setup"
  puts $file "hold_wns $worst_hold"
  close $file
}
