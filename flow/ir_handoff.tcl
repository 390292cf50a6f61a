set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set workload $::env(IR_WORKLOAD)
set out_dir $::env(IR_DIR)
set tag ${level}_${workload}
file mkdir $out_dir
set start [clock seconds]
proc stamp {what} {
  puts "ir: [expr {[clock seconds] - $::start}] s: $what"
}
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# typical corner, as for the functional drop
set supply 0.7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach flavor {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_TT_nldm_2*.lib*]] 0]
  }
  read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_TT_nldm_2*.lib*]] 0]
}
foreach {lef liberty} [env_or IR_MACROS {}] {
  read_lef $lef
  read_liberty $liberty
}
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
source $platform_dir/setRC.tcl
stamp "layout read"

# the platform gives M8 and M9 no resistance, and the grid's upper straps are there (as flow/ir_shift.tcl)
set_layer_rc -layer M8 -resistance 0.0084 -capacitance 0.147
set_layer_rc -layer M9 -resistance 0.0089 -capacitance 0.147
estimate_parasitics -placement

# hardened blocks and SRAMs draw a power of their own
set block [ord::get_db_block]
set blocks {}
set block_power 0.0
set block_file [env_or IR_BLOCK_POWER {}]
if {$block_file ne ""} {
  set file [open $block_file]
  set block_power [string trim [read $file]]
  close $file
}
set srams {}
set sram_estimate [expr {[env_or IR_SRAM_MW {}] ne ""}]
set sram_power [expr {[env_or IR_SRAM_MW 0.0] / 1000.0}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  if {$block_file ne "" && [string match [env_or IR_BLOCK_MASTER {}] [$master getName]]} {
    lappend blocks [$inst getName]
    set_pdnsim_inst_power -inst [$inst getName] -power $block_power
  } elseif {[string match [env_or IR_SRAM_MASTER {}] [$master getName]]} {
    lappend srams [$inst getName]
    if {$sram_estimate} { set_pdnsim_inst_power -inst [$inst getName] -power $sram_power }
  }
}
set fixed_power [expr {[llength $blocks] * $block_power + [llength $srams] * $sram_power}]

# cells without the macros, whose Liberty power (a clock pin energy of the SRAM, none for a block) is
# given apart; design_power lists the totals first and the macro group's total at 19
proc cell_power {} {
  set power [sta::design_power [sta::cmd_scene]]
  return [expr {[lindex $power 3] - [lindex $power 19]}]
}
proc macro_power {} {
  return [lindex [sta::design_power [sta::cmd_scene]] 19]
}

set registers [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == output"]
set data_inputs [all_inputs -no_clocks]
if {$workload eq "shift"} {
  # half the registers toggle on every edge of their phase, and the scan inputs likewise; a density in
  # transitions a picosecond, because an activity is taken against the fastest clock of the mode
  set density [expr {0.5 / 4000.0}]
  set_power_activity -input -density 0.0 -duty 0.5
  set_power_activity -input_ports [get_ports {scan_in[*]}] -density $density -duty 0.5
  set_power_activity -pins $registers -density $density -duty 0.5
  set activity_note "shift: half the registers and the scan inputs toggle on every edge of their 4 ns phase (density [format %.3g $density] /ps), other inputs held"
} elseif {$workload eq "func"} {
  # no activity file of the workload is left by the flow: a uniform toggle density on register outputs
  # and data inputs, found by the secant method so that the level's power equals the recorded figure
  set target [expr {$::env(IR_TARGET_MW) / 1000.0 - $fixed_power}]
  proc set_density {density} {
    set_power_activity -input -density $density -duty 0.5
    set_power_activity -pins $::registers -density $density -duty 0.5
    return [cell_power]
  }
  set d0 0.0
  set p0 [set_density $d0]
  set d1 [expr {0.2 / 714.0}]
  set p1 [set_density $d1]
  for {set step 0} {$step < 6 && abs($p1 - $target) > 0.001 * $target} {incr step} {
    if {$p1 == $p0} { break }
    set d2 [expr {max(0.0, $d1 + ($target - $p1) * ($d1 - $d0) / ($p1 - $p0))}]
    set d0 $d1
    set p0 $p1
    set d1 $d2
    set p1 [set_density $d1]
    puts "ir: $level calibration density [format %.4g $d1] /ps gives [format %.3f [expr {$p1 * 1000}]] mW in cells"
  }
  set activity_note "functional: register outputs and data inputs toggling [format %.4f [expr {$d1 * 714.0}]] times a 714 ps cycle (density [format %.4g $d1] /ps), set so the level's power matches the recorded figure of $::env(IR_TARGET_MW) mW"
} else {
  error "IR_WORKLOAD must be func or shift"
}

stamp "activity set"
report_power > $out_dir/$tag.power.rpt
set cells_w [cell_power]
# without an estimate the SRAMs draw their Liberty power, as in flow/ir_shift.tcl
if {!$sram_estimate && [llength $srams] > 0} {
  set sram_power [expr {[macro_power] / [llength $srams]}]
  set fixed_power [expr {$fixed_power + [macro_power]}]
}
set file [open $out_dir/$tag.power.txt w]
puts $file $cells_w
close $file
set total_w [expr {$cells_w + $fixed_power}]
puts "ir: $level $workload power [format %.3f [expr {$cells_w * 1000}]] mW in cells, total [format %.3f [expr {$total_w * 1000}]] mW"

# bumps where the flow placed them, else the whole top layer for a block fed at its pins
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
}
set sources [env_or IR_SOURCES {}]
set feed {the whole top supply layer (the block's pins)}
set results {}
foreach net {VDD VSS} {
  set net_volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc_options {-source_type FULL}
  if {$sources ne ""} {
    set source_file $out_dir/$tag.$net.vsrc
    set file [open $source_file w]
    set toml [open $sources]
    set count 0
    foreach line [split [read $toml] \n] {
      if {![regexp "^sources\\.$net\\s*=" $line]} { continue }
      foreach {match layer x y} [regexp -all -inline {"(\w+)", ([-\d.]+), ([-\d.]+)} $line] {
        puts $file "$x,$y,1.6,$net_volts"
        incr count
      }
    }
    close $toml
    close $file
    set vsrc_options [list -vsrc $source_file]
    set feed "$count bump feed points on M9 ($sources)"
  }
  set voltage_file $out_dir/$tag.$net.voltage.csv
  analyze_power_grid -net $net {*}$vsrc_options -voltage_file $voltage_file
  stamp "$net solved"

  # the node of largest drop, from the voltage file: instance pins name their instance
  set file [open $voltage_file]
  gets $file header
  set worst_drop -1.0
  set worst {}
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 4} { continue }
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} { continue }
    set drop [expr {abs($net_volts - $volts)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst $fields
    }
  }
  close $file
  if {$worst eq ""} { error "no node voltage in $voltage_file" }
  puts "ir: $level $workload $net worst node: $worst ($header)"
  set columns [split $header ,]
  set xi [lsearch -regexp $columns {^\s*X}]
  set yi [lsearch -regexp $columns {^\s*Y}]
  set x [string trim [lindex $worst $xi]]
  set y [string trim [lindex $worst $yi]]

  # the instance nearest to that point, and the block it lies in
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set nearest {}
  set nearest_distance 1e30
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set dx [expr {max(0, max([$box xMin] - $px, $px - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $py, $py - [$box yMax]))}]
    set distance [expr {hypot($dx, $dy)}]
    set master [$inst getMaster]
    if {[$master isBlock] && $distance == 0} { lappend inside "[$inst getName] ([$master getName])" }
    if {[$master isBlock] || [string match {*TAP*} [$master getName]] || [string match {*FILLER*} [$master getName]] \
        || [string match {*DECAP*} [$master getName]]} { continue }
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest "[$inst getName] ([$master getName])"
    }
  }
  # nearest hardened block or SRAM, for the top
  set nearest_block {}
  set block_distance 1e30
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set dx [expr {max(0, max([$box xMin] - $px, $px - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $py, $py - [$box yMax]))}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $block_distance} {
      set block_distance $distance
      set nearest_block "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  dict set results $net [dict create drop $worst_drop x $x y $y nearest $nearest \
    nearest_um [expr {$nearest_distance / $dbu}] inside [join $inside {, }] \
    block $nearest_block block_um [expr {$block_distance / $dbu}]]

  if {[env_or IR_IMAGES 0]} {
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop ShowLegend 1
    save_image -width 1600 -display_option {{Heat Maps/IR Drop} true} $out_dir/${tag}_$net.png
    stamp "$net picture $out_dir/${tag}_$net.png"
  }
}

