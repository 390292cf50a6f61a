source [file join [file dirname [info script]] common.tcl]

set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

read_libraries
read_db $pnr_dir/final.odb

# the model must not count the port driver into its arcs
set source [open $::env(SDC)]
set sdc [open $abstract_dir/${design}_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc $line
  }
}
close $source
close $sdc

# The SPEF is read again after the constraints, since their loads are timed wrongly until then.
set spef $pnr_dir/final_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $abstract_dir/${design}_$corner.sdc
read_spef $spef

write_timing_model -library_name ${design}_$corner -cell_name $design $abstract_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}

# write_timing_model leaves out clock paths to outputs, so a forwarded clock port gets no arc. Its delay from
# the source port is taken here, early and late, at the loads of the model's own tables, and
# scripts/add_clock_arc.py adds it to the Liberty from this file.
# FORWARDED_CLOCKS lists each such port with its clock and that clock's source port.
set forwarded_clocks [expr {[info exists ::env(FORWARDED_CLOCKS)] ? $::env(FORWARDED_CLOCKS) : {}}]
if {[llength $forwarded_clocks]} {
  set figures [open $abstract_dir/${design}_${corner}_clock_arcs.txt w]
  puts $figures "# written by flow/abstract.tcl from [file tail $pnr_dir]/final.odb and [file tail $spef]"
  puts $figures "cell $design"
  puts $figures "corner $corner"
  set ps [sta::time_sta_ui 1e-12]
  set loads {1.6338 2.88 5.76 11.52 23.04 46.08 92.16 184.32}
  puts $figures "loads $loads"
  foreach {port clock source} $forwarded_clocks {
    set rows {}
    foreach load $loads {
      set_load $load [get_ports $port]
      with_output_to_variable text [list report_arrival -digits 6 [get_ports $port]]
      foreach {edge mark offset} [list rise ^ [lindex [[get_clocks $clock] waveform] 0] \
          fall v [lindex [[get_clocks $clock] waveform] 1]] {
        # a line such as '(cfg_clk ^) r 293.2:339.7 f ---:---', the port's rise and fall after that clock edge
        set found 0
        foreach line [split $text \n] {
          if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} [string trim $line] -> name at \
              rise_early rise_late fall_early fall_late] && $name eq $clock && $at eq $mark} {
            set early [set ${edge}_early]
            set late [set ${edge}_late]
            set found [expr {[string is double -strict $early] && [string is double -strict $late]}]
          }
        }
        if {!$found} {
          error "abstract: no $edge arrival of $clock at port $port: $text"
        }
        set offset [sta::time_sta_ui $offset]
        dict lappend rows "early $edge delay" [format %.3f [expr {($early - $offset) / $ps}]]
        dict lappend rows "late $edge delay" [format %.3f [expr {($late - $offset) / $ps}]]
        foreach side {early late} property {slew_min slew_max} {
          set slew [get_property [get_ports $port] ${property}_$edge]
          dict lappend rows "$side $edge slew" [format %.3f [expr {$slew / $ps}]]
        }
      }
    }
    dict for {key values} $rows {
      puts $figures "arc $port $source $key $values"
    }
  }
  close $figures
}
