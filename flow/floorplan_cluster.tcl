source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# instances by kind, in index order
proc indexed_instances {master_name pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} { continue }
    if {![regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} {
      error "no index in the name of [$inst getName]"
    }
    dict set found $index $inst
  }
  return $found
}
set tiles [indexed_instances $tile_master $tile_index_pattern]
set srams [indexed_instances $sram_master $sram_index_pattern]
if {[dict size $tiles] != 8 || [dict size $srams] != 16} {
  error "expected 8 tiles and 16 SRAMs, found [dict size $tiles] and [dict size $srams]"
}

set tile_master_object [$db findMaster $tile_master]
set tile_side [microns [$tile_master_object getWidth]]
set tile_height [microns [$tile_master_object getHeight]]
set sram_master_object [$db findMaster $sram_master]
set sram_width [microns [$sram_master_object getWidth]]
set sram_height [microns [$sram_master_object getHeight]]

# columns on the placement grid, channels no wider than set
set column_pitch [expr {floor(($tile_side + $tile_channel) / $placement_grid) * $placement_grid}]
set channel [expr {$column_pitch - $tile_side}]
set bank_channel [expr {floor(($column_pitch - 4 * $sram_width) / 2 / 0.054) * 0.054 - 0.108}]

# spine: SRAM row with its keep-outs and a bus band on each side, and one step of the SRAM grid on
# top so that both bands keep their height once the row is snapped. The lower band is the taller one,
# since the placer gathers the return selects of both tile rows there.
set spine_height [expr {ceil(($sram_height + 2 * [lindex $macro_halo 1] + $band_height + $lower_band_height + 0.864) / 0.54) * 0.54}]
set core_height [expr {2 * $tile_height + $spine_height + [snap $north_band 0.54]}]
set core_width [snap [expr {$aspect_ratio * ($core_height + 2 * $core_margin)} - 2 * $core_margin] $placement_grid]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "floorplan: die %.3f x %.3f um, tile %.3f um, channel %.3f um, spine %.3f um, bank channel %.3f um" \
  $die_width $die_height $tile_side $channel $spine_height $bank_channel]

# tiles: upper row west to east, lower row mirrored about X so that its pins face the spine
set row_width [expr {4 * $tile_side + 3 * $channel}]
set west [snap [expr {($die_width - $row_width) / 2}] $placement_grid]
set lower_y $core_margin
set spine_bottom [expr {$lower_y + $tile_height}]
set upper_y [expr {$spine_bottom + $spine_height}]
set spine_top $upper_y
dict for {index inst} $tiles {
  set column [expr {$index % 4}]
  set x [expr {$west + $column * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX
  }
}

# SRAMs upright, pairs mirrored about Y so that their pins face a shared channel; each macro starts on
# the site grid at or after the edge of the one before, so that neighbours never overlap by rounding.
# Back-to-back macros of two pairs keep one site between them: abutted, their M4 edges stood 20 nm
# apart and broke the spacing rule.
set sram_y [expr {ceil(($spine_bottom + $lower_band_height + [lindex $macro_halo 1]) / 0.864) * 0.864}]
foreach index [lsort -integer [dict keys $srams]] {
  set inst [dict get $srams $index]
  set column [expr {$index / 4}]
  set slot [expr {$index % 4}]
  if {$slot == 0} {
    set x [expr {ceil(($west + $column * $column_pitch - $channel / 2) / 0.054) * 0.054}]
  } else {
    set gap [expr {$slot == 2 ? $sram_pair_gap : $bank_channel}]
    set x [expr {ceil(($x + $sram_width + $gap) / 0.054 - 1e-6) * 0.054}]
  }
  set orientation [expr {$slot % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
}

# halos, which also cut the rows: keep-outs at the SRAM ends for the bands' wires
foreach inst [concat [dict values $tiles] [dict values $srams]] {
  set side [expr {int([lindex $macro_halo 0] * $dbu)}]
  set end [expr {int([lindex $macro_halo 1] * $dbu)}]
  odb::dbBox_create $inst $side $end $side $end
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# pins: leader and fill west, tuple east, configuration, clock and test north
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}
set upper_lanes {}
set lower_lanes {}
foreach name [ports_of $west_pins] {
  if {[regexp {^leader_(valid|ready|last)\[(\d+)\]$} $name -> kind lane] && $lane >= 8} {
    lappend lower_lanes $name
  } elseif {[regexp {^leader_data\[(\d+)\]$} $name -> bit] && $bit >= 256} {
    lappend lower_lanes $name
  } elseif {[string match leader_* $name]} {
    lappend upper_lanes $name
  }
}
set_io_pin_constraint -pin_names $upper_lanes -region "left:$spine_top-$die_height"
set_io_pin_constraint -pin_names [ports_of {fill_*}] -region "left:$spine_bottom-$spine_top"
set_io_pin_constraint -pin_names $lower_lanes -region "left:0-$spine_bottom"
set_io_pin_constraint -pin_names [ports_of $east_pins] -region right:*
set north_start [expr {$die_width / 2 - $north_pin_span / 2}]
set_io_pin_constraint -pin_names [ports_of $north_pins] \
  -region "top:$north_start-[expr {$north_start + $north_pin_span}]"
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers -min_distance 2 -min_distance_in_tracks

save_stage floorplan
report_design_area
