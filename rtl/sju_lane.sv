module sju_lane
  import sju_pkg::*;
#(
  parameter int LEADER_DEPTH = 8,
  parameter int TUPLE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  input  logic leader_valid,
  input  logic [COORD_BITS-1:0] leader_data,
  input  logic leader_last,
  output logic leader_pop,

  output logic tuple_valid,
  input  logic tuple_ready,
  output logic [COORD_BITS-1:0] tuple_data,
  output logic tuple_last,

  output logic request_valid,
  output logic [BANK_BITS+ROW_BITS-1:0] request_line,
  output logic [ENTRY_BITS-1:0] request_entry,
  input  logic request_grant,

  input  logic [ROB_ENTRIES-1:0] return_write,
  input  logic [LINE_BITS-1:0] return_data,

  input  logic [COUNT_BITS-1:0] follower_count,
  input  logic lane_enable,

  output logic busy,
  output logic active
);

  localparam int QUEUE_ENTRIES = ROB_STREAM_ENTRIES;
  localparam int NEXT_ENTRIES = ROB_ENTRIES - ROB_STREAM_ENTRIES;
  localparam int QUEUE_BITS = $clog2(QUEUE_ENTRIES);
  localparam int STEP_BITS = LINE_INDEX_BITS + 2;
  localparam int HELD_BITS = $clog2(TUPLE_DEPTH + 1);
  localparam int REQUEST_LINE_BITS = BANK_BITS + ROW_BITS;
  localparam logic [3:0] GALLOP_SCANS = 4'd8;
  localparam logic [LINE_INDEX_BITS-1:0] GALLOP_SPAN = 13'd8;
  localparam logic [LINE_INDEX_BITS-1:0] GALLOP_ROOM = 13'd11;
  localparam logic [STEP_BITS-1:0] GALLOP_FIRST_STEP = 15'd5;
  localparam logic [LINE_INDEX_BITS-1:0] LAST_ARRAY_LINE = 13'd4095;

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_PENDING,
    ENTRY_RETURNED,
    ENTRY_DROPPED
  } entry_state_t;

  typedef enum logic [2:0] {
    MODE_SCAN,
    MODE_STEP,
    MODE_ISSUE,
    MODE_WAIT,
    MODE_DECIDE
  } mode_t;

  // leader fifo and head register
  logic queued_valid;
  logic queued_ready;
  logic [COORD_BITS:0] queued_data;
  logic head_valid;
  logic head_last;
  logic [COORD_BITS-1:0] head_coord;
  logic consume;

  /* verilator lint_off PINCONNECTEMPTY */
  sju_fifo #(
    .WIDTH(COORD_BITS + 1),
    .DEPTH(LEADER_DEPTH)
  ) u_leaders (
    .clk(clk),
    .rst_n(rst_n),
    .push_valid(leader_valid),
    .push_ready(),
    .push_data({leader_last, leader_data}),
    .pop_valid(queued_valid),
    .pop_ready(queued_ready),
    .pop_data(queued_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign queued_ready = !head_valid || consume;
  assign leader_pop = queued_valid && queued_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (leader_pop) begin
      head_valid <= 1'b1;
    end else if (consume) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (leader_pop) begin
      head_last <= queued_data[COORD_BITS];
      head_coord <= queued_data[COORD_BITS-1:0];
    end
  end

  // stream state
  logic open;
  logic enabled;
  logic [LINE_INDEX_BITS-1:0] first_invalid_line;
  logic [LINE_INDEX_BITS-1:0] last_line;
  logic [LINE_INDEX_BITS-1:0] limit_line;
  logic [LINE_INDEX_BITS-1:0] room_line;
  logic room_possible;
  logic [1:0] partial_entries;
  logic [LEADER_INDEX_BITS-1:0] leader_index;
  logic [LEADER_INDEX_BITS-1:0] end_count;
  logic end_pending;
  logic [HELD_BITS-1:0] tuple_held;

  // window
  logic [LINE_COORDS-1:0][LINE_BITS-1:0] window;
  logic [LINE_INDEX_BITS-1:0] base;
  logic [2:0] offset;
  logic [LINE_COORDS-1:0] line_full;
  logic [LINE_COORDS-1:0] line_partial;
  logic [LINE_COORDS-1:0] line_last;
  logic [3:0] scan_count;

  // reorder buffer
  logic [LINE_BITS-1:0] rob_data [ROB_ENTRIES];
  entry_state_t rob_state [ROB_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] entry_ge;
  logic [QUEUE_ENTRIES-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0] queue_count;
  logic [LINE_INDEX_BITS-1:0] next_line;
  logic next_past_limit;

  // gallop
  mode_t mode;
  logic [LINE_INDEX_BITS-1:0] gallop_low;
  logic [LINE_INDEX_BITS-1:0] gallop_high;
  logic [STEP_BITS-1:0] gallop_step;
  logic gallop_grow;
  logic [STEP_BITS-1:0] probe_next;
  logic [2:0] probes_issued;
  logic [LINE_INDEX_BITS-1:0] probe_line [LINE_COORDS];
  logic [QUEUE_BITS-1:0] round_base;

  // compare
  logic found;
  logic [1:0] found_line;
  logic hit;
  logic [1:0] hit_entry;

  sju_lane_compare u_compare (
    .window(window),
    .offset(offset),
    .line_full(line_full),
    .line_partial(line_partial),
    .line_last(line_last),
    .partial_entries(partial_entries),
    .leader(head_coord),
    .found(found),
    .found_line(found_line),
    .hit(hit),
    .hit_entry(hit_entry)
  );

  logic tuple_space;
  logic compare_go;
  logic resolved;
  logic passed;
  logic discard;
  logic stream_done;

  assign tuple_space = tuple_held != HELD_BITS'(TUPLE_DEPTH);
  assign compare_go = open && enabled && head_valid && tuple_space && (mode == MODE_SCAN);
  assign resolved = compare_go && found;
  assign passed = compare_go && !found;
  assign discard = open && !enabled && head_valid;
  assign consume = resolved || discard;
  assign stream_done = consume && head_last;

  // stream start
  logic next_ready;
  logic end_advance;
  logic start;
  logic start_load;

  // a line returning in this cycle counts, and goes straight into the window
  always_comb begin
    next_ready = 1'b1;
    for (int entry = QUEUE_ENTRIES; entry < ROB_ENTRIES; entry++) begin
      next_ready = next_ready && ((rob_state[entry] == ENTRY_RETURNED) || return_write[entry]);
    end
  end

  assign end_advance = end_pending && tuple_space;
  assign start = !open && head_valid && !clear && (!end_pending || end_advance) && (!lane_enable || next_ready);
  assign start_load = start && lane_enable;

  // count limits for the new stream
  logic [LINE_INDEX_BITS-1:0] count_lines;
  logic [LINE_INDEX_BITS-1:0] count_last_line;
  logic [LINE_INDEX_BITS-1:0] count_limit_line;
  logic count_partial;

  assign count_lines = follower_count[COUNT_BITS-1:2];
  assign count_last_line = count_lines[LINE_INDEX_BITS-1] ? LAST_ARRAY_LINE : count_lines;
  assign count_partial = follower_count[1:0] != 2'd0;
  assign count_limit_line = count_lines + LINE_INDEX_BITS'(count_partial);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      enabled <= 1'b0;
      first_invalid_line <= '0;
      last_line <= '0;
      limit_line <= '0;
      room_line <= '0;
      room_possible <= 1'b0;
      partial_entries <= '0;
    end else if (start) begin
      open <= 1'b1;
      enabled <= lane_enable;
      first_invalid_line <= count_lines;
      last_line <= count_last_line;
      limit_line <= count_limit_line;
      room_line <= count_last_line - GALLOP_ROOM;
      room_possible <= count_last_line > GALLOP_ROOM;
      partial_entries <= follower_count[1:0];
    end else if (stream_done) begin
      open <= 1'b0;
    end
  end

  // leader index and end record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leader_index <= '0;
      end_pending <= 1'b0;
      end_count <= '0;
    end else begin
      if (start) begin
        leader_index <= '0;
      end else if (consume) begin
        leader_index <= leader_index + 1'b1;
      end
      if (stream_done) begin
        end_pending <= 1'b1;
        end_count <= leader_index + 1'b1;
      end else if (end_advance) begin
        end_pending <= 1'b0;
      end
    end
  end

  // window slide
  logic [QUEUE_ENTRIES-1:0] entry_ready;
  logic queue_head_ready;
  logic queue_head_returning;
  logic next_local;
  logic slide_possible;
  logic gallop_start;
  logic gallop_finish;
  logic slide;
  logic slide_from_queue;
  logic [LINE_INDEX_BITS-1:0] gallop_room;
  logic gallop_fits;

  // The head line can slide in from the return register in the cycle it is written into the buffer.
  // The head is kept one-hot, so that its select reaches the 128 window bits through an AND-OR only.
  always_comb begin
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      entry_ready[entry] = rob_state[entry] == ENTRY_RETURNED;
    end
  end

  assign queue_head_ready = |(queue_head & entry_ready);
  assign queue_head_returning = |(queue_head & return_write[QUEUE_ENTRIES-1:0]);
  assign next_local = (queue_count == '0) && next_past_limit;
  assign slide_possible = open && enabled && (mode == MODE_SCAN) && (offset != 3'd0)
                          && (((queue_count != '0) && (queue_head_ready || queue_head_returning)) || next_local);

  // After eight slides in a row past the leader the window holds still while its new last line is compared
  // (gallop_hold), and a leader that passes it too starts the gallop in the next cycle, with the offset at 4,
  // whether or not the next line is there. The hold and the start come from registers only, so the compare
  // result does not reach the slide.
  // The room test compares base with a limit latched at the start, since base never passes last_line.
  logic gallop_hold;

  assign gallop_room = last_line - base;
  assign gallop_fits = room_possible && (base < room_line);
  assign gallop_hold = (mode == MODE_SCAN) && (scan_count == GALLOP_SCANS) && gallop_fits;
  assign gallop_start = open && enabled && head_valid && (offset == 3'd4) && gallop_hold;

  assign slide = slide_possible && !gallop_hold;
  assign slide_from_queue = slide && !next_local;

  logic [LINE_COORDS-1:0][LINE_BITS-1:0] start_lines;
  logic [LINE_BITS-1:0] queue_line;

  always_comb begin
    for (int line = 0; line < LINE_COORDS; line++) begin
      start_lines[line] = return_write[QUEUE_ENTRIES + line] ? return_data : rob_data[QUEUE_ENTRIES + line];
    end
  end

  always_comb begin
    queue_line = '0;
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      if (queue_head[entry]) begin
        queue_line = queue_line | (return_write[entry] ? return_data : rob_data[entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < LINE_COORDS - 1; line++) begin
      if (start_load) begin
        window[line] <= start_lines[line];
      end else if (slide) begin
        window[line] <= window[line + 1];
      end
    end
    if (start_load) begin
      window[LINE_COORDS-1] <= start_lines[LINE_COORDS-1];
    end else if (slide) begin
      window[LINE_COORDS-1] <= next_local ? '1 : queue_line;
    end
  end

  // Line flags against the count move with the window, to keep the index arithmetic off the compare loop.
  // The line that slides in next (base + 4) has its own register. After a gallop the flags are stale until
  // the lines slide in, which is harmless because the compare ignores every line below the offset.
  logic [LINE_INDEX_BITS-1:0] incoming_line;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int line = 0; line < LINE_COORDS; line++) begin
        line_full[line] <= LINE_INDEX_BITS'(line) < count_lines;
        line_partial[line] <= LINE_INDEX_BITS'(line) == count_lines;
        line_last[line] <= LINE_INDEX_BITS'(line) >= count_last_line;
      end
    end else if (slide) begin
      line_full <= {incoming_line < first_invalid_line, line_full[LINE_COORDS-1:1]};
      line_partial <= {incoming_line == first_invalid_line, line_partial[LINE_COORDS-1:1]};
      line_last <= {incoming_line >= last_line, line_last[LINE_COORDS-1:1]};
    end
  end

  logic [2:0] offset_target;
  logic [LINE_INDEX_BITS-1:0] base_step;
  logic [LINE_INDEX_BITS-1:0] gallop_base;

  assign base_step = base + 1'b1;
  assign gallop_base = gallop_low - 13'd3;

  // an AND-OR of the candidates, so that the two sums are not folded into one adder behind the mode decode
  logic [LINE_INDEX_BITS-1:0] base_next;

  assign base_next = ({LINE_INDEX_BITS{!start_load && gallop_finish}} & gallop_base)
                     | ({LINE_INDEX_BITS{!start_load && !gallop_finish && slide}} & base_step)
                     | ({LINE_INDEX_BITS{!start_load && !gallop_finish && !slide}} & base);
  assign offset_target = resolved ? {1'b0, found_line} : passed ? 3'd4 : offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      incoming_line <= 13'd4;
      offset <= '0;
      scan_count <= '0;
    end else begin
      base <= base_next;

      if (start_load) begin
        incoming_line <= 13'd4;
      end else if (gallop_finish) begin
        incoming_line <= gallop_next_line;
      end else if (slide) begin
        incoming_line <= incoming_line + 1'b1;
      end

      if (start_load) begin
        offset <= 3'd0;
      end else if (gallop_finish) begin
        offset <= 3'd4;
      end else begin
        offset <= offset_target - {2'b00, slide};
      end

      if (start || resolved || gallop_finish) begin
        scan_count <= '0;
      end else if (slide && (passed || (offset == 3'd4)) && (scan_count != GALLOP_SCANS)) begin
        scan_count <= scan_count + 1'b1;
      end
    end
  end

  // requests
  logic tail_free;
  logic prefetch_want;
  logic gallop_want;
  logic current_want;
  logic current_first;
  logic next_want;
  logic [1:0] next_slot;
  logic use_current;
  logic grant_current;
  logic grant_next;
  logic [REQUEST_LINE_BITS-1:0] current_line;
  logic queue_reset;
  logic decide;

  assign tail_free = rob_state[{1'b0, queue_tail}] == ENTRY_FREE;
  assign prefetch_want = open && enabled && (mode == MODE_SCAN) && tail_free && !next_past_limit;
  assign gallop_want = (mode == MODE_ISSUE) && tail_free && (probes_issued != 3'd4)
                       && (probe_next < STEP_BITS'(gallop_high));
  assign current_want = prefetch_want || gallop_want;
  assign current_line = (mode == MODE_ISSUE) ? probe_next[REQUEST_LINE_BITS-1:0]
                                             : next_line[REQUEST_LINE_BITS-1:0];

  always_comb begin
    next_want = 1'b0;
    next_slot = 2'd0;
    for (int slot = NEXT_ENTRIES - 1; slot >= 0; slot--) begin
      if (rob_state[QUEUE_ENTRIES + slot] == ENTRY_FREE) begin
        next_want = 1'b1;
        next_slot = 2'(slot);
      end
    end
  end

  // the current stream goes first while its queue runs low
  assign current_first = (mode != MODE_SCAN) || (queue_count < 4'd6);
  assign use_current = current_want && (current_first || !next_want);

  // offer register
  logic offer_valid;
  logic offer_current;
  logic [ENTRY_BITS-1:0] offer_entry;
  logic [REQUEST_LINE_BITS-1:0] offer_line;
  logic offer_kill;
  logic issue_ending;

  // an offer made before a queue reset, a start or a gallop step is withdrawn, and none follows a grant
  assign issue_ending = (mode == MODE_ISSUE) && ((probes_issued == 3'd4) || (probe_next >= STEP_BITS'(gallop_high)));
  assign offer_kill = queue_reset || stream_done || start || gallop_finish || issue_ending
                      || (mode == MODE_STEP) || (mode == MODE_WAIT) || (mode == MODE_DECIDE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= (current_want || next_want) && !request_grant && !offer_kill;
    end
  end

  always_ff @(posedge clk) begin
    offer_current <= use_current;
    offer_entry <= use_current ? {1'b0, queue_tail} : ENTRY_BITS'(QUEUE_ENTRIES + 32'(next_slot));
    offer_line <= use_current ? current_line : REQUEST_LINE_BITS'(next_slot);
  end

  assign request_valid = offer_valid && !clear;
  assign request_entry = offer_entry;
  assign request_line = offer_line;
  assign grant_current = request_grant && offer_current;
  assign grant_next = request_grant && !offer_current;

  // queue of current stream lines

  // the queue of a finished stream is dropped one cycle later, to keep the compare off the entry states
  logic stream_closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_closed <= 1'b0;
    end else begin
      stream_closed <= stream_done;
    end
  end

  assign queue_reset = gallop_start || stream_closed || decide || clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= QUEUE_ENTRIES'(1);
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (grant_current) begin
        queue_tail <= queue_tail + 1'b1;
      end

      if (queue_reset) begin
        queue_head <= QUEUE_ENTRIES'(1) << (queue_tail + QUEUE_BITS'(grant_current));
        queue_count <= '0;
      end else begin
        if (slide_from_queue) begin
          queue_head <= {queue_head[QUEUE_ENTRIES-2:0], queue_head[QUEUE_ENTRIES-1]};
        end
        queue_count <= queue_count + (QUEUE_BITS+1)'(grant_current && (mode == MODE_SCAN))
                       - (QUEUE_BITS+1)'(slide_from_queue);
      end
    end
  end

  // next line to fetch
  // Its test against the limit is registered, because the test otherwise leads the slide and the window load.
  // Each candidate is tested on its own, to keep the grant off the comparator.
  logic [LINE_INDEX_BITS-1:0] next_line_step;
  logic [LINE_INDEX_BITS-1:0] gallop_next_line;
  logic next_advance;

  assign next_line_step = next_line + 1'b1;
  assign gallop_next_line = gallop_low + 1'b1;
  assign next_advance = (grant_current && (mode == MODE_SCAN)) || (slide && next_local);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_line <= '0;
      next_past_limit <= 1'b1;
    end else if (start) begin
      next_line <= 13'd4;
      next_past_limit <= 13'd4 >= count_limit_line;
    end else if (gallop_finish) begin
      next_line <= gallop_next_line;
      next_past_limit <= gallop_next_line >= limit_line;
    end else if (next_advance) begin
      next_line <= next_line_step;
      next_past_limit <= next_line_step >= limit_line;
    end
  end

  // reorder buffer entries
  logic [ROB_ENTRIES-1:0] entry_returning;
  logic [ROB_ENTRIES-1:0] entry_allocated;
  logic [ROB_ENTRIES-1:0] entry_freed;

  always_comb begin
    for (int entry = 0; entry < ROB_ENTRIES; entry++) begin
      entry_returning[entry] = return_write[entry];
      if (entry < QUEUE_ENTRIES) begin
        entry_allocated[entry] = grant_current && (offer_entry == ENTRY_BITS'(entry));
        entry_freed[entry] = slide_from_queue && queue_head[entry];
      end else begin
        entry_allocated[entry] = grant_next && (offer_entry == ENTRY_BITS'(entry));
        entry_freed[entry] = start_load;
      end
    end
  end

  // a dropped entry stays allocated until its line is back
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ROB_ENTRIES; entry++) begin
      if (!rst_n || clear) begin
        rob_state[entry] <= ENTRY_FREE;
      end else if (entry >= QUEUE_ENTRIES) begin
        if (entry_allocated[entry]) begin
          rob_state[entry] <= ENTRY_PENDING;
        end else if (entry_freed[entry]) begin
          rob_state[entry] <= ENTRY_FREE;
        end else if (entry_returning[entry]) begin
          rob_state[entry] <= ENTRY_RETURNED;
        end
      end else begin
        case (rob_state[entry])
          ENTRY_FREE: begin
            if (entry_allocated[entry]) begin
              rob_state[entry] <= queue_reset ? ENTRY_DROPPED : ENTRY_PENDING;
            end
          end
          ENTRY_PENDING: begin
            if (entry_returning[entry]) begin
              rob_state[entry] <= (queue_reset || entry_freed[entry]) ? ENTRY_FREE : ENTRY_RETURNED;
            end else if (queue_reset) begin
              rob_state[entry] <= ENTRY_DROPPED;
            end
          end
          ENTRY_RETURNED: begin
            if (queue_reset || entry_freed[entry]) begin
              rob_state[entry] <= ENTRY_FREE;
            end
          end
          default: begin
            if (entry_returning[entry]) begin
              rob_state[entry] <= ENTRY_FREE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ROB_ENTRIES; entry++) begin
      if (entry_returning[entry]) begin
        rob_data[entry] <= return_data;
      end
    end
  end

  // probe order bit, taken as the line arrives
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      if (entry_returning[entry]) begin
        entry_ge[entry] <= return_data[LINE_BITS-1 -: COORD_BITS] >= head_coord;
      end
    end
  end

  // gallop control
  logic probes_pending;
  logic [LINE_COORDS-1:0] probe_order;
  logic [LINE_COORDS-1:0] probe_ge;
  logic [LINE_INDEX_BITS-1:0] last_probe;
  logic [LINE_INDEX_BITS-1:0] gallop_rest;
  logic [LINE_INDEX_BITS-1:0] gallop_span;
  logic [STEP_BITS-1:0] gallop_narrow;
  logic [STEP_BITS-1:0] narrow_rest;
  logic [STEP_BITS-1:0] narrow_found;
  logic keep_growing;
  logic [STEP_BITS-1:0] round_step;
  logic [STEP_BITS-1:0] grow_probe;
  logic [STEP_BITS-1:0] narrow_probe;

  always_comb begin
    probes_pending = 1'b0;
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      probes_pending = probes_pending || (rob_state[entry] == ENTRY_PENDING);
    end
    for (int probe = 0; probe < LINE_COORDS; probe++) begin
      probe_order[probe] = (3'(probe) < probes_issued) && entry_ge[round_base + QUEUE_BITS'(probe)];
    end
  end

  assign decide = mode == MODE_DECIDE;
  assign gallop_finish = (mode == MODE_STEP) && (gallop_span <= GALLOP_SPAN);

  // about a fifth of the span, odd so that the four probes fall in four banks
  function automatic logic [STEP_BITS-1:0] narrow_step(input logic [LINE_INDEX_BITS-1:0] span);
    logic [LINE_INDEX_BITS-3:0] fifth;
    fifth = (LINE_INDEX_BITS-2)'(({span, 3'b000} + {1'b0, span, 2'b00} + {4'b0000, span}) >> 6);
    return STEP_BITS'(fifth) | STEP_BITS'(1);
  endfunction

  assign keep_growing = gallop_grow && (gallop_step < STEP_BITS'(gallop_span));
  assign round_step = keep_growing ? gallop_step : gallop_narrow;
  assign grow_probe = STEP_BITS'(gallop_low) + gallop_step;
  assign narrow_probe = STEP_BITS'(gallop_low) + gallop_narrow;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      mode <= MODE_SCAN;
      gallop_low <= '0;
      gallop_high <= '0;
      gallop_step <= '0;
      gallop_grow <= 1'b0;
      probe_next <= '0;
      probes_issued <= '0;
      round_base <= '0;
      probe_ge <= '0;
      last_probe <= '0;
      gallop_rest <= '0;
      gallop_span <= '0;
      gallop_narrow <= '0;
      narrow_rest <= '0;
      narrow_found <= '0;
    end else begin
      case (mode)
        MODE_SCAN: begin
          // the first round always grows (span above 8, step 5), so gallop_narrow waits for a decision
          gallop_span <= gallop_room - 13'd3;
          if (gallop_start) begin
            mode <= MODE_STEP;
            gallop_low <= base + 13'd3;
            gallop_high <= last_line;
            gallop_step <= GALLOP_FIRST_STEP;
            gallop_grow <= 1'b1;
          end
        end
        MODE_STEP: begin
          if (gallop_finish) begin
            mode <= MODE_SCAN;
          end else begin
            mode <= MODE_ISSUE;
            gallop_grow <= keep_growing;
            gallop_step <= round_step;
            probe_next <= keep_growing ? grow_probe : narrow_probe;
            probes_issued <= '0;
            round_base <= queue_tail;
          end
        end
        MODE_ISSUE: begin
          if (grant_current) begin
            probe_next <= probe_next + gallop_step;
            probes_issued <= probes_issued + 1'b1;
            last_probe <= {1'b0, offer_line};
            gallop_rest <= gallop_high - {1'b0, offer_line};
          end else if ((probes_issued == 3'd4) || (probe_next >= STEP_BITS'(gallop_high))) begin
            mode <= MODE_WAIT;
          end
        end
        MODE_WAIT: begin
          probe_ge <= probe_order;
          narrow_rest <= narrow_step(gallop_rest);
          narrow_found <= narrow_step(gallop_step[LINE_INDEX_BITS-1:0]);
          if (!probes_pending) begin
            mode <= MODE_DECIDE;
          end
        end
        default: begin
          mode <= MODE_STEP;
          // a probe at or past the leader leaves a span of one step
          gallop_span <= (|probe_ge) ? gallop_step[LINE_INDEX_BITS-1:0] : gallop_rest;
          gallop_narrow <= (|probe_ge) ? narrow_found : narrow_rest;
          if (probe_ge[0]) begin
            gallop_high <= probe_line[0];
            gallop_grow <= 1'b0;
          end else if (probe_ge[1]) begin
            gallop_low <= probe_line[0];
            gallop_high <= probe_line[1];
            gallop_grow <= 1'b0;
          end else if (probe_ge[2]) begin
            gallop_low <= probe_line[1];
            gallop_high <= probe_line[2];
            gallop_grow <= 1'b0;
          end else if (probe_ge[3]) begin
            gallop_low <= probe_line[2];
            gallop_high <= probe_line[3];
            gallop_grow <= 1'b0;
          end else begin
            gallop_low <= last_probe;
            if (probes_issued == 3'd4) begin
              gallop_step <= {gallop_step[STEP_BITS-3:0], 2'b01};
            end else begin
              gallop_grow <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((mode == MODE_ISSUE) && grant_current) begin
      probe_line[probes_issued[1:0]] <= {1'b0, offer_line};
    end
  end

  // hit and end record stage
  logic stage_load;
  logic stage_valid;
  logic stage_end;
  logic [LEADER_INDEX_BITS-1:0] stage_index;
  logic [LINE_INDEX_BITS-2:0] stage_base;
  logic [1:0] stage_line;
  logic [1:0] stage_entry;
  logic [LINE_INDEX_BITS-2:0] stage_follower_line;
  logic [FOLLOWER_INDEX_BITS-1:0] stage_follower;

  assign stage_load = (resolved && hit) || end_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  // loaded every cycle and read only behind stage_valid, which keeps the hit off 50 enables
  always_ff @(posedge clk) begin
    stage_end <= end_advance;
    stage_index <= end_advance ? end_count : leader_index;
    stage_base <= base[LINE_INDEX_BITS-2:0];
    stage_line <= found_line;
    stage_entry <= hit_entry;
  end

  assign stage_follower_line = stage_base + (LINE_INDEX_BITS-1)'(stage_line);
  assign stage_follower = stage_end ? '0 : {stage_follower_line, stage_entry};

  // tuple fifo
  logic [COORD_BITS:0] tuple_word;

  /* verilator lint_off PINCONNECTEMPTY */
  sju_fifo #(
    .WIDTH(COORD_BITS + 1),
    .DEPTH(TUPLE_DEPTH)
  ) u_tuples (
    .clk(clk),
    .rst_n(rst_n),
    .push_valid(stage_valid),
    .push_ready(),
    .push_data({stage_end, stage_index, stage_follower}),
    .pop_valid(tuple_valid),
    .pop_ready(tuple_ready),
    .pop_data(tuple_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign tuple_last = tuple_word[COORD_BITS];
  assign tuple_data = tuple_word[COORD_BITS-1:0];

  logic [HELD_BITS-1:0] held_keep;
  logic [HELD_BITS-1:0] held_more;

  assign held_keep = tuple_held - HELD_BITS'(tuple_valid && tuple_ready);
  assign held_more = held_keep + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tuple_held <= '0;
    end else begin
      tuple_held <= stage_load ? held_more : held_keep;
    end
  end

  // status
  logic lines_outstanding;

  always_comb begin
    lines_outstanding = 1'b0;
    for (int entry = 0; entry < ROB_ENTRIES; entry++) begin
      lines_outstanding = lines_outstanding || (rob_state[entry] == ENTRY_PENDING)
                          || (rob_state[entry] == ENTRY_DROPPED);
    end
  end

  assign busy = open || head_valid || queued_valid || end_pending || (tuple_held != '0) || lines_outstanding;
  assign active = busy || next_want || clear;

endmodule
