# Port registers are kept beside their ports. The regions are made here, after the scan swap, since the
# swap replaces each register and the new one belongs to no group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc instances_matching {patterns} {
  global block
  set members {}
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend members $inst
        incr matched
      }
    }
    if {$matched == 0} { error "no register matches $pattern" }
  }
  return $members
}

proc port_region {name box members} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] \
    [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "place: %d registers in %s, %.1f to %.1f by %.1f to %.1f um" [llength $members] $name $x0 $x1 $y0 $y1]
}

# The core reset synchronizer forces leader_ready and fill_ready low, and fill_ready is gated by the
# interlock's fill_enable and the fill unit's finished flag as well, so all of them stand in a small box
# in the middle of the west edge, where the fill pins are.
set sram_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    set sram_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  }
}
set x0 [expr {$core_margin + 1}]
port_region west_port [list $x0 [expr {$sram_y - $synchronizer_box / 2}] [expr {$x0 + $synchronizer_box}] \
  [expr {$sram_y + $synchronizer_box / 2}]] [instances_matching $west_port_registers]

# tuple_ready selects every tuple slot's output register and skid entry within its port budget, and
# the data leave within theirs, so the slots and the east port's synchronizer take a strip along the
# east edge
set x1 [expr {$die_width - $core_margin}]
port_region east_port [list [expr {$x1 - $east_strip_width}] $core_margin $x1 [expr {$die_height - $core_margin}]] \
  [instances_matching $east_port_registers]
