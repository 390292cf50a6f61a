module sju_tile_config (
  input  logic [3:0] clk_group,
  input  logic [7:0] tile_reset_n,
  input  logic clear,
  input  logic [15:0] lane_enable,
  input  logic [14:0] follower_count,
  output logic [7:0] tile_clear,
  output logic [15:0] tile_lane_enable,
  output logic [119:0] tile_follower_count
);

  // one copy per tile, on its phase
  // the configuration copies follow the cfg registers every cycle, and lanes latch them at a stream's first
  // leader, so they need no reset
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    logic clear_register;
    logic [1:0] enable_register;
    logic [14:0] count_register;

    always_ff @(posedge clk_group[tile % 4]) begin
      if (!tile_reset_n[tile]) begin
        clear_register <= 1'b0;
      end else begin
        clear_register <= clear;
      end
    end

    always_ff @(posedge clk_group[tile % 4]) begin
      enable_register <= lane_enable[2*tile +: 2];
      count_register <= follower_count;
    end

    assign tile_clear[tile] = clear_register;
    assign tile_lane_enable[2*tile +: 2] = enable_register;
    assign tile_follower_count[15*tile +: 15] = count_register;
  end

endmodule
