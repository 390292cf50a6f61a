module sju_tuple_collect (
  input  logic [3:0] clk_group,
  input  logic [3:0] group_reset_n,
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

    sju_skid_buffer #(
      .WIDTH(33)
    ) u_buffer (
      .clk(clk_group[GROUP]),
      .rst_n(group_reset_n[GROUP]),
      .allow(1'b1),
      .in_valid(tile_tuple_valid[slot]),
      .in_ready(tile_tuple_ready[slot]),
      .in_data({tile_tuple_last[slot], tile_tuple_data[32*slot +: 32]}),
      .out_valid(valid_register[slot]),
      .out_ready(tuple_ready),
      .out_data({tuple_last[slot], tuple_data[32*slot +: 32]})
    );

    // records that left the port
    logic hit_register;
    logic end_register;

    always_ff @(posedge clk_group[GROUP]) begin
      if (!group_reset_n[GROUP]) begin
        hit_register <= 1'b0;
        end_register <= 1'b0;
      end else begin
        hit_register <= valid_register[slot] && tuple_ready && !tuple_last[slot];
        end_register <= valid_register[slot] && tuple_ready && tuple_last[slot];
      end
    end

    assign hit_sent[slot] = hit_register;
    assign end_sent[slot] = end_register;
  end

  // port gating
  assign tuple_valid = valid_register & {16{port_enable}};

endmodule
