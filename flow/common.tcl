set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set pnr_dir $::env(PNR_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
source $flow_dir/settings/$design.tcl
file mkdir $pnr_dir


proc read_libraries {{corners {}}} {
  global platform_dir vt_flavors macro_views corner
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach {lef liberty} $macro_views {
    read_lef $lef
  }

  # one corner unless named, else each library once per corner
  if {[llength $corners] == 0} {
    read_corner_liberty $corner {}
    return
  }
  define_corners {*}$corners
  foreach name $corners {
    read_corner_liberty $name $name
  }
}

# A macro view named after the session's corner is swapped for its twin of the other corner, where
# that exists, since the settings name the views of the session's corner alone.
proc read_corner_liberty {name scene} {
  global platform_dir vt_flavors macro_views corner
  set tag [dict get {slow SS typical TT fast FF} $name]
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach flavor $vt_flavors {
    set lib_dir $platform_dir/lib/NLDM
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_2*.lib*]] 0]
    }
    read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
  }
  foreach {lef liberty} $macro_views {
    set twin [regsub "_${corner}\\.lib\$" $liberty "_${name}.lib"]
    read_liberty {*}$option [expr {[file exists $twin] ? $twin : $liberty}]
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

proc load_stage {stage {corners {}}} {
  global pnr_dir
  read_libraries $corners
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

  set file [open $report a]
  puts $file "\nworst hold"
  close $file
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
}

# parasitics of the routed wires, handed to the timer through a SPEF file
proc extract_for_timing {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# The constraints place each port budget at the mean clock arrival that they measure when read, so a
# session that judges a routed layout as sign-off does reads them after the extracted parasitics, and
# the SPEF once more after them, since their loads are timed wrongly until then. The shift paths are
# timed again if the session times them. With both corners loaded the budgets' reference registers are
# chosen for the two together, so only a session of one corner reads port paths as sign-off does.
proc read_extracted {spef} {
  global shift_paths_timed
  read_spef $spef
  read_constraints
  if {[info exists shift_paths_timed]} {
    time_shift_paths
  }
  read_spef $spef
}

# key figures of a stage, one a line, beside its report
proc report_figures {stage {extra {}}} {
  global pnr_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  set fast 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { continue }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast }
  }
  set figures [list \
    setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    cells $cells cell_area $area slvt_share [expr {double($fast) / $cells}] {*}$extra]
  set file [open $pnr_dir/$stage.figures w]
  dict for {key value} $figures {
    puts $file "$key $value"
    puts "$stage: $key $value"
  }
  close $file
}

# The flow times the functional constraints, which hold scan_en still. Freeing it times the shift paths
# of the chains through the muxes, so that they get their hold repair. scan_en itself changes only in a
# paused scan_clk, and its window in the shift constraints is given here as whole clk periods.
proc time_shift_paths {} {
  global scan_enable_port scan_enable_cycles shift_paths_timed
  set shift_paths_timed 1
  unset_case_analysis [get_ports $scan_enable_port]
  set_multicycle_path -setup -end $scan_enable_cycles -from [get_ports $scan_enable_port]
  set_multicycle_path -hold -end [expr {$scan_enable_cycles - 1}] -from [get_ports $scan_enable_port]
}

# Hold misses whose last gate also carries a late path are delayed at the first pin back from the
# register that has the setup slack to spare, since the repair buffers only the register's own net.
# The allowance is the buffer's own delay, which the pin's setup slack must cover beyond the margin.
proc repair_hold_at_pins {buffer margin allowance rounds {refresh {estimate_parasitics -placement}}} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1]
    if {[llength $ends] == 0} { break }
    set taken {}
    foreach end $ends {
      set pins [[$end path] pins]
      foreach pin $pins {
        set name [get_full_name $pin]
        if {[get_property $pin direction] ne "input" || [string first / $name] < 0} { continue }
        if {[dict exists $taken $name]} { break }
        if {[get_property $pin slack_max] > $margin + $allowance} {
          insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name hold_pin -net_name hold_pin
          dict set taken $name 1
          incr added
          break
        }
      }
    }
    if {[dict size $taken] == 0} { break }
    detailed_placement
    eval $refresh
  }
  puts "hold: $added buffers at pins"
  return $added
}
