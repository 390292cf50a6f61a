module sju_event_counter #(
  parameter int EVENTS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [EVENTS-1:0] events,
  input  logic clear,
  output logic [31:0] count
);

  localparam int SUM_BITS = $clog2(EVENTS + 1);

  logic [EVENTS-1:0] event_register;
  logic [SUM_BITS-1:0] total;
  logic [SUM_BITS-1:0] sum;
  logic clear_register;

  // event register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_register <= '0;
      clear_register <= 1'b0;
    end else begin
      event_register <= events;
      clear_register <= clear;
    end
  end

  // event sum
  always_comb begin
    total = '0;
    for (int index = 0; index < EVENTS; index++) begin
      total = total + SUM_BITS'(event_register[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= total;
    end
  end

  // count
  // A clear is a pulse of one cfg_clk cycle, two core cycles, so only its rising edge counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear && !clear_register) begin
      count <= '0;
    end else begin
      count <= count + 32'(sum);
    end
  end

endmodule
