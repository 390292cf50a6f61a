module sju_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic port_enable,
  output logic reset_n
);

  logic [1:0] enable_stages;
  logic [1:0] reset_stages;

  // asserted at once, released on the clock: gates the port handshakes only
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      enable_stages <= 2'b00;
    end else begin
      enable_stages <= {enable_stages[0], reset_stages[1]};
    end
  end

  assign port_enable = enable_stages[1];

  // both edges synchronized: drives the synchronous resets of the logic
  always_ff @(posedge clk) begin
    reset_stages <= {reset_stages[0], reset_n_async};
  end

  assign reset_n = reset_stages[1];

endmodule