# the report, one per level and workload
if {[llength $srams] == 0} {
  set rests "no (no SRAM in this level)"
} elseif {$sram_estimate} {
  set rests "yes: [llength $srams] SRAMs at [env_or IR_SRAM_MW 0] mW each, an estimate (the macro model has no power)"
} else {
  set rests "no: the SRAMs draw only their Liberty clock pin power, as in flow/ir_shift.tcl"
}
set file [open $out_dir/$tag.txt w]
puts $file "# Static IR drop, $level, [expr {$workload eq {func} ? {functional workload} : {shift}}]"
puts $file "level: $level"
puts $file "workload: $workload"
puts $file "layout: $::env(IR_DEF)"
puts $file "constraints: $::env(IR_SDC)"
puts $file "tool: OpenROAD analyze_power_grid, typical corner (TT), supply $supply V, layer RC of the platform with M8 and M9 set as in flow/ir_shift.tcl"
puts $file "activity: $activity_note"
puts $file "feed: $feed"
puts $file "power_cells_mw: [format %.3f [expr {$cells_w * 1000}]]"
puts $file "power_blocks_mw: [format %.3f [expr {[llength $blocks] * $block_power * 1000}]] ([llength $blocks] blocks at [format %.3f [expr {$block_power * 1000}]] mW each)"
puts $file "power_srams_mw: [format %.3f [expr {[llength $srams] * $sram_power * 1000}]] ([llength $srams] SRAMs at [format %.3f [expr {$sram_power * 1000}]] mW each, [expr {$sram_estimate ? {the 3 mW estimate} : {Liberty}}])"
puts $file "power_total_mw: [format %.3f [expr {$total_w * 1000}]]"
puts $file "rests_on_sram_estimate: $rests"
foreach net {VDD VSS} {
  set r [dict get $results $net]
  set drop [dict get $r drop]
  puts $file "$net drop_mv: [format %.3f [expr {$drop * 1000}]]"
  puts $file "$net drop_pct: [format %.4f [expr {100.0 * $drop / $supply}]]"
  puts $file "$net drop_pct_at_1.25x: [format %.4f [expr {125.0 * $drop / $supply}]]"
  puts $file "$net worst_at_um: [format %.3f [dict get $r x]] [format %.3f [dict get $r y]]"
  puts $file "$net nearest_instance: [dict get $r nearest] at [format %.2f [dict get $r nearest_um]] um"
  puts $file "$net inside_block: [expr {[dict get $r inside] eq {} ? {none} : [dict get $r inside]}]"
  puts $file "$net nearest_block: [expr {[dict get $r block] eq {} ? {none} : "[dict get $r block] at [format %.2f [dict get $r block_um]] um"}]"
}
close $file
puts "ir: $level $workload report $out_dir/$tag.txt"
