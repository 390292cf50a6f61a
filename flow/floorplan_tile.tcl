source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# cell area with scan flops and taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} { break }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]

# Square core: taps come two a row plus one every tap distance. The target holds for the routed tile,
# so the area that the tree, hold repair and port buffers add later is counted in.
set side [expr {sqrt(($cell_area + $scan_growth) * (1 + $layout_growth) / $target_utilization)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set rows [expr {int(ceil($side / $row_height))}]
  set tap_total [expr {$rows * (2 + ceil($side / $tap_distance)) * $tap_area}]
  set side [expr {sqrt((($cell_area + $scan_growth) * (1 + $layout_growth) + $tap_total) / $target_utilization)}]
}
set rows [expr {int(ceil($side / $row_height))}]
set sites [expr {int(round($rows * $row_height / $site_width))}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, taps %.1f um2, core %d rows by %d sites" \
  $cell_area $scan_growth $tap_total $rows $sites]

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins on the spine edge, groups in order
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set edge_pins {}
foreach {group patterns} $pin_groups {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  dict set edge_pins $group $ports
}
set pin_total 0
dict for {group ports} $edge_pins { incr pin_total [llength $ports] }
if {$pin_total != [llength [$block getBTerms]]} {
  error "pin groups hold $pin_total of [llength [$block getBTerms]] ports"
}

# evenly spread in group order, each on the nearest free track of the pin layer
set pitch [expr {($die_width - 2 * $pin_end_margin) / ($pin_total - 1)}]
set edge_y [dict get {bottom 0.0 top 1.0} $pin_edge]
set edge_y [expr {$edge_y * double([$die dy]) / $dbu}]
set position 0
dict for {group ports} $edge_pins {
  foreach port $ports {
    set x [expr {$pin_end_margin + $position * $pitch}]
    place_pin -pin_name $port -layer $pin_layer -location [list $x $edge_y] -force_to_die_boundary
    incr position
  }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

save_stage floorplan
report_design_area
