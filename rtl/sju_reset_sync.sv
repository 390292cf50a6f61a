module sju_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic port_enable,
  output logic reset_n
);

  logic [1:0] enable_stages;
  logic [1:0] reset_stages;

  // port gate: asserted at once, released on the clock
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      enable_stages <= 2'b00;
    end else begin
      enable_stages <= {enable_stages[0], reset_stages[1]};
    end
  end

  assign port_enable = enable_stages[1];

  // logic reset: asserted at once, released on the clock
  // Asserting it with rst_n keeps a reset that is low across a single clk edge low at three edges, which
  // every unit needs to overlap the one-edge stagger between the top units and the tiles.
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      reset_stages <= 2'b00;
    end else begin
      reset_stages <= {reset_stages[0], 1'b1};
    end
  end

  assign reset_n = reset_stages[1];

endmodule
