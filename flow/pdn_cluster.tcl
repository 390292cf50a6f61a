source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# bumps on a square grid, centred on the die, the nets alternating as a checkerboard
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows [expr {int(floor($die_height / $bump_pitch))}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# M8 and M9 are meshes of alternating VDD and VSS straps, eight pairs to a bump pitch, so that each
# bump pad covers two straps of its own net on M9 wherever it stands. A strap can be at most 2 um wide,
# and one strap pair under each bump row and column left most of the drop in M9.
set mesh_width [dict get $strap_mesh width]
set mesh_pitch [dict get $strap_mesh pitch]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
proc mesh_offset {bump_start core_start} {
  global mesh_pitch mesh_width
  set offset [expr {fmod($bump_start + $mesh_pitch / 4 - $core_start, $mesh_pitch)}]
  if {$offset < $mesh_width} { set offset [expr {$offset + $mesh_pitch}] }
  return $offset
}

define_pdn_grid -name core -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -layer M5 -width [dict get $strap_m5 width] -pitch [dict get $strap_m5 pitch] \
  -offset [dict get $strap_m5 offset]
add_pdn_stripe -layer M6 -width [dict get $strap_m6 width] -pitch [dict get $strap_m6 pitch] \
  -offset [dict get $strap_m6 offset]
add_pdn_stripe -layer M7 -width [dict get $strap_m7 width] -pitch [dict get $strap_m7 pitch] \
  -offset [dict get $strap_m7 offset]
add_pdn_stripe -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset $bump_y0 $core_y] -starts_with POWER
add_pdn_stripe -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset $bump_x0 $core_x] -starts_with POWER
add_pdn_connect -layers [list [lindex $rail_layers 0] [lindex $rail_layers 1]]
add_pdn_connect -layers [list [lindex $rail_layers end] M5]
add_pdn_connect -layers {M5 M6}

# The deck asks wider via spacing above M6 than the generated arrays give. The mesh crossings are
# many, so their arrays are thinned further.
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8} -cut_pitch [dict get $strap_mesh cut_pitch_m7]
add_pdn_connect -layers {M8 M9} -cut_pitch [dict get $strap_mesh cut_pitch_m8]

# tiles: their M6 supply pins meet the M7 straps
define_pdn_grid -macro -cells $tile_master -name tile_grid -halo {0 0 0 0}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps over the M4 supply pins, up to the M6 straps; the grid's halo stays inside the
# cut rows, or the last rails before a macro keep no via to the straps
define_pdn_grid -macro -cells $sram_master -name sram_grid -halo [lmap value $macro_halo {expr {$value / 2}}]
add_pdn_stripe -layer M5 -width [dict get $sram_strap_m5 width] -pitch [dict get $sram_strap_m5 pitch] \
  -offset [dict get $sram_strap_m5 offset]
add_pdn_connect -layers {M4 M5}
add_pdn_connect -layers {M5 M6}

pdngen
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# feed points for the drop analysis: the M9 straps of each bump's own net under its pad, one point
# for each strap width along them
proc strap_points {net_name x y} {
  global block dbu bump_pad mesh_width
  set half [expr {$bump_pad / 2 - $mesh_width / 2}]
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {abs($centre - $x) > $half} { continue }
      for {set along [expr {$y - $half}]} {$along <= $y + $half + 1e-6} {set along [expr {$along + $mesh_width}]} {
        set position [expr {round($along * $dbu)}]
        if {$position < [$box yMin] || $position > [$box yMax]} { continue }
        lappend points [format {["M9", %.3f, %.3f]} $centre $along]
      }
    }
  }
  return $points
}

set sources [open $pnr_dir/bump_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      set is_vdd [expr {($column + $row) % 2 == 0}]
      if {($net eq "VDD") != $is_vdd} { continue }
      lappend points {*}[strap_points $net [expr {$bump_x0 + $column * $bump_pitch}] \
        [expr {$bump_y0 + $row * $bump_pitch}]]
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

save_stage pdn
