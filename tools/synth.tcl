set level [lindex $argv 0]
set output [lindex $argv 1]
set threads [lindex $argv 2]
if {$level ni {sju_tile sju_cluster} || $output eq "" || $threads eq ""} {
  puts stderr "usage: gatesyn tools/synth.tcl sju_tile|sju_cluster OUTPUT_DIR THREADS"
  exit 2
}
file mkdir $output
set_thread_count $threads

# slow corner libraries, every flavour
set platform $env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty {*}$libraries

# macros last, since the first library sets the units
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
set tile_view build/sju_tile/abstract/sju_tile_slow.lib
if {$level eq "sju_cluster" && [file exists $tile_view]} {
  read_liberty $tile_view
}

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the later swap to SDFH
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFLQN* SDF* DHL* DLL*
}

# wires
read_lef \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# sources
set sources [list rtl/sju_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne "rtl/sju_pkg.sv"} {
    lappend sources $file
  }
}
if {$level eq "sju_cluster"} {
  read_rtl -top $level -blackbox sju_tile {*}$sources
} else {
  read_rtl -top $level {*}$sources
}

# registers keep their names and polarity for equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# Port budgets count from the mean clock arrival at the registers, so the clocks are taken as ideal here.
# Otherwise every output would lose the estimated tree depth a second time.
set_clock_latency 0 [all_clocks]

# Case analysis on test_mode cuts data paths here but lets clocks through the test clock muxes, so the
# shift phases would reach every register. They are kept apart from the functional clocks instead.
set test_clocks [get_clocks -quiet {scan_clk shift_clk*}]
if {[llength $test_clocks]} {
  set_clock_groups -physically_exclusive -group [get_clocks {clk cfg_clk}] -group $test_clocks
}

# the forwarded cfg_clk is a clock net, which the clock tree builder times
set forwarded [get_ports -quiet cfg_clk]
if {[llength $forwarded]} {
  set_false_path -to $forwarded
}

# Kit cells inside the clock wrappers keep their instance and pin names for the constraints. Module
# instances that share these names are left out, since dont_touch would freeze their logic.
set clock_cells {}
foreach cell [get_cells -quiet -hierarchical {*.u_icg *.u_buffer *.u_mux *.u_select_inverter}] {
  if {![get_property $cell is_hierarchical]} {
    lappend clock_cells $cell
  }
}
if {[llength $clock_cells]} {
  set_dont_touch $clock_cells
}
puts "clock cells kept: [llength $clock_cells]"

synthesize -effort high -stages $output/stages

# reports
report_results > $output/results.txt
report_design_area > $output/area.txt
report_cell_usage -flat > $output/cells.txt
report_checks -path_count 40 > $output/paths.txt
report_checks -path_count 400 -format end > $output/endpoints.txt
report_estimate -path_count 4 > $output/estimate.txt
report_check_types > $output/electrical.txt
report_self_check > $output/self_check.txt
write_register_record -flat $output/registers.tsv

# flavour mix, by the cell name suffix
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set report [open $output/flavours.txt w]
dict for {flavour count} $counts {
  puts $report [format "%-6s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %7d" total $total]
close $report

write_netlist $output/netlist.v
file copy -force constraints/$level/func.sdc $output/netlist.sdc
