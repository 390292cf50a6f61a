source [file join [file dirname [info script]] common.tcl]

load_stage place $timing_corners
set block [ord::get_db_block]

# The platform prices every clock wire at 51 ohm/um. The tree is routed on the upper layers, so its
# estimate is taken from the clock layer instead.
proc clock_wires {} {
  global clock_wire_layer
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
clock_wires

# A buffer behind every input that meets logic, so that the port drives one known load. The clock
# and the scan enable, which has a tree of its own, are left out.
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
set_dont_touch $port_buffers
detailed_placement
clock_wires

# tree below the port and the lane clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates [$inst getName] }
}
puts "cts: [llength $gates] clock gates"

# Bounds on skew and slew are options of the tree builder in use, so the make file passes them.
set tree_options [expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options
report_clock_skew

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

# hold at both corners, counted against the cell area
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_hold_at_pins $hold_buffer $hold_margin $hold_buffer_delay 4
repair_timing -hold -hold_margin $hold_margin
detailed_placement
clock_wires

# setup given back to hold is won again by sizing, the hold buffers kept
repair_timing -setup -setup_margin 0 -skip_buffer_removal
detailed_placement
check_placement

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]] && [string match BUF* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {$hold_area / $cell_area}]
puts [format "cts: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of cells" $hold_count $hold_area \
  [expr {100 * $hold_share}] $cell_area]

if {$hold_share > $hold_buffer_share} {
  error [format "hold buffers take %.2f%% of the cell area, over %.1f%%" [expr {100 * $hold_share}] \
    [expr {100 * $hold_buffer_share}]]
}

clock_wires
save_stage cts
report_stage cts
report_figures cts [list hold_buffers $hold_count hold_buffer_area $hold_area hold_buffer_share $hold_share]
