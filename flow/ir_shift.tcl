set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set out_dir $::env(IR_DIR)
file mkdir $out_dir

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
foreach {lef liberty} $::env(IR_MACROS) {
  read_lef $lef
  read_liberty $liberty
}
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
source $platform_dir/setRC.tcl

# the platform gives M8 and M9 no resistance, and the grid's upper straps are there
set_layer_rc -layer M8 -resistance 0.0084 -capacitance 0.147
set_layer_rc -layer M9 -resistance 0.0089 -capacitance 0.147
estimate_parasitics -placement

# shift activity: half the registers toggle on every edge of their phase, and the scan inputs likewise.
# It is given as a density, transitions a picosecond, because an activity is taken against the fastest
# clock of the mode, and the held functional clock is the fastest.
set shift_period 4000.0
set density [expr {0.5 / $shift_period}]
set_power_activity -input -density 0.0 -duty 0.5
set_power_activity -input_ports [get_ports {scan_in[*]}] -density $density -duty 0.5
set register_outputs [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == output"]
set_power_activity -pins $register_outputs -density $density -duty 0.5

# hardened blocks draw their own shift power, from their level's run
set blocks {}
set block_power 0.0
if {[info exists ::env(IR_BLOCK_POWER)] && $::env(IR_BLOCK_POWER) ne ""} {
  set file [open $::env(IR_BLOCK_POWER)]
  set block_power [string trim [read $file]]
  close $file
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $::env(IR_BLOCK_MASTER) [[$inst getMaster] getName]]} {
      lappend blocks [$inst getName]
      set_pdnsim_inst_power -inst [$inst getName] -power $block_power
    }
  }
}

report_power > $out_dir/power.rpt
set cell_power [lindex [sta::design_power [sta::cmd_scene]] 3]
set file [open $out_dir/power.txt w]
puts $file $cell_power
close $file
puts "ir: $level shift power [format %.3f [expr {$cell_power * 1000}]] mW in cells, [llength $blocks] blocks at $block_power W each"

# bumps where the flow placed them, else the whole top layer for a block fed at its pins
set vsrc_options {-source_type FULL}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
}
foreach net {VDD VSS} {
  if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
    set source_file $out_dir/$net.vsrc
    set file [open $source_file w]
    set toml [open $::env(IR_SOURCES)]
    foreach line [split [read $toml] \n] {
      if {![regexp "^sources\\.$net\\s*=" $line]} { continue }
      foreach {match layer x y} [regexp -all -inline {"(\w+)", ([-\d.]+), ([-\d.]+)} $line] {
        puts $file "$x,$y,1.6,[expr {$net eq "VDD" ? $supply : 0.0}]"
      }
    }
    close $toml
    close $file
    set vsrc_options [list -vsrc $source_file]
  }
  analyze_power_grid -net $net {*}$vsrc_options -voltage_file $out_dir/$net.voltage.csv
}
