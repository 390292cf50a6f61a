set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set out_file $::env(PHASE_OUT)

# one corner a session, since a generated clock's latency mixes the corners of a session
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach flavor {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner_tag}_nldm_2*.lib*]] 0]
  }
  read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_${corner_tag}_nldm_2*.lib*]] 0]
}
foreach {lef liberty} $::env(PHASE_MACROS) {
  read_lef $lef
  read_liberty [string map [list CORNER $corner] $liberty]
}
read_def $::env(PHASE_DEF)

# after the tree the constraints give port delays from the mean arrival, so they are read as built
set clocks $::env(PHASE_CLOCKS)
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(PHASE_SDC)
source $platform_dir/setRC.tcl
if {[info exists ::env(PHASE_SPEF)] && $::env(PHASE_SPEF) ne ""} {
  read_spef $::env(PHASE_SPEF)
} else {
  estimate_parasitics -placement
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# registers of each phase, and the clock pins of the tiles that it drives
set file [open $out_file w]
puts $file "corner $corner clocks $clocks"
foreach phase {0 1 2 3} {
  set clock [get_clocks shift_clk$phase]
  set register_arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} { continue }
    lappend register_arrivals [arrival $pin]
  }
  set block_arrivals {}
  foreach pin [get_pins -quiet $::env(PHASE_BLOCK_CLOCK_PINS)] {
    if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] shift_clk$phase] >= 0} {
      lappend block_arrivals [arrival $pin]
    }
  }
  foreach {kind values} [list registers $register_arrivals blocks $block_arrivals] {
    if {[llength $values] == 0} {
      puts $file "phase $phase $kind 0"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set sorted [lsort -real $values]
    puts $file [format "phase %d %s %d mean %.2f min %.2f max %.2f" $phase $kind [llength $values] $mean \
      [lindex $sorted 0] [lindex $sorted end]]
  }
}
close $file
