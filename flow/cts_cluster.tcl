source [file join [file dirname [info script]] common.tcl]

load_stage place $timing_corners
set block [ord::get_db_block]

proc clock_wires {} {
  global clock_wire_layer
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
clock_wires

# A buffer behind every input that meets logic, so that the port drives one known load, and one
# before every output that logic drives. The input clocks and the scan enable, which has a tree of its
# own, are left out.
set clock_ports {}
set port_buffers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports || $name eq $scan_enable_port} { continue }
  set net [$bterm getNet]
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
  }
  if {$logic} {
    lappend port_buffers [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_in \
      -net_name port_in]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} { continue }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
  }
  if {$driver eq "" || [string match BUF* [$driver getName]] || [string match TIE* [$driver getName]]} { continue }
  lappend port_buffers [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_out \
    -net_name port_out]
}
set_dont_touch $port_buffers
detailed_placement
clock_wires

# One tree for clk through the group muxes, the cfg_clk branch behind the divider, and scan_clk
# through the four phase gates. The tiles' clock pins count with the insertion delay of their view.
# The SRAM clock pins stay on the tree as sinks: taken off and hung on the bank registers' leaf nets
# afterwards, they came 150 to 180 ps late and their inputs took about 11,000 hold buffers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
clock_wires
report_clock_skew

# each SRAM's clock against the mean of its own bank's registers
proc report_sram_clocks {file} {
  global block sram_master
  set registers {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(.*\.u_bank)\.} $name -> bank] || ![[$inst getMaster] isSequential]} { continue }
    dict lappend registers $bank $name
  }
  set report [open $file a]
  puts $report "\nSRAM clock arrival against the bank's registers (ps)"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} { continue }
    set name [string map {\\ {}} [$inst getName]]
    regexp {^(.*\.u_bank)\.} $name -> bank
    set total 0.0
    set count 0
    foreach register [dict get $registers $bank] {
      set pin [get_pins -quiet "$register/CLK"]
      if {[llength $pin] == 0} { continue }
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
    set sram [get_property [get_pins "$name/clk"] arrival_max_rise]
    puts $report [format "%-48s %7.1f %7.1f %7.1f" $bank $sram [expr {$total / $count}] [expr {$sram - $total / $count}]]
  }
  close $report
}

# The banks' return grant registers end the return arbitration loop, which crosses the SRAM row within
# one cycle, while their own loads stay inside the bank with 75 ps or more to spare. They are clocked
# later through a short chain of buffers, on a branch of their own under each of their leaf nets, and
# the branch is kept.
set late_pins {}
foreach cell [get_cells $late_clock_registers] {
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  dict lappend late_pins [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net pins} $late_pins {
  set buffers {}
  for {set stage 0} {$stage < $late_clock_stages} {incr stage} {
    set buffer [insert_buffer -buffer_cell $late_clock_buffer -load_pins $pins -buffer_name late_clock \
      -net_name late_clock]
    lappend buffers $buffer
    set pins [get_pins -of_objects $buffer -filter "direction == input"]
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
}
puts "cts: [llength [get_cells $late_clock_registers]] return grant registers on [dict size $late_pins] later branches"

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
clock_wires
time_shift_paths

# slew and load, scan_en's tree included, then setup
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
clock_wires

proc cell_area {} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { continue }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# hold at both corners
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin
detailed_placement
clock_wires
repair_hold_at_pins $hold_buffer $hold_margin $hold_buffer_delay 4

repair_timing -setup -setup_margin 0 -skip_buffer_removal
detailed_placement
check_placement

set dbu [$block getDbUnitsPerMicron]
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { continue }
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} { continue }
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr hold_count
}
set hold_share [expr {$hold_area / [cell_area]}]
puts [format "cts: %d hold buffers, %.1f um2, %.2f%% of the cell area" $hold_count $hold_area \
  [expr {100 * $hold_share}]]

clock_wires
source [file join [file dirname [info script]] row_end_straps.tcl]
save_stage cts
report_stage cts
report_clock_skew >> $pnr_dir/cts.rpt
report_sram_clocks $pnr_dir/cts.rpt
report_figures cts [list hold_buffers $hold_count hold_buffer_area $hold_area hold_buffer_share $hold_share]
