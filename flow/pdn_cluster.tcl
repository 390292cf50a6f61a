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

# each bump column and row carries a VDD and a VSS strap, both under the bump
set m9_width [dict get $strap_m9 width]
set m9_half [expr {([dict get $strap_m9 spacing] + $m9_width) / 2}]
set m8_width [dict get $strap_m8 width]
set m8_half [expr {([dict get $strap_m8 spacing] + $m8_width) / 2}]

define_pdn_grid -name core
foreach layer $rail_layers {
  add_pdn_stripe -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -layer M5 -width [dict get $strap_m5 width] -pitch [dict get $strap_m5 pitch] \
  -offset [dict get $strap_m5 offset]
add_pdn_stripe -layer M6 -width [dict get $strap_m6 width] -pitch [dict get $strap_m6 pitch] \
  -offset [dict get $strap_m6 offset]
add_pdn_stripe -layer M7 -width [dict get $strap_m7 width] -pitch [dict get $strap_m7 pitch] \
  -offset [dict get $strap_m7 offset]
add_pdn_stripe -layer M8 -width $m8_width -spacing [dict get $strap_m8 spacing] -pitch $bump_pitch \
  -offset [expr {$bump_y0 - $m8_half - $m8_width / 2 - $core_y}] -starts_with POWER
add_pdn_stripe -layer M9 -width $m9_width -spacing [dict get $strap_m9 spacing] -pitch $bump_pitch \
  -offset [expr {$bump_x0 - $m9_half - $m9_width / 2 - $core_x}] -starts_with POWER
add_pdn_connect -layers [list [lindex $rail_layers 0] [lindex $rail_layers 1]]
add_pdn_connect -layers [list [lindex $rail_layers end] M5]
add_pdn_connect -layers {M5 M6}

# the deck asks wider via spacing above M6 than the generated arrays give
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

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

# bump feed points on the M9 strap of each bump's own net, for the drop analysis; a bump beyond the
# end of its strap feeds nothing and is left out
proc on_strap {net_name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} { continue }
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
  }
  return 0
}

set sources [open $pnr_dir/bump_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      set is_vdd [expr {($column + $row) % 2 == 0}]
      if {($net eq "VDD") != $is_vdd} { continue }
      set x [expr {$bump_x0 + $column * $bump_pitch + ($is_vdd ? -$m9_half : $m9_half)}]
      set y [expr {$bump_y0 + $row * $bump_pitch}]
      if {![on_strap $net $x $y]} { continue }
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

save_stage pdn
