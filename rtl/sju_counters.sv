module sju_counters #(
  parameter int LEADER_GROUP = 0,
  parameter int TUPLE_GROUP = 0,
  parameter int END_GROUP = 0,
  parameter int REQUEST_GROUP = 0
) (
  input  logic [3:0] clk_group,
  input  logic rst_n,
  input  logic [15:0] leader_taken,
  input  logic [15:0] hit_sent,
  input  logic [15:0] end_sent,
  input  logic [7:0] request_valid,
  input  logic [3:0] clear,
  output logic [31:0] leader_count,
  output logic [31:0] tuple_count,
  output logic [31:0] end_count,
  output logic [31:0] request_count
);

  // one counter per phase given, to even out the top scan chains
  sju_event_counter #(
    .EVENTS(16)
  ) u_leader (
    .clk(clk_group[LEADER_GROUP]),
    .rst_n(rst_n),
    .events(leader_taken),
    .clear(clear[0]),
    .count(leader_count)
  );

  sju_event_counter #(
    .EVENTS(16)
  ) u_tuple (
    .clk(clk_group[TUPLE_GROUP]),
    .rst_n(rst_n),
    .events(hit_sent),
    .clear(clear[1]),
    .count(tuple_count)
  );

  sju_event_counter #(
    .EVENTS(16)
  ) u_end (
    .clk(clk_group[END_GROUP]),
    .rst_n(rst_n),
    .events(end_sent),
    .clear(clear[2]),
    .count(end_count)
  );

  sju_event_counter #(
    .EVENTS(8)
  ) u_request (
    .clk(clk_group[REQUEST_GROUP]),
    .rst_n(rst_n),
    .events(request_valid),
    .clear(clear[3]),
    .count(request_count)
  );

endmodule
