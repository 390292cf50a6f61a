module sju_tuple_collect (
  input  logic [3:0] clk_group,
  input  logic rst_n,
  input  logic port_enable,
  input  logic [15:0] tile_tuple_valid,
  output logic [15:0] tile_tuple_ready,
  input  logic [511:0] tile_tuple_data,
  input  logic [15:0] tile_tuple_last,
  output logic [15:0] tuple_valid,
  input  logic tuple_ready,
  output logic [511:0] tuple_data,
  output logic [15:0] tuple_last,
  output logic [15:0] hit_sent,
  output logic [15:0] end_sent
);

  logic [15:0] valid_register;

  // one slot per lane, on its tile's phase
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    localparam int GROUP = (slot / 2) % 4;

    sju_tuple_slot u_slot (
      .clk(clk_group[GROUP]),
      .rst_n(rst_n),
      .tile_valid(tile_tuple_valid[slot]),
      .tile_ready(tile_tuple_ready[slot]),
      .tile_data(tile_tuple_data[32*slot +: 32]),
      .tile_last(tile_tuple_last[slot]),
      .tuple_valid(valid_register[slot]),
      .tuple_ready(tuple_ready),
      .tuple_data(tuple_data[32*slot +: 32]),
      .tuple_last(tuple_last[slot]),
      .hit_sent(hit_sent[slot]),
      .end_sent(end_sent[slot])
    );
  end

  // port gating
  assign tuple_valid = valid_register & {16{port_enable}};

endmodule
