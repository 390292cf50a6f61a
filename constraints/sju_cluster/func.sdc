set period 714
set cfg_period [expr {2 * $period}]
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

# functional mode: every clock group and the AXI registers run from clk
set_case_analysis 0 [get_ports test_mode]

# scan muxes select functional data
set_case_analysis 0 [get_ports scan_en]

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
set core_clock [at_mean_arrival clk]
set cfg_clock [at_mean_arrival cfg_clk]

# leader
set_input_delay {*}$core_clock -max 290 [get_ports {leader_valid[*] leader_data[*] leader_last[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {leader_valid[*] leader_data[*] leader_last[*]}]
set_output_delay {*}$core_clock -max 290 [get_ports {leader_ready[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {leader_ready[*]}]

# fill
set_input_delay {*}$core_clock -max 360 [get_ports {fill_valid fill_data[*] fill_last}]
set_input_delay {*}$core_clock -min 0 [get_ports {fill_valid fill_data[*] fill_last}]
set_output_delay {*}$core_clock -max 360 [get_ports {fill_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {fill_ready}]

# tuple
set_input_delay {*}$core_clock -max 320 [get_ports {tuple_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {tuple_ready}]
set_output_delay {*}$core_clock -max 320 [get_ports {tuple_valid[*] tuple_data[*] tuple_last[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {tuple_valid[*] tuple_data[*] tuple_last[*]}]

# axi
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$cfg_clock -max 640 $axi_inputs
set_input_delay {*}$cfg_clock -min 0 $axi_inputs
set_output_delay {*}$cfg_clock -max 640 $axi_outputs
set_output_delay {*}$cfg_clock -min 0 $axi_outputs

# The forwarded cfg_clk is timed as data against the AXI registers' clock, each edge against the same edge.
# It must leave within 200 ps of their mean arrival, early or late, so that logic clocked from the port sees
# the AXI budgets.
set_output_delay {*}$cfg_clock -rise -max [expr {$cfg_period - 200}] [get_ports cfg_clk]
set_output_delay {*}$cfg_clock -rise -min 200 [get_ports cfg_clk]
set_output_delay {*}$cfg_clock -fall -clock_fall -max [expr {$cfg_period - 200}] -add_delay [get_ports cfg_clk]
set_output_delay {*}$cfg_clock -fall -clock_fall -min 200 -add_delay [get_ports cfg_clk]

# chains, at the 40% of the cycle that the test modes give them
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# rst_n is asynchronous and enters through the core reset synchronizer, so its delay is bounded instead
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]

# no hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous and enters through the configuration reset synchronizers
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]

# no hold check on the asynchronous configuration reset
set_false_path -hold -from [get_ports cfg_rst_n]

# test_mode gets no such bound. It is held by case analysis in every mode, so its synchronizer on scan_clk
# has no timed path, and a bound there would match nothing.
