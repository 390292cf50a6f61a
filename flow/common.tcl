set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set pnr_dir $::env(PNR_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
source $flow_dir/settings/$design.tcl
file mkdir $pnr_dir


proc read_libraries {} {
  global platform_dir vt_flavors macro_views corner_tag
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach flavor $vt_flavors {
    set lib_dir $platform_dir/lib/NLDM
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner_tag}_nldm_2*.lib*]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner_tag}_nldm_220123.lib
  }
  foreach {lef liberty} $macro_views {
    read_lef $lef
    read_liberty $liberty
  }
}

proc read_constraints {} {
  global platform_dir ocv_derate dont_use upper_layer_rc
  read_sdc $::env(SDC)
  set_timing_derate -late [expr {1.0 + $ocv_derate}]
  set_timing_derate -early [expr {1.0 - $ocv_derate}]
  set_dont_use $dont_use
  source $platform_dir/setRC.tcl

  # the platform gives M8 and M9 no resistance, which stops any drop analysis of the grid there
  foreach {layer resistance capacitance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

proc load_stage {stage} {
  global pnr_dir
  read_libraries
  read_db $pnr_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  global pnr_dir
  write_db $pnr_dir/$stage.odb
  write_def $pnr_dir/$stage.def
}

proc report_stage {stage} {
  global pnr_dir functional_clocks
  set report $pnr_dir/$stage.rpt
  report_design_area > $report
  report_worst_slack -max >> $report
  report_tns >> $report

  # paths launched and captured by the functional clocks alone
  set functional [get_clocks $functional_clocks]
  set file [open $report a]
  puts $file "\nworst functional"
  close $file
  report_checks -path_delay max -from $functional -to $functional -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $report

  # worst paths by kind, since port budgets and register paths are mended apart
  foreach {kind from to} [list \
    registers [all_registers] [all_registers] \
    inputs [all_inputs] [all_registers] \
    outputs [all_registers] [all_outputs]] {
    set file [open $report a]
    puts $file "\nworst $kind"
    close $file
    report_checks -path_delay max -from $from -to $to -format end >> $report
  }
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
}
