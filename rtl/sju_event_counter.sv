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

  logic reset_n;
  logic [EVENTS-1:0] event_register;
  logic [SUM_BITS-1:0] total;
  logic [SUM_BITS-1:0] sum;
  logic clear_register;
  logic [8:0] low_total;
  logic [7:0] low;
  logic low_carry;
  logic [7:0] low_seen;
  logic [12:0] middle_total;
  logic [11:0] middle;
  logic middle_carry;
  logic [11:0] middle_seen;
  logic [7:0] low_delayed;
  logic [11:0] high;

  // local reset copy
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // event register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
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
    if (!reset_n) begin
      sum <= '0;
    end else begin
      sum <= total;
    end
  end

  // count
  // three stages: the low byte adds the sum, and the middle and high 12 bits each add the carry registered
  // by the stage below a cycle later. The lower parts are delayed to match, so the count shows the total of
  // two cycles earlier. A clear is a pulse of one cfg_clk cycle, two core cycles, so only its rising edge
  // counts
  assign low_total = {1'b0, low} + 9'(sum);
  assign middle_total = {1'b0, middle} + 13'(low_carry);

  always_ff @(posedge clk) begin
    if (!reset_n || (clear && !clear_register)) begin
      low <= '0;
      low_carry <= 1'b0;
      low_seen <= '0;
      middle <= '0;
      middle_carry <= 1'b0;
      middle_seen <= '0;
      low_delayed <= '0;
      high <= '0;
    end else begin
      low <= low_total[7:0];
      low_carry <= low_total[8];
      low_seen <= low;
      middle <= middle_total[11:0];
      middle_carry <= middle_total[12];
      middle_seen <= middle;
      low_delayed <= low_seen;
      high <= high + 12'(middle_carry);
    end
  end

  assign count = {high, middle_seen, low_delayed};

endmodule
