module sju_clock_reset #(
  parameter int AXI_GROUP = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  output logic [3:0] clk_group,
  output logic cfg_clock,
  output logic west_port_enable,
  output logic east_port_enable,
  output logic cfg_port_enable,
  output logic core_reset_n,
  output logic [7:0] tile_reset_n,
  output logic cfg_reset_n,
  output logic cfg_clock_high
);

  logic core_reset_sync;
  logic cfg_reset_sync;
  logic cfg_reset_delayed;
  logic unused_east_reset;
  logic divider_state;
  logic divided_clock;
  logic test_sync;
  logic [1:0] phase_state;
  logic [3:0] phase_enable;
  logic [3:0] shift_clk;

  // reset synchronizers
  sju_reset_sync u_core_reset (
    .clk(clk),
    .reset_n_async(rst_n),
    .port_enable(west_port_enable),
    .reset_n(core_reset_sync)
  );

  // the tuple port is at the far edge from the leader and fill ports, so it has its own gate
  sju_reset_sync u_east_port (
    .clk(clk),
    .reset_n_async(rst_n),
    .port_enable(east_port_enable),
    .reset_n(unused_east_reset)
  );

  // cfg_rst_n reaches the cfg logic through a synchronizer on clk, which never stops, because cfg_clk is
  // held while both resets are low. Two more stages keep the cfg reset low over the first cfg_clk edge after
  // the divider restarts
  sju_sync #(
    .WIDTH(1)
  ) u_cfg_reset (
    .clk(clk),
    .async_in(cfg_rst_n),
    .sync_out(cfg_reset_sync)
  );

  sju_sync #(
    .WIDTH(1)
  ) u_cfg_reset_delay (
    .clk(clk),
    .async_in(cfg_reset_sync),
    .sync_out(cfg_reset_delayed)
  );

  // the AXI handshake gate is released on cfg_clk so that the ports are timed from cfg_clk alone. Its
  // release lags the cfg logic reset by a few cfg_clk cycles
  // cfg_clk is held while both resets are low, so this gate clears all its stages asynchronously
  sju_port_gate u_cfg_port (
    .clk(cfg_clock),
    .reset_n_async(cfg_rst_n),
    .port_enable(cfg_port_enable)
  );

  // cfg_clk divider
  // held at 0 only while both domains are in reset, which gives it a known phase at power-up and lets
  // either domain be reset alone without stopping cfg_clk
  always_ff @(posedge clk) begin
    if (!core_reset_sync && !cfg_reset_sync) begin
      divider_state <= 1'b0;
    end else begin
      divider_state <= !divider_state;
    end
  end

  sju_clock_buffer u_cfg_buffer (
    .clk_in(divider_state),
    .clk_out(divided_clock)
  );

  // scan phase generator
  // scan_clk is stopped whenever test_mode changes, so the synchronizer is cleared by test_mode itself.
  // Every entry then starts from a cleared synchronizer, and the counter is set to 00 on the first edges.
  sju_clear_sync u_test_sync (
    .clk(scan_clk),
    .clear_n(test_mode),
    .sync_out(test_sync)
  );

  // johnson counter 00, 01, 11, 10
  always_ff @(posedge scan_clk) begin
    if (!test_sync) begin
      phase_state <= 2'b00;
    end else begin
      phase_state <= {phase_state[0], !phase_state[1]};
    end
  end

  assign phase_enable[0] = test_sync && (phase_state == 2'b00);
  assign phase_enable[1] = test_sync && (phase_state == 2'b01);
  assign phase_enable[2] = test_sync && (phase_state == 2'b11);
  assign phase_enable[3] = test_sync && (phase_state == 2'b10);

  // the gates' test enable is tied low, since scan_en would otherwise open every phase at once
  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    sju_clock_gate u_shift_gate (
      .clk(scan_clk),
      .enable(phase_enable[phase]),
      .test_enable(1'b0),
      .gated_clk(shift_clk[phase])
    );
  end

  // test clock selection
  for (genvar group = 0; group < 4; group++) begin : g_group
    sju_clock_mux u_group_mux (
      .clk_functional(clk),
      .clk_test(shift_clk[group]),
      .select_test(test_mode),
      .clk_out(clk_group[group])
    );
  end

  sju_clock_mux u_cfg_mux (
    .clk_functional(divided_clock),
    .clk_test(shift_clk[AXI_GROUP]),
    .select_test(test_mode),
    .clk_out(cfg_clock)
  );

  // every unit registers the synchronized reset again on its own phase, so no reset net spans the die
  assign core_reset_n = core_reset_sync;

  // tile resets
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile_reset
    logic reset_register;

    always_ff @(posedge clk_group[tile % 4]) begin
      reset_register <= core_reset_sync;
    end

    assign tile_reset_n[tile] = reset_register;
  end

  always_ff @(posedge cfg_clock) begin
    cfg_reset_n <= cfg_reset_delayed;
  end

  // the next clk edge lowers cfg_clk
  assign cfg_clock_high = divider_state;

endmodule
