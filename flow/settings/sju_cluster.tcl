# libraries
set vt_flavors {R L SL}
set tile_views $::env(TILE_VIEWS)
set macro_views [list \
  $platform_dir/lef/fakeram_256x128.lef $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $tile_views/sju_tile.lef $tile_views/sju_tile_$corner.lib]
# Repair took the clock inverters for data, even on the chains' shift paths, which the chain check then
# cannot follow, so they are kept for clocks.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* CKINVDC*}
set ocv_derate 0.05

# floorplan
set aspect_ratio 1.5
set core_margin 1.08
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tile_master sju_tile
set tile_index_pattern {(\d+)\D*$}
set tile_channel 10.0
set north_band 12.0
set sram_master fakeram_256x128
set sram_index_pattern {g_bank\[(\d+)\]}
set band_height 38.0
set lower_band_height 70.0
set macro_halo {1.5 3.0}
set sram_pair_gap 0.054
set placement_grid 0.432
set west_port_registers {*u_clock_reset.u_core_reset.* u_interlock.fill_enable$* u_memory.u_fill.finished$*}
set east_port_registers {*u_clock_reset.u_east_port.* u_tuple_collect.g_slot*}
set east_strip_width 12.0
set synchronizer_box 6.0

# pins
set west_pins {leader_* fill_*}
set east_pins {tuple_*}
set north_pins {axi_* cfg_clk cfg_rst_n clk rst_n scan_clk scan_en test_mode scan_in* scan_out*}
set north_pin_span 120.0
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set supply_pin_layer M9
set rail_layers {M1 M2}
set strap_m5 {width 0.12 pitch 3.6 offset 0.9}
set strap_m6 {width 0.288 pitch 5.4 offset 2.7}
set strap_m7 {width 0.544 pitch 10.0 offset 2.5}
set strap_mesh {width 1.6 pitch 6.25 cut_pitch_m7 {0.156 0.156} cut_pitch_m8 {0.228 0.228}}
set sram_strap_m5 {width 0.12 pitch 3.0 offset 1.0}
set bump_pitch 50.0
set bump_pad 16.0
set upper_layer_rc {M8 0.0084 0.147 M9 0.0089 0.147}

# scan
set scan_enable_port scan_en

# 3.4 ns from the end of the tester's budget to the next phase 0 pulse
set scan_enable_cycles 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_balance 0.05
set scan_column 20.0

# synchronizers by the register names of their wrappers, then the divider and the phase counter
set scan_exclude {
  *.reset_stages* *.enable_stages* *.first_stage* *.sync_out*
  *u_clock_reset.divider_state* *u_clock_reset.phase_state*
}
set scan_groups {
  {*u_clock_reset.g_phase\[0\].u_shift_gate.u_icg} {32 33}
  {*u_clock_reset.g_phase\[1\].u_shift_gate.u_icg} {34 35}
  {*u_clock_reset.g_phase\[2\].u_shift_gate.u_icg} {36 37}
  {*u_clock_reset.g_phase\[3\].u_shift_gate.u_icg} {38 39}
}

# placement
set functional_clocks {clk cfg_clk}
set setup_margin 0
set place_density 0.50
set route_after_place 1
set routing_adjustment 0.25

# clock tree and timing repair at two corners
set timing_corners {slow fast}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set port_buffer BUFx4_ASAP7_75t_SL
set clock_max_skew 40
set clock_max_slew 60
set cts_setup_margin 15
set late_clock_registers {u_memory.g_bank*.u_bank.return_grant*}
set late_clock_buffer BUFx2_ASAP7_75t_R
set late_clock_stages 2
set hold_margin 10
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffer_delay 20
set hold_buffer_share 0.07

# routing
set route_hold_margin 5
set route_setup_floor -15
set route_hold_floor -20
set route_time_limit 3600
set antenna_diode {}

# repair on the routed layout
set eco_setup_margin 8
set eco_hold_margin 6
set eco_setup_target 3
set eco_hold_target 3
set eco_rounds 3

# fill
set decap_cells {}
set filler_cells {}
foreach flavor $vt_flavors {
  lappend decap_cells {*}[lmap size {10 6 4 2 1} { string cat DECAPx $size _ASAP7_75t_ $flavor }]
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
