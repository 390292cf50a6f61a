set period 4000

# clocks
create_clock -name clk -period $period [get_ports clk]
set setup_uncertainty 20
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test modes hold test_mode high
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set tile_clock [at_mean_arrival clk]

# The tile has 120 ps from its clock to an output and 150 ps from an input to the edge. The clock
# uncertainty comes out of the spine's share, so it is taken off the outside delays here.
set input_budget [expr {$period - 150 - $setup_uncertainty}]
set output_budget [expr {$period - 120 - $setup_uncertainty}]

# leader
set_input_delay {*}$tile_clock -max $input_budget [get_ports {leader_valid[*] leader_data[*] leader_last[*]}]
set_input_delay {*}$tile_clock -min 0 [get_ports {leader_valid[*] leader_data[*] leader_last[*]}]
set_output_delay {*}$tile_clock -max $output_budget [get_ports {leader_ready[*]}]
set_output_delay {*}$tile_clock -min 0 [get_ports {leader_ready[*]}]

# tuple
set_input_delay {*}$tile_clock -max $input_budget [get_ports {tuple_ready[*]}]
set_input_delay {*}$tile_clock -min 0 [get_ports {tuple_ready[*]}]
set_output_delay {*}$tile_clock -max $output_budget [get_ports {tuple_valid[*] tuple_data[*] tuple_last[*]}]
set_output_delay {*}$tile_clock -min 0 [get_ports {tuple_valid[*] tuple_data[*] tuple_last[*]}]

# line requests and credits
set_input_delay {*}$tile_clock -max $input_budget [get_ports {req_credit[*]}]
set_input_delay {*}$tile_clock -min 0 [get_ports {req_credit[*]}]
set_output_delay {*}$tile_clock -max $output_budget [get_ports {req_valid req_bank[*] req_row[*] req_tag[*]}]
set_output_delay {*}$tile_clock -min 0 [get_ports {req_valid req_bank[*] req_row[*] req_tag[*]}]

# line returns
set_input_delay {*}$tile_clock -max $input_budget [get_ports {ret_valid ret_tag[*] ret_data[*]}]
set_input_delay {*}$tile_clock -min 0 [get_ports {ret_valid ret_tag[*] ret_data[*]}]

# reset, clear, configuration and status
set_input_delay {*}$tile_clock -max $input_budget [get_ports {rst_n clear cfg_follower_count[*] cfg_lane_enable[*]}]
set_input_delay {*}$tile_clock -min 0 [get_ports {rst_n clear cfg_follower_count[*] cfg_lane_enable[*]}]
set_output_delay {*}$tile_clock -max $output_budget [get_ports {lane_busy[*]}]
set_output_delay {*}$tile_clock -min 0 [get_ports {lane_busy[*]}]

# test
set_input_delay {*}$tile_clock -max $input_budget [get_ports {test_mode}]
set_input_delay {*}$tile_clock -min 0 [get_ports {test_mode}]

# scan_en changes only in a pause of scan_clk that puts off the next pulse of every phase by one shift
# period. It reaches a tile on phase 0 at most 3.0 ns + 1.6 ns (the tester) + 1.4 ns (the top's wiring)
# after the tile's last edge, and the next edge comes two periods after that one, so setup is taken there.
# Hold stays at the edge before the change, which on phase 3 comes with the change itself. The cluster
# testbench fails any change of scan_en in test mode outside such a pause.
set_input_delay {*}$tile_clock -max 6000 [get_ports {scan_en}]
set_input_delay {*}$tile_clock -min 0 [get_ports {scan_en}]
set_multicycle_path -setup -end 2 -from [get_ports scan_en]
set_multicycle_path -hold -end 1 -from [get_ports scan_en]

# chains: the top keeps 40% of the phase at its ports and 30% for its wiring, so the tile has 30%
set scan_budget [expr {0.7 * $period}]
set_input_delay {*}$tile_clock -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$tile_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$tile_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$tile_clock -min 0 [get_ports {scan_out[*]}]
