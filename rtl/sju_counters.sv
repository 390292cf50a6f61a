module sju_counters (
  input  logic clk,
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

  logic [15:0] leader_events;
  logic [15:0] hit_events;
  logic [15:0] end_events;
  logic [7:0] request_events;
  logic [4:0] leader_sum;
  logic [4:0] hit_sum;
  logic [4:0] end_sum;
  logic [3:0] request_sum;
  logic [4:0] leader_total;
  logic [4:0] hit_total;
  logic [4:0] end_total;
  logic [3:0] request_total;
  logic [3:0] clear_reg;
  logic [3:0] clear_pulse;

  // event registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leader_events <= '0;
      hit_events <= '0;
      end_events <= '0;
      request_events <= '0;
      clear_reg <= '0;
    end else begin
      leader_events <= leader_taken;
      hit_events <= hit_sent;
      end_events <= end_sent;
      request_events <= request_valid;
      clear_reg <= clear;
    end
  end

  // A clear is a pulse of one cfg_clk cycle, two core cycles, so only its rising edge counts.
  assign clear_pulse = clear & ~clear_reg;

  // event sums
  always_comb begin
    leader_total = '0;
    hit_total = '0;
    end_total = '0;
    request_total = '0;
    for (int slot = 0; slot < 16; slot++) begin
      leader_total = leader_total + 5'(leader_events[slot]);
      hit_total = hit_total + 5'(hit_events[slot]);
      end_total = end_total + 5'(end_events[slot]);
    end
    for (int tile = 0; tile < 8; tile++) begin
      request_total = request_total + 4'(request_events[tile]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leader_sum <= '0;
      hit_sum <= '0;
      end_sum <= '0;
      request_sum <= '0;
    end else begin
      leader_sum <= leader_total;
      hit_sum <= hit_total;
      end_sum <= end_total;
      request_sum <= request_total;
    end
  end

  // counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leader_count <= '0;
      tuple_count <= '0;
      end_count <= '0;
      request_count <= '0;
    end else begin
      leader_count <= clear_pulse[0] ? '0 : leader_count + 32'(leader_sum);
      tuple_count <= clear_pulse[1] ? '0 : tuple_count + 32'(hit_sum);
      end_count <= clear_pulse[2] ? '0 : end_count + 32'(end_sum);
      request_count <= clear_pulse[3] ? '0 : request_count + 32'(request_sum);
    end
  end

endmodule
