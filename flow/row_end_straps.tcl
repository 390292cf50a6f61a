# extra M5 straps at row ends
# A rail that ends at a macro or at the core's edge is fed from one side, and the last strap can lie up to
# a whole pitch from its end. A rail between straps is fed from both sides, as if from a quarter of the
# pitch, so each net gets a strap near every row end whose nearest strap of that net lies further in.
# They go in after the tree: placed with them in the grid stage, the placer took another course and the
# tree stage ended 400 ps short.
set end_reach [expr {[dict get $strap_m5 pitch] / 4}]
set end_inset {0.3 0.5 0.7 0.2}
set end_clearance 0.1
set strap_width [dict get $strap_m5 width]

proc layer_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc via_stack {net x y bottom_layers} {
  set stack {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] via_x via_y
        set via [$box getBlockVia]
        if {$via_x == $x && $via_y == $y && [[$via getBottomLayer] getName] in $bottom_layers} {
          lappend stack [list via $via [$box getWireShapeType]]
        }
      } elseif {"M3" in $bottom_layers && [[$box getTechLayer] getName] eq "M3" && [$box xMin] < $x && [$box xMax] > $x
                && [$box yMin] < $y && [$box yMax] > $y} {
        lappend stack [list box [$box getTechLayer] [$box getWireShapeType] \
          [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
      }
    }
  }
  return $stack
}

# row ends, each with the rows that reach it
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_ends [list [$box xMin] 1] [list [$box yMin] [$box yMax]]
  dict lappend row_ends [list [$box xMax] -1] [list [$box yMin] [$box yMax]]
}

set half_width [expr {round($strap_width * $dbu / 2)}]
set row_pair [expr {2 * [[[lindex [$block getRows] 0] getBBox] dy]}]
set added_straps 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set own_m5 [layer_boxes $net M5]
  set other_m5 [layer_boxes $other M5]
  set own_m2 [layer_boxes $net M2]
  set own_m6 [layer_boxes $net M6]

  # one stack of each kind, copied from a crossing of the longest core strap
  set sample_m5 {0 0 0 0}
  foreach strap $own_m5 {
    if {[lindex $strap 3] - [lindex $strap 1] > [lindex $sample_m5 3] - [lindex $sample_m5 1]} { set sample_m5 $strap }
  }
  set sample_x [expr {([lindex $sample_m5 0] + [lindex $sample_m5 2]) / 2}]
  set rail_stack {}
  set strap_stack {}
  foreach rail $own_m2 {
    if {[lindex $rail 0] < $sample_x && [lindex $rail 2] > $sample_x && [lindex $rail 1] > [lindex $sample_m5 1]
        && [lindex $rail 3] < [lindex $sample_m5 3]} {
      set rail_stack [via_stack $net $sample_x [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}] {M2 M3 M4}]
      break
    }
  }
  foreach strap $own_m6 {
    if {[lindex $strap 0] < $sample_x && [lindex $strap 2] > $sample_x && [lindex $strap 1] > [lindex $sample_m5 1]
        && [lindex $strap 3] < [lindex $sample_m5 3]} {
      set strap_stack [via_stack $net $sample_x [expr {([lindex $strap 1] + [lindex $strap 3]) / 2}] {M5}]
      break
    }
  }
  if {[llength $rail_stack] != 4 || [llength $strap_stack] != 1} {
    error "row ends: no via stack to copy for $net_name (rail [llength $rail_stack], strap [llength $strap_stack])"
  }

  set swire [odb::dbSWire_create $net ROUTED]
  dict for {end spans} $row_ends {
    lassign $end end_x inward
    set spans [lsort -integer -index 0 $spans]

    # contiguous runs of rows
    set runs {}
    foreach span $spans {
      if {[llength $runs] && [lindex $runs end 1] >= [lindex $span 0]} {
        lset runs end 1 [expr {max([lindex $runs end 1], [lindex $span 1])}]
      } else {
        lappend runs $span
      }
    }

    foreach run $runs {
      lassign $run run_bottom run_top

      # an own strap within reach of the end, over the whole run but its last rails, needs nothing more
      set reached 0
      foreach strap $own_m5 {
        lassign $strap x0 y0 x1 y1
        set distance [expr {$inward * (($x0 + $x1) / 2 - $end_x)}]
        if {$distance >= 0 && $distance <= $end_reach * $dbu && $y0 <= $run_bottom + $row_pair
            && $y1 >= $run_top - $row_pair} {
          set reached 1
          break
        }
      }
      if {$reached} { continue }

      set strap_x {}
      foreach inset $end_inset {
        set x [expr {$end_x + $inward * round($inset * $dbu)}]
        set clear 1
        foreach strap [concat $other_m5 $own_m5] {
          lassign $strap x0 y0 x1 y1
          if {$y1 < $run_bottom || $y0 > $run_top} { continue }
          if {$x0 - $end_clearance * $dbu < $x + $half_width && $x1 + $end_clearance * $dbu > $x - $half_width} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set strap_x $x
          break
        }
      }
      if {$strap_x eq ""} {
        error "row ends: no room for a $net_name strap at the row end [expr {$end_x / double($dbu)}]"
      }

      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] [expr {$strap_x - $half_width}] $run_bottom \
        [expr {$strap_x + $half_width}] $run_top STRIPE
      lappend own_m5 [list [expr {$strap_x - $half_width}] $run_bottom [expr {$strap_x + $half_width}] $run_top]
      incr added_straps

      foreach {crossings stack} [list $own_m2 $rail_stack $own_m6 $strap_stack] {
        foreach box $crossings {
          lassign $box x0 y0 x1 y1
          if {$x0 > $strap_x - $half_width || $x1 < $strap_x + $half_width} { continue }
          set y [expr {($y0 + $y1) / 2}]
          if {$y < $run_bottom || $y > $run_top} { continue }
          foreach item $stack {
            if {[lindex $item 0] eq "via"} {
              odb::dbSBox_create $swire [lindex $item 1] $strap_x $y [lindex $item 2]
            } else {
              lassign $item kind layer type dx0 dy0 dx1 dy1
              odb::dbSBox_create $swire $layer [expr {$strap_x + $dx0}] [expr {$y + $dy0}] \
                [expr {$strap_x + $dx1}] [expr {$y + $dy1}] $type
            }
          }
        }
      }
    }
  }
}
puts "row ends: $added_straps straps added"
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
