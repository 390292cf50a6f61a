module sju_interlock #(
  parameter int QUIET_CYCLES = 4,
  parameter int CLEAR_CYCLES = 4,
  parameter int RELEASE_CYCLES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic fill_seen,
  input  logic bist_start,
  input  logic [15:0] stream_open,
  input  logic [15:0] lane_busy,
  input  logic memory_idle,
  input  logic fill_done,
  input  logic bist_finished,
  output logic refuse,
  output logic clear,
  output logic fill_enable,
  output logic bist_run,
  output logic load_pending,
  output logic fill_active,
  output logic bist_pending,
  output logic any_open,
  output logic [15:0] lane_busy_seen
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR,
    FILL,
    BIST,
    RELEASE
  } state_t;

  state_t state;
  state_t state_next;
  logic reset_n;
  logic [2:0] count;
  logic [2:0] count_next;
  logic fill_seen_reg;
  logic fill_done_reg;
  logic memory_idle_reg;
  logic bist_start_reg;
  logic bist_request;
  logic bist_request_next;
  logic load_is_fill;
  logic requested;
  logic quiet;

  // local reset copy
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // inputs from across the spine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_seen_reg <= 1'b0;
      fill_done_reg <= 1'b0;
      memory_idle_reg <= 1'b0;
      lane_busy_seen <= '1;
      bist_start_reg <= 1'b0;
    end else begin
      fill_seen_reg <= fill_seen;
      fill_done_reg <= fill_done;
      memory_idle_reg <= memory_idle;
      lane_busy_seen <= lane_busy;
      bist_start_reg <= bist_start;
    end
  end

  // requests
  // the start bit is a pulse of one cfg_clk cycle, two core cycles, so only its rising edge counts
  always_comb begin
    bist_request_next = bist_request;
    if (state == CLEAR && state_next == BIST) begin
      bist_request_next = 1'b0;
    end
    if (bist_start && !bist_start_reg) begin
      bist_request_next = 1'b1;
    end
  end

  assign requested = fill_seen_reg || bist_request;

  // the slots see refuse one cycle late and report an opened stream one cycle after that, so a stream that
  // slips in after refuse rises is seen within three cycles, inside the four-cycle quiet window
  assign quiet = !(|stream_open) && !(|lane_busy_seen) && memory_idle_reg;

  // sequence
  always_comb begin
    state_next = state;
    count_next = count;
    case (state)
      IDLE: begin
        if (requested) begin
          state_next = DRAIN;
          count_next = '0;
        end
      end
      DRAIN: begin
        if (!requested) begin
          state_next = IDLE;
        end else if (!quiet) begin
          count_next = '0;
        end else if (count == 3'(QUIET_CYCLES - 1)) begin
          state_next = CLEAR;
          count_next = '0;
        end else begin
          count_next = count + 1'b1;
        end
      end
      CLEAR: begin
        if (count == 3'(CLEAR_CYCLES - 1)) begin
          state_next = load_is_fill ? FILL : BIST;
          count_next = '0;
        end else begin
          count_next = count + 1'b1;
        end
      end
      FILL: begin
        if (fill_done_reg) begin
          state_next = RELEASE;
        end
      end
      BIST: begin
        if (bist_finished) begin
          state_next = RELEASE;
        end
      end
      // a load requested during the fill or the run goes on to drain, so the slots never reopen between
      RELEASE: begin
        if (count == 3'(RELEASE_CYCLES - 1)) begin
          state_next = requested ? DRAIN : IDLE;
          count_next = '0;
        end else begin
          count_next = count + 1'b1;
        end
      end
      default: begin
        state_next = IDLE;
        count_next = '0;
      end
    endcase
  end

  // state and outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      count <= '0;
      bist_request <= 1'b0;
      load_is_fill <= 1'b0;
      refuse <= 1'b1;
      clear <= 1'b0;
      fill_enable <= 1'b0;
      bist_run <= 1'b0;
      load_pending <= 1'b0;
      fill_active <= 1'b0;
      bist_pending <= 1'b0;
      any_open <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      bist_request <= bist_request_next;
      if (state == DRAIN && state_next == CLEAR) begin
        load_is_fill <= fill_seen_reg;
      end
      refuse <= (state_next != IDLE);
      clear <= (state_next == CLEAR) || (state_next == FILL) || (state_next == BIST);
      fill_enable <= (state_next == FILL);
      bist_run <= (state == CLEAR) && (state_next == BIST);
      load_pending <= (state_next == DRAIN);
      fill_active <= (state_next == FILL);
      bist_pending <= bist_request_next || (state_next == BIST);
      any_open <= |stream_open;
    end
  end

endmodule
