set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set out_file $::env(FLAT_OUT)
set check [dict get {slow max fast min} $corner]

# libraries of one corner
foreach flavor {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner_tag}_nldm_2*.lib*]] 0]
  }
  read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_${corner_tag}_nldm_2*.lib*]] 0]
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

# both levels: the tile's netlist gives the body of every tile instance
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sju_cluster

# parasitics of the top and of each tile by its instance path; clocks are propagated only when both
# levels have theirs, since a level without them has no clock tree yet
set tiles [lsearch -all -inline -regexp [lmap inst [get_cells u_tile*] {get_name $inst}] {^u_tile\d+$}]
set tile_spef [expr {[info exists ::env(FLAT_TILE_SPEF)] ? $::env(FLAT_TILE_SPEF) : ""}]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set parasitics [expr {$tile_spef ne "" && $top_spef ne ""}]
if {$parasitics} {
  set ::clock_tree_built 1
}
# The SDC takes each port budget's reference register from the mean clock arrival at the registers.
# The level's flow and sign-off see each tile as a block, so only the top's own registers count there,
# and the flat netlist must not add the tiles' registers while the SDC is read.
rename ::all_registers ::all_registers_flat
proc ::all_registers {args} {
  set found [::all_registers_flat {*}$args]
  if {"-clock_pins" ni $args} { return $found }
  set own {}
  foreach pin $found {
    if {![regexp {^u_tile\d+/} [get_full_name $pin]]} { lappend own $pin }
  }
  return $own
}
# The budgets are measured on the extracted clock tree, as sign-off measures them, so the parasitics come
# before the constraints, and again after them, since their loads are timed wrongly until then.
proc read_parasitics {} {
  global top_spef tile_spef tiles
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  if {$tile_spef ne ""} {
    foreach tile $tiles {
      read_spef -path $tile $tile_spef
    }
  }
}
read_parasitics
read_sdc $::env(FLAT_SDC)
rename ::all_registers {}
rename ::all_registers_flat ::all_registers
read_parasitics
if {$parasitics} {
  set_propagated_clock [all_clocks]
}

# worst path to each endpoint, sorted by where it runs: inside a tile, across a tile's edge, or in the top
proc place_of {start end} {
  set start_tile [regexp {^u_tile\d+/} $start]
  set end_tile [regexp {^u_tile\d+/} $end]
  if {$start_tile && $end_tile && [lindex [split $start /] 0] eq [lindex [split $end /] 0]} {
    return inside
  } elseif {$start_tile || $end_tile} {
    return across
  }
  return top
}

set paths [find_timing_paths -path_delay $check -group_path_count 5000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
set file [open $out_file w]
puts $file "mode $mode corner $corner check $check parasitics $parasitics tiles [llength $tiles] paths [llength $paths]"
puts $file "parasitics top [expr {$top_spef ne {}}] tiles [expr {$tile_spef ne {}}]"
set negative [dict create inside 0 across 0 top 0]
set worst [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set place [place_of $start $end]
  if {![dict exists $worst $place]} {
    dict set worst $place $slack
    puts $file "worst $place $slack from $start to $end"
  }
  if {$slack < 0} {
    dict incr negative $place
    if {[dict get $negative $place] <= 10} {
      puts $file "failing $place $slack from $start to $end"
    }
  }
}
dict for {place count} $negative {
  puts $file "negative $place $count"
}

# scan_en to the scan input select of every scan register, in the modes in which it changes
if {$mode in {shift capture}} {
  set registers 0
  foreach cell [get_cells -hierarchical *] {
    if {[string match SDFH* [get_property $cell ref_name]]} { incr registers }
  }
  set timed 0
  set enable_worst ""
  set enable_negative 0
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $check -group_path_count 200000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "SE"} { continue }
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    incr timed
    set slack [get_property $path slack]
    if {$enable_worst eq "" || $slack < $enable_worst} { set enable_worst $slack }
    if {$slack < 0} { incr enable_negative }
  }
  puts $file "scan_en registers $registers timed $timed worst [expr {$enable_worst eq {} ? {none} : $enable_worst}] negative $enable_negative"
}
close $file
