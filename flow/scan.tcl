source [file join [file dirname [info script]] common.tcl]

load_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

proc excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern [string map {\\ {}} $name]]} { return 1 }
  }
  return 0
}

# what a clock pin is fed from: ports, and the clock gates that a group names, found back through
# buffers, inverters, other clock gates and the gates of a clock mux
proc clock_sources {iterm group_patterns} {
  set sources {}
  set pending [list [$iterm getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend sources [$bterm getName]
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} { continue }
      set inst [$driver getInst]
      set name [string map {\\ {}} [$inst getName]]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        set named 0
        foreach pattern $group_patterns {
          if {[string match $pattern $name]} { set named 1 }
        }
        if {$named} {
          lappend sources $name
        } else {
          lappend pending [[$inst findITerm CLK] getNet]
        }
        continue
      }
      if {[$master isSequential] || [$master isBlock]} { continue }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend pending [$input getNet] }
      }
    }
  }
  return $sources
}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# swap every plain flop outside the exclusions for its scan twin
set group_patterns [dict keys $scan_groups]
set scan_enable [$block findNet $scan_enable_port]
set members {}
set kept {}
set groups_of_net {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} { continue }
  if {[excluded $name]} {
    lappend kept $name
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $groups_of_net [$clock_net getName]]} {
    set groups {}
    foreach source [clock_sources [$inst findITerm CLK] $group_patterns] {
      foreach pattern $group_patterns {
        if {[string match $pattern $source] && $pattern ni $groups} { lappend groups $pattern }
      }
    }
    dict set groups_of_net [$clock_net getName] $groups
  }
  set groups [dict get $groups_of_net [$clock_net getName]]
  if {[llength $groups] != 1} {
    error "register $name is clocked from [llength $groups] chain groups"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    connect_pin $scan_inst $pin $net
  }
  connect_pin $scan_inst SE $scan_enable
  dict lappend members [lindex $groups 0] $name
}
global_connect
puts "scan: [llength $kept] registers kept out of the chains: $kept"

# first placement, for the order of the chains
global_placement -density $place_density -skip_io

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through columns, so a chain runs up one column and down the next
proc serpentine {names column_width} {
  global block
  set columns {}
  foreach name $names {
    lassign [location [$block findInst $name]] x y
    dict lappend columns [expr {$x / $column_width}] [list $name $y]
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 1 [dict get $columns $column]]
    if {!$upward} { set sorted [lreverse $sorted] }
    foreach entry $sorted { lappend order [lindex $entry 0] }
    set upward [expr {!$upward}]
  }
  return $order
}

set dbu [$block getDbUnitsPerMicron]
set column_width [expr {int($scan_column * $dbu)}]
set tie_cells {}
foreach {group ports} $scan_groups {
  set names [dict get $members $group]
  set by_x {}
  foreach name $names {
    lappend by_x [list $name [lindex [location [$block findInst $name]] 0]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set chain_count [llength $ports]
  set total [llength $by_x]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set strip {}
    foreach entry [lrange $by_x $start [expr {$end - 1}]] { lappend strip [lindex $entry 0] }
    set start $end
    set order [serpentine $strip $column_width]

    # stitch: scan_in, each QN into the next SI, the last through a buffer to scan_out
    set bit [lindex $ports $chain]
    set previous [$block findNet "${scan_in_port}\[$bit\]"]
    foreach name $order {
      set inst [$block findInst $name]
      connect_pin $inst SI $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_net [$block findNet "${scan_out_port}\[$bit\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tie_cells [$iterm getInst]
        $iterm disconnect
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$bit"]
    connect_pin $buffer A $previous
    connect_pin $buffer Y $out_net
    puts "scan: chain $bit has [llength $order] registers"
  }
}

# ties left without a load
foreach tie $tie_cells {
  set loaded 0
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set loaded 1 }
  }
  if {!$loaded} { odb::dbInst_destroy $tie }
}
global_connect

save_stage scan
