module sju_leader_dist (
  input  logic [3:0] clk_group,
  input  logic rst_n,
  input  logic port_enable,
  input  logic refuse,
  input  logic [15:0] leader_valid,
  output logic [15:0] leader_ready,
  input  logic [511:0] leader_data,
  input  logic [15:0] leader_last,
  output logic [15:0] tile_leader_valid,
  input  logic [15:0] tile_leader_ready,
  output logic [511:0] tile_leader_data,
  output logic [15:0] tile_leader_last,
  input  logic [15:0] end_sent,
  output logic [15:0] stream_open,
  output logic [15:0] leader_taken
);

  logic [15:0] ready_register;

  // one slot per lane, on its tile's phase
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    localparam int GROUP = (slot / 2) % 4;

    sju_leader_slot u_slot (
      .clk(clk_group[GROUP]),
      .rst_n(rst_n),
      .refuse(refuse),
      .leader_valid(leader_valid[slot]),
      .leader_ready(ready_register[slot]),
      .leader_data(leader_data[32*slot +: 32]),
      .leader_last(leader_last[slot]),
      .tile_valid(tile_leader_valid[slot]),
      .tile_ready(tile_leader_ready[slot]),
      .tile_data(tile_leader_data[32*slot +: 32]),
      .tile_last(tile_leader_last[slot]),
      .end_sent(end_sent[slot]),
      .stream_open(stream_open[slot]),
      .leader_taken(leader_taken[slot])
    );
  end

  // port gating
  assign leader_ready = ready_register & {16{port_enable}};

endmodule
