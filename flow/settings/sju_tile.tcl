# libraries
set vt_flavors {R L SL}
set macro_views {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set ocv_derate 0.05

# floorplan
set target_utilization 0.72
set layout_growth 0.05
set utilization_tolerance 0.03
set core_margin 1.08
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_edge bottom
set pin_layer M5
set pin_end_margin 2.0
set pin_groups {
  leader  {leader_valid* leader_ready* leader_last* leader_data*}
  request {req_valid req_bank* req_row* req_tag* req_credit*}
  control {clk rst_n clear test_mode scan_en scan_in* scan_out* cfg_follower_count* cfg_lane_enable* lane_busy*}
  return  {ret_valid ret_tag* ret_data*}
  tuple   {tuple_valid* tuple_ready* tuple_last* tuple_data*}
}

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# power grid
set supply_pin_layer M6
set rail_layers {M1 M2}
set strap_m5 {width 0.12 pitch 5.4 offset 1.35}
set strap_m6 {width 0.288 pitch 10.8 offset 2.7}
set upper_layer_rc {}

# scan
set scan_enable_port scan_en

# 2.0 ns in the shift constraints
set scan_enable_cycles 2
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_balance 0.05
set scan_column 8.0
set scan_exclude {}
set scan_groups {
  clk {0 1 2 3}
}

# placement
set functional_clocks {clk}
set setup_margin 0
set place_density 0.78
set route_after_place 1
set routing_adjustment 0.25

# clock tree and timing repair at two corners
set port_buffer BUFx4_ASAP7_75t_SL
set timing_corners {slow fast}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set cts_setup_margin 25
set hold_margin 10
set hold_buffer BUFx2_ASAP7_75t_SL
set hold_buffer_delay 14
set hold_buffer_share 0.07

# routing
set route_hold_margin 5
set route_setup_floor -25
set route_hold_floor -20
set antenna_diode {}

# repair on the routed layout
set eco_setup_margin 8
set eco_hold_margin 6
set eco_setup_target 3
set eco_hold_target 3
set eco_rounds 4

# fill of every flavour, since a gap takes its neighbours' implant
set decap_cells {}
set filler_cells {}
foreach flavor $vt_flavors {
  lappend decap_cells {*}[lmap size {10 6 4 2 1} { string cat DECAPx $size _ASAP7_75t_ $flavor }]
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
