set period 714
set scan_period 1000
set shift_period 4000

# clk
create_clock -name clk -period $period [get_ports clk]

# cfg_clk is created on the buffer after the divider register, since a clock on the register's own output
# stops the tree builder
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 \
  [get_pins {u_clock_reset.u_cfg_buffer.u_buffer/Y}]

# scan_clk
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# phase 0 gate opens on Johnson state 00 and passes every fourth scan_clk pulse
create_generated_clock -name shift_clk0 -source [get_ports scan_clk] -master_clock scan_clk -edges {1 2 9} \
  [get_pins {u_clock_reset.g_phase[0].u_shift_gate.u_icg/GCLK}]

# phase 1 gate on state 01, one scan_clk period after phase 0
create_generated_clock -name shift_clk1 -source [get_ports scan_clk] -master_clock scan_clk -edges {3 4 11} \
  [get_pins {u_clock_reset.g_phase[1].u_shift_gate.u_icg/GCLK}]

# phase 2 gate on state 11, two scan_clk periods after phase 0
create_generated_clock -name shift_clk2 -source [get_ports scan_clk] -master_clock scan_clk -edges {5 6 13} \
  [get_pins {u_clock_reset.g_phase[2].u_shift_gate.u_icg/GCLK}]

# phase 3 gate on state 10, three scan_clk periods after phase 0
create_generated_clock -name shift_clk3 -source [get_ports scan_clk] -master_clock scan_clk -edges {7 8 15} \
  [get_pins {u_clock_reset.g_phase[3].u_shift_gate.u_icg/GCLK}]

# uncertainty
set setup_uncertainty 20
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test modes: each clock group and the AXI registers run from a shift phase
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# The tester drives every functional input once a cycle, after phase 0, and samples every functional output
# before phase 3. A port serves registers of several phases, so it gets a tenth of the phase and the rest of
# the 1 ns between phases is left to the logic.
set tester_budget [expr {0.1 * $shift_period}]
set drive_clock [at_mean_arrival shift_clk0]
set sample_clock [at_mean_arrival shift_clk3]
set functional_inputs [get_ports {leader_valid[*] leader_data[*] leader_last[*] fill_valid fill_data[*] fill_last
  tuple_ready axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid
  axi_rready}]
set functional_outputs [get_ports {leader_ready[*] fill_ready tuple_valid[*] tuple_data[*] tuple_last[*]
  axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$drive_clock -max $tester_budget $functional_inputs
set_input_delay {*}$drive_clock -min 0 $functional_inputs
set_output_delay {*}$sample_clock -max $tester_budget $functional_outputs
set_output_delay {*}$sample_clock -min 0 $functional_outputs

# The forwarded AXI phase on cfg_clk is sampled in the same way, each edge against the same edge of phase 3,
# because the pulse falls half a scan_clk period after it rises.
set_output_delay {*}$sample_clock -rise -max $tester_budget [get_ports cfg_clk]
set_output_delay {*}$sample_clock -rise -min 0 [get_ports cfg_clk]
set_output_delay {*}$sample_clock -fall -clock_fall -max $tester_budget -add_delay [get_ports cfg_clk]
set_output_delay {*}$sample_clock -fall -clock_fall -min 0 -add_delay [get_ports cfg_clk]

# chains: bits 4t+c belong to tile t on phase t mod 4, bits 32+2k and 33+2k to the top's chains on phase k
set scan_budget [expr {0.4 * $shift_period}]
foreach phase {0 1 2 3} {
  set chain_clock [at_mean_arrival shift_clk$phase]
  set bits {}
  foreach tile [list $phase [expr {$phase + 4}]] {
    foreach chain {0 1 2 3} {
      lappend bits [expr {4 * $tile + $chain}]
    }
  }
  lappend bits [expr {32 + 2 * $phase}] [expr {33 + 2 * $phase}]
  set chain_inputs [get_ports [lmap bit $bits {format {scan_in[%d]} $bit}]]
  set chain_outputs [get_ports [lmap bit $bits {format {scan_out[%d]} $bit}]]
  set_input_delay {*}$chain_clock -max $scan_budget $chain_inputs
  set_input_delay {*}$chain_clock -min 0 $chain_inputs
  set_output_delay {*}$chain_clock -max $scan_budget $chain_outputs
  set_output_delay {*}$chain_clock -min 0 $chain_outputs
}

# scan_en changes only while scan_clk is paused. The tester stops scan_clk low after a phase 3 pulse,
# drives scan_en within the scan budget and restarts scan_clk four periods later than it would have, so
# the next pulse of every phase comes one shift period late. Setup is therefore taken at the second edge
# of each phase, and hold stays at the phase 3 pulse before the change. The cluster testbench fails any
# change of scan_en in test mode outside such a pause.
set pause_clock [at_mean_arrival shift_clk3]
set_input_delay {*}$pause_clock -max $scan_budget [get_ports scan_en]
set_input_delay {*}$pause_clock -min 0 [get_ports scan_en]
set_multicycle_path -setup -end 2 -from [get_ports scan_en]
set_multicycle_path -hold -end 1 -from [get_ports scan_en]

# rst_n is asynchronous and enters through the core reset synchronizer, so its delay is bounded instead
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_n]

# no hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous and enters through the configuration reset synchronizers
set_max_delay -ignore_clock_latency $shift_period -from [get_ports cfg_rst_n]

# no hold check on the asynchronous configuration reset
set_false_path -hold -from [get_ports cfg_rst_n]

# test_mode gets no such bound. It is held by case analysis in every mode, so its synchronizer on scan_clk
# has no timed path, and a bound there would match nothing.

# The reset synchronizers and the divider stay on clk, which is asynchronous to the shift phases and held
# still while they run. Their paths into phase registers and port gates are bounded by one phase.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] \
  -to [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]

# no hold check from clk into the shift phases, which are asynchronous to it
set_false_path -hold -from [get_clocks clk] -to [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
