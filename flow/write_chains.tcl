set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set out_dir $::env(CHAIN_DIR)
file mkdir $out_dir

# layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [split $::env(CHAIN_LEFS)] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(CHAIN_DEF)
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# loads of a net, seen through buffers and inverters, each with the number of inverters passed
proc loads {net} {
  set found {}
  set pending [list $net 0]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inversions]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [plain [$bterm getName]] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [master_of $iterm]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet] $inversions
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet] [expr {$inversions + 1}]
      } elseif {[regexp {^SDF} $master] && $pin eq "SI"} {
        lappend found [list register [[$iterm getInst] getName] $inversions]
      } elseif {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block [list [[$iterm getInst] getName] $pin] $inversions]
      }
    }
  }
  return $found
}

# the shift phase gate that clocks a pin, back through buffers, inverters and the clock muxes
proc phase_of {iterm} {
  set pending [list [$iterm getNet]]
  set seen {}
  set phases {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} { continue }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {[regexp {g_phase\[(\d+)\]} [plain [$inst getName]] -> phase]} {
          lappend phases $phase
        } else {
          lappend pending [[$inst findITerm CLK] getNet]
        }
        continue
      }
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master] || [[$inst getMaster] isBlock]} { continue }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend pending [$input getNet] }
      }
    }
  }
  return [lsort -unique $phases]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# trace each chain from its scan_in bit
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [plain [$bterm getName]] -> bit]} { continue }
  set net [$bterm getNet]
  set registers {}
  set segments {}
  set inversions 0
  set end ""
  set fault ""
  while {$end eq "" && $fault eq ""} {
    set next [loads $net]
    set chained [lsearch -all -inline -not -index 0 $next port]
    set ports [lsearch -all -inline -index 0 $next port]
    set own_port [lsearch -inline -exact -index 1 $ports "scan_out\[$bit\]"]
    if {$own_port ne "" && [llength $chained] == 0} {
      set end [lindex $own_port 1]
      incr inversions [lindex $own_port 2]
      break
    }
    if {[llength $chained] != 1} {
      set fault "[llength $chained] scan loads after [llength $registers] registers"
      break
    }
    lassign [lindex $chained 0] kind name passed
    incr inversions $passed
    if {$kind eq "register"} {
      if {[llength $registers] == 0} { set first_register $name }
      # every SDFH shifts its SI to QN, so each one inverts
      set inst [$block findInst $name]
      lappend registers [plain $name]
      incr inversions
      set net [[$inst findITerm QN] getNet]
    } else {
      # a hardened block: its own chain continues from the matching scan_out pin
      lassign $name instance pin
      regexp {^scan_in\[(\d+)\]$} $pin -> block_chain
      set inst [$block findInst $instance]
      set out_pin [$inst findITerm "scan_out\[$block_chain\]"]
      set phase [phase_of [$inst findITerm clk]]
      lappend segments [list [plain $instance] $block_chain [llength $registers] $phase]
      set net [$out_pin getNet]
    }
    if {[llength $registers] > 200000} {
      set fault "no end after 200000 registers"
    }
  }
  set phase {}
  if {[llength $registers] > 0} {
    set phase [phase_of [[$block findInst $first_register] findITerm CLK]]
  }
  dict set chains $bit [dict create registers $registers segments $segments inversions $inversions \
    end $end fault $fault phase $phase]
}

# chain definition
set file [open $out_dir/chains.json w]
puts $file "\{\"level\": [json_string $level], \"source\": [json_string $::env(CHAIN_DEF)], \"chains\": \["
set first 1
foreach bit [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $bit]
  if {!$first} { puts $file "," }
  set first 0
  set segments [lmap segment [dict get $chain segments] {
    lassign $segment instance block_chain position phase
    format {{"instance": %s, "chain": %d, "after": %d, "phase": [%s]}} [json_string $instance] $block_chain $position [join $phase ", "]
  }]
  puts $file "  \{\"bit\": $bit, \"scan_in\": \"scan_in\[$bit\]\", \"scan_out\": [json_string [dict get $chain end]],"
  puts $file "   \"phase\": \[[join [dict get $chain phase] {, }]\], \"inversions\": [dict get $chain inversions],"
  puts $file "   \"fault\": [json_string [dict get $chain fault]], \"blocks\": \[[join $segments {, }]\],"
  puts $file "   \"registers\": \[[join [lmap register [dict get $chain registers] {json_string $register}] {, }]\]\}"
  puts "chains: $level chain $bit has [llength [dict get $chain registers]] registers and [llength [dict get $chain segments]] block segments, [dict get $chain inversions] inversions[expr {[dict get $chain fault] ne {} ? ", [dict get $chain fault]" : {}}]"
}
puts $file "\]\}"
close $file

# the netlist that the chains belong to, without the physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/netlist.v
