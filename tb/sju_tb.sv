`timescale 1ns / 1ps

module sju_tb;

  localparam int LANES = 16;
  localparam int LINES = 4096;
  localparam int ENTRIES = 16384;
  localparam int BEAT_LIMIT = 2048;

  // a first leader must wait this long after a register write, so the lane latches the new value
  localparam int GUARD_CYCLES = 16;

  // a first leader may still open a stream up to the fourth edge after fill_valid rises, or up to the third
  // after a BIST start write is taken
  localparam int FILL_PENDING_EDGES = 4;
  localparam int BIST_PENDING_EDGES = 3;

  // ports after a reset: leader_ready and fill_ready low through edge 5, tuple_valid through 4,
  // the AXI readies through cfg_clk edge 4, so a request offered at once is taken at edge 5
  localparam int LEADER_CLOSED_EDGES = 5;
  localparam int TUPLE_CLOSED_EDGES = 4;
  localparam int AXI_CLOSED_EDGES = 4;

  // March C- makes ten accesses per row, so no BIST run is shorter
  localparam int BIST_CYCLES = 2560;

  localparam int STALL_LIMIT = 8000;
  localparam int RESPONSE_LIMIT = 200;
  localparam real SCAN_ENABLE_PAUSE_NS = 4.0;
  localparam real MODE_STEP_NS = 0.025;
  localparam int MISS_CYCLES = 7;
  localparam int SHORT_LINES = 48;
  localparam int LONG_STREAM = 8400;
  localparam int ROOM_LINES = 80;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LANE_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_FOLLOWER_COUNT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BIST_CONTROL = 12'h010;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h014;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h018;
  localparam logic [11:0] ADDR_LEADER_COUNT = 12'h020;
  localparam logic [11:0] ADDR_TUPLE_COUNT = 12'h024;
  localparam logic [11:0] ADDR_END_COUNT = 12'h028;
  localparam logic [11:0] ADDR_REQUEST_COUNT = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h534A5501;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic clk;
  logic rst_n;
  logic cfg_rst_n;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [39:0] scan_in;
  logic [39:0] scan_out;
  logic [15:0] leader_valid;
  logic [15:0] leader_ready;
  logic [511:0] leader_data;
  logic [15:0] leader_last;
  logic fill_valid;
  logic fill_ready;
  logic [255:0] fill_data;
  logic fill_last;
  logic [15:0] tuple_valid;
  logic tuple_ready;
  logic [511:0] tuple_data;
  logic [15:0] tuple_last;
  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic cfg_clk;

  sju_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .leader_valid(leader_valid),
    .leader_ready(leader_ready),
    .leader_data(leader_data),
    .leader_last(leader_last),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .tuple_valid(tuple_valid),
    .tuple_ready(tuple_ready),
    .tuple_data(tuple_data),
    .tuple_last(tuple_last),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // run settings
  string test_name;
  string case_name;
  int seed;
  real period_ns;
  real scan_period_ns;
  real sample_lead_ns;
  longint timeout_cycles;
  longint timeout_base;
  // +chains_inserted: the design is a netlist with the layout's scan chains, whose scan_out carries each
  // chain's last register; functional mode resets none of them, so scan_out is not held to known values
  bit chains_inserted;

  // bench state
  longint cycle;
  int errors;
  bit finishing;
  logic [31:0] random_state;
  bit core_clock_running;
  bit core_clock_held;
  bit scan_clock_held;
  bit ports_checked;

  // follower array as the bench knows it
  logic [31:0] shadow [ENTRIES];
  bit shadow_written [ENTRIES];

  // configuration as last written
  int count_now;
  logic [15:0] enable_now;
  int config_busy;
  longint config_guard_until;
  longint last_first_leader_cycle;

  // leader sources
  logic [32:0] source_queue [LANES][$];
  bit presenting_leader [LANES];
  bit lane_hold [LANES];
  bit starts_allowed;
  int leader_gap_percent;

  // per-lane prediction
  bit next_is_first [LANES];
  int leader_index [LANES];
  int position [LANES];
  int latched_count [LANES];
  bit latched_enable [LANES];
  int open_streams [LANES];
  int stream_hits [LANES];
  logic [31:0] stream_checksum [LANES];
  logic [32:0] expected_queue [LANES][$];
  logic [32:0] file_queue [LANES][$];
  logic [63:0] summary_queue [LANES][$];
  bit use_file_expected;

  // timing of records
  longint stream_start_cycle [LANES];
  longint last_hit_cycle [LANES];
  longint last_end_cycle [LANES];
  longint leaders_by_lane [LANES];

  // totals since the counters were last cleared
  longint leaders_total;
  longint hits_total;
  longint ends_total;
  longint last_progress_cycle;

  // the totals after each of the last edges, for a count cleared in mid-traffic
  localparam int HISTORY = 64;
  longint leaders_after [HISTORY];
  longint hits_after [HISTORY];
  longint ends_after [HISTORY];

  // fill source
  logic [256:0] fill_queue [$];
  bit presenting_fill;
  int fill_beat;
  bit fill_active;
  longint fill_beats_total;
  longint fill_start_cycle;

  // tuple sink
  int tuple_stall_percent;
  int tuple_stall_left;

  // loads: a fill is pending from its offer to its last beat. The end of a BIST run is not seen at the
  // ports, so a run counts as owed until a first leader is taken after the earliest edge at which the
  // owed runs can have ended, or BIST_STATUS reads done
  bit fill_requested;
  longint fill_request_cycle;
  longint fill_end_cycle;
  int fill_held_beats;
  bit fill_offered_since_reset;
  int bist_owed;
  longint bist_request_cycle;
  bit bist_started;
  longint bist_start_cycle;

  // resets
  int core_release_edges;
  longint core_reset_cycle;
  int cfg_release_edges;
  longint cfg_release_cycle;

  // AXI snapshot taken just before each clk edge
  logic snap_awvalid;
  logic snap_awready;
  logic snap_wvalid;
  logic snap_wready;
  logic snap_bvalid;
  logic snap_bready;
  logic [1:0] snap_bresp;
  logic snap_arvalid;
  logic snap_arready;
  logic snap_rvalid;
  logic snap_rready;
  logic [31:0] snap_rdata;
  logic [1:0] snap_rresp;
  logic snap_cfg_rst_n;
  int axi_back_pressure_percent;
  longint axi_write_accept_cycle;
  longint axi_read_accept_cycle;
  int addresses_taken;
  int data_taken;
  int responses_given;
  int reads_outstanding;
  logic held_bvalid;
  logic [1:0] held_bresp;
  logic held_rvalid;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;
  longint cfg_edges;
  longint last_cfg_edge_cycle;

  // tuple sink held off by a test
  bit tuple_held;

  // test mode: rises of scan_clk since test_mode rose, and the last scan_en change
  int scan_rises;
  realtime scan_enable_changed_at;
  bit scan_enable_change_pending;

  // reporting

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors == 41) $display("ERROR further errors not printed");
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void check_leftovers();
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected_queue[lane].size() != 0) fail($sformatf("lane %0d: %0d expected records never sent", lane, expected_queue[lane].size()));
      if (use_file_expected && file_queue[lane].size() != 0) fail($sformatf("lane %0d: %0d records of the case file never seen", lane, file_queue[lane].size()));
      if (source_queue[lane].size() != 0) fail($sformatf("lane %0d: %0d leaders never taken", lane, source_queue[lane].size()));
    end
  endfunction

  task automatic finish_run();
    finishing = 1'b1;
    check_leftovers();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // bench state as at time 0; the cycle count and the errors carry over from one test of a list to the next
  function automatic void init_bench_state();
    random_state = 32'h2545F491 ^ seed;
    if (random_state == 0) random_state = 1;
    core_clock_running = 1'b0;
    core_clock_held = 1'b0;
    scan_clock_held = 1'b1;
    ports_checked = 1'b0;
    count_now = 0;
    enable_now = 16'hFFFF;
    config_busy = 0;
    config_guard_until = 0;
    last_first_leader_cycle = -GUARD_CYCLES;
    starts_allowed = 1'b0;
    leader_gap_percent = 0;
    use_file_expected = 1'b0;
    leaders_total = 0;
    hits_total = 0;
    ends_total = 0;
    last_progress_cycle = 0;
    presenting_fill = 1'b0;
    fill_beat = 0;
    fill_active = 1'b0;
    fill_beats_total = 0;
    fill_start_cycle = -1;
    tuple_stall_percent = 0;
    tuple_stall_left = 0;
    fill_requested = 1'b0;
    fill_request_cycle = 0;
    fill_end_cycle = -1;
    fill_held_beats = 0;
    fill_offered_since_reset = 1'b0;
    bist_owed = 0;
    bist_request_cycle = 0;
    bist_started = 1'b0;
    bist_start_cycle = 0;
    tuple_held = 1'b0;
    core_release_edges = 0;
    core_reset_cycle = 0;
    cfg_release_edges = 0;
    cfg_release_cycle = -1;
    axi_back_pressure_percent = 0;
    axi_write_accept_cycle = -1;
    axi_read_accept_cycle = -1;
    reads_outstanding = 0;
    addresses_taken = 0;
    data_taken = 0;
    responses_given = 0;
    held_bvalid = 1'b0;
    held_bresp = 2'b00;
    held_rvalid = 1'b0;
    held_rdata = 32'h0;
    held_rresp = 2'b00;
    cfg_edges = 0;
    last_cfg_edge_cycle = 0;
    snap_awvalid = 1'b0;
    snap_awready = 1'b0;
    snap_wvalid = 1'b0;
    snap_wready = 1'b0;
    snap_bvalid = 1'b0;
    snap_bready = 1'b0;
    snap_bresp = 2'b00;
    snap_arvalid = 1'b0;
    snap_arready = 1'b0;
    snap_rvalid = 1'b0;
    snap_rready = 1'b0;
    snap_rdata = 32'h0;
    snap_rresp = 2'b00;
    snap_cfg_rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      presenting_leader[lane] = 1'b0;
      lane_hold[lane] = 1'b0;
      next_is_first[lane] = 1'b1;
      leader_index[lane] = 0;
      position[lane] = 0;
      latched_count[lane] = 0;
      latched_enable[lane] = 1'b0;
      open_streams[lane] = 0;
      stream_hits[lane] = 0;
      stream_checksum[lane] = 32'h0;
      stream_start_cycle[lane] = -1;
      last_hit_cycle[lane] = -1;
      last_end_cycle[lane] = -1;
      leaders_by_lane[lane] = 0;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      shadow[i] = 32'h0;
      shadow_written[i] = 1'b0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      leaders_after[i] = 0;
      hits_after[i] = 0;
      ends_after[i] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      source_queue[lane].delete();
      expected_queue[lane].delete();
      file_queue[lane].delete();
      summary_queue[lane].delete();
    end
    fill_queue.delete();
  endfunction

  // random numbers of the bench, the same in every simulator

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int random_below(input int limit);
    random_state = xorshift(random_state);
    return int'(random_state % limit);
  endfunction

  function automatic logic [31:0] stream_seed(input int phase, input int lane, input int stream);
    logic [31:0] key;
    key = (phase << 16) + (lane << 8) + stream;
    return (key * 32'h9E3779B1 + 32'h7F4A7C15) | 32'h1;
  endfunction

  function automatic void generated_sequence(input logic [31:0] seed, input int length, input logic [31:0] gap_mask,
                                             input logic [31:0] base, ref logic [31:0] values [$]);
    logic [31:0] state;
    logic [31:0] value;
    state = (seed == 0) ? 32'h1 : seed;
    values.delete();
    state = xorshift(state);
    value = base + (state & gap_mask);
    values.push_back(value);
    for (int i = 1; i < length; i++) begin
      state = xorshift(state);
      value = value + 32'h1 + (state & gap_mask);
      values.push_back(value);
    end
  endfunction

  // reference search on the shadow array

  function automatic logic [31:0] entry(input int index);
    if (!shadow_written[index]) fail($sformatf("bench: valid follower %0d was never written", index));
    return shadow[index];
  endfunction

  // one step of the forward-only search: moves the line and gives the hit index, or -1
  function automatic int search(ref int line, input int count, input logic [31:0] leader);
    while (line < LINES - 1) begin
      if (4 * line + 3 >= count) break;
      if (entry(4 * line + 3) >= leader) break;
      line++;
    end
    for (int k = 0; k < 4; k++) begin
      if (4 * line + k < count && entry(4 * line + k) == leader) return 4 * line + k;
    end
    return -1;
  endfunction

  function automatic void reference_stream(input logic [31:0] leaders [$], input int count, ref logic [32:0] records [$]);
    int line;
    int index;
    line = 0;
    records.delete();
    for (int j = 0; j < leaders.size(); j++) begin
      index = search(line, count, leaders[j]);
      if (index >= 0) records.push_back({1'b0, 18'(j), 14'(index)});
    end
    records.push_back({1'b1, 18'(leaders.size()), 14'd0});
  endfunction

  function automatic void predict_leader(input int lane, input logic [31:0] leader, input bit last);
    int line;
    int index;
    logic [31:0] record;
    line = position[lane];
    index = search(line, latched_count[lane], leader);
    position[lane] = line;
    if (latched_enable[lane] && index >= 0) begin
      record = {leader_index[lane][17:0], 14'(index)};
      expected_queue[lane].push_back({1'b0, record});
      stream_hits[lane]++;
      stream_checksum[lane] = stream_checksum[lane] * 33 + record;
    end
    leader_index[lane]++;
    if (last) begin
      expected_queue[lane].push_back({1'b1, 18'(leader_index[lane]), 14'd0});
      summary_queue[lane].push_back({16'(stream_hits[lane]), 16'd0, stream_checksum[lane]});
    end
  endfunction

  function automatic int open_total();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) total += open_streams[lane];
    return total;
  endfunction

  // BIST runs: at most one further run is queued behind the one pending or in progress
  function automatic longint bist_end_bound();
    return bist_start_cycle + bist_owed * BIST_CYCLES;
  endfunction

  function automatic void bist_start_taken(input longint clock_edge);
    if (bist_owed == 0) begin
      bist_request_cycle = clock_edge;
      bist_started = 1'b0;
    end
    bist_owed = (bist_owed == 0) ? 1 : 2;
  endfunction

  function automatic void bist_seen_done(input string what);
    if (bist_owed != 0 && (!bist_started || cycle < bist_end_bound())) begin
      fail($sformatf("%s: BIST reported done sooner than %0d run(s) of March C- can have ended", what, bist_owed));
    end
    bist_owed = 0;
    bist_started = 1'b0;
  endfunction

  function automatic bit work_outstanding();
    if (fill_queue.size() != 0) return 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (source_queue[lane].size() != 0 && !lane_hold[lane]) return 1'b1;
      if (expected_queue[lane].size() != 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // handshakes, seen just before each rising edge of clk

  function automatic void take_leader(input int lane);
    logic [32:0] item;
    logic [31:0] leader;
    leader = leader_data[32 * lane +: 32];
    if (source_queue[lane].size() == 0) begin
      fail($sformatf("lane %0d: leader taken while none was offered", lane));
      return;
    end
    item = source_queue[lane].pop_front();
    presenting_leader[lane] = 1'b0;
    if (leader !== item[31:0] || leader_last[lane] !== item[32]) fail($sformatf("bench: lane %0d drove %h, queue held %h", lane, leader, item));
    if (fill_active) fail($sformatf("lane %0d: leader taken during a fill", lane));
    if (next_is_first[lane]) begin
      if (fill_requested && cycle + 1 > fill_request_cycle + FILL_PENDING_EDGES) begin
        fail($sformatf("lane %0d: stream opened at edge %0d after fill_valid rose, before the fill ended", lane, cycle + 1 - fill_request_cycle));
      end
      if (bist_owed != 0 && cycle + 1 > bist_request_cycle + BIST_PENDING_EDGES) begin
        if (bist_started && cycle + 1 >= bist_end_bound()) begin
          bist_owed = 0;
          bist_started = 1'b0;
        end else begin
          fail($sformatf("lane %0d: stream opened at edge %0d after a BIST start write, before %0d BIST run(s) can have ended", lane,
                         cycle + 1 - bist_request_cycle, bist_owed));
        end
      end
      if (cycle + 1 < config_guard_until || config_busy != 0) fail($sformatf("bench: lane %0d started a stream inside a register guard", lane));
      next_is_first[lane] = 1'b0;
      leader_index[lane] = 0;
      position[lane] = 0;
      latched_count[lane] = count_now;
      latched_enable[lane] = enable_now[lane];
      stream_hits[lane] = 0;
      stream_checksum[lane] = 32'd0;
      open_streams[lane]++;
      stream_start_cycle[lane] = cycle + 1;
      last_first_leader_cycle = cycle + 1;
    end
    predict_leader(lane, leader, item[32]);
    if (item[32]) next_is_first[lane] = 1'b1;
    leaders_total++;
    leaders_by_lane[lane]++;
    last_progress_cycle = cycle;
  endfunction

  function automatic void take_fill_beat();
    logic [256:0] item;
    int base;
    item = fill_queue.pop_front();
    presenting_fill = 1'b0;
    if (fill_data !== item[255:0] || fill_last !== item[256]) fail("bench: fill beat differs from its queue");
    if (open_total() != 0) fail($sformatf("fill beat taken with %0d streams open", open_total()));
    if (fill_beat == 0) fill_start_cycle = cycle + 1;
    fill_active = 1'b1;

    // a BIST run and a fill never overlap, so a run still owed after this beat follows the fill
    if (bist_started && cycle + 1 < bist_start_cycle + BIST_CYCLES) begin
      bist_started = 1'b0;
    end else if (bist_started && cycle + 1 < bist_end_bound()) begin
      bist_owed = 1;
      bist_started = 1'b0;
    end

    base = (8 * fill_beat) % ENTRIES;
    for (int m = 0; m < 8; m++) begin
      shadow[base + m] = item[32 * m +: 32];
      shadow_written[base + m] = 1'b1;
    end
    fill_beat++;
    fill_beats_total++;
    if (item[256]) begin
      fill_active = 1'b0;
      fill_beat = 0;
      fill_requested = 1'b0;
      fill_end_cycle = cycle + 1;
    end
    last_progress_cycle = cycle;
  endfunction

  function automatic void take_record(input int lane, input bit last, input logic [31:0] data);
    logic [32:0] seen;
    logic [32:0] wanted;
    logic [32:0] from_file;
    seen = {last, data};
    last_progress_cycle = cycle;
    if (expected_queue[lane].size() == 0) begin
      fail($sformatf("lane %0d: record %s %h with nothing expected", lane, last ? "end" : "hit", data));
      return;
    end
    wanted = expected_queue[lane].pop_front();
    if (seen !== wanted) begin
      fail($sformatf("lane %0d: record %s {%0d, %0d}, expected %s {%0d, %0d}", lane,
                     last ? "end" : "hit", data[31:14], data[13:0],
                     wanted[32] ? "end" : "hit", wanted[31:14], wanted[13:0]));
    end
    if (use_file_expected) begin
      if (file_queue[lane].size() == 0) begin
        fail($sformatf("lane %0d: case file has no record left", lane));
      end else begin
        from_file = file_queue[lane].pop_front();
        if (from_file !== wanted) fail($sformatf("bench: lane %0d reference %h differs from the case file %h", lane, wanted, from_file));
      end
    end
    if (last) begin
      ends_total++;
      last_end_cycle[lane] = cycle + 1;
      if (open_streams[lane] == 0) fail($sformatf("lane %0d: end record with no stream open", lane));
      else open_streams[lane]--;
    end else begin
      hits_total++;
      last_hit_cycle[lane] = cycle + 1;
    end
  endfunction

  function automatic void check_known();
    if ($isunknown(leader_ready) || $isunknown(tuple_valid) || $isunknown(fill_ready)) fail("unknown value on leader_ready, tuple_valid or fill_ready");
    if ($isunknown(cfg_clk)) fail("cfg_clk unknown");
    if (!chains_inserted && $isunknown(scan_out)) fail("scan_out unknown");
    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) fail("unknown value on an AXI ready or valid");
    for (int lane = 0; lane < LANES; lane++) begin
      if (tuple_valid[lane] === 1'b1 && $isunknown({tuple_last[lane], tuple_data[32 * lane +: 32]})) fail($sformatf("lane %0d: unknown tuple", lane));
    end
  endfunction

  function automatic void sample_core();
    bit leader_taken;
    bit fill_taken;

    // reset: no port may take a transfer
    if (cycle == 0) begin
      // nothing is judged before the reset has met a clock edge
    end else if (rst_n !== 1'b1 || core_release_edges < LEADER_CLOSED_EDGES) begin
      core_release_edges = (rst_n === 1'b1) ? core_release_edges + 1 : 0;
      if (leader_ready !== 16'h0) fail($sformatf("leader_ready %h at edge %0d of the core reset's release", leader_ready, core_release_edges));
      if (fill_ready !== 1'b0) fail($sformatf("fill_ready high at edge %0d of the core reset's release", core_release_edges));
      if (tuple_valid !== 16'h0 && core_release_edges <= TUPLE_CLOSED_EDGES) fail($sformatf("tuple_valid %h at edge %0d of the core reset's release", tuple_valid, core_release_edges));
    end else if (ports_checked) begin
      check_known();
    end

    // a fill is granted only once one has been offered since the core reset
    if (rst_n !== 1'b1) begin
      fill_offered_since_reset = 1'b0;
      core_reset_cycle = cycle;
    end else if (cycle != 0) begin
      if (fill_ready === 1'b1 && !fill_offered_since_reset) fail($sformatf("fill_ready high at edge %0d after the core reset with no fill offered since", cycle - core_reset_cycle));
      if (fill_valid === 1'b1) fill_offered_since_reset = 1'b1;
    end

    // leaders
    leader_taken = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (leader_valid[lane] === 1'b1 && leader_ready[lane] === 1'b1) begin
        leader_taken = 1'b1;
        take_leader(lane);
      end
    end

    // fill
    fill_taken = (fill_valid === 1'b1 && fill_ready === 1'b1);
    if (fill_taken && leader_taken) fail("a fill beat and a leader taken on one edge");
    if (fill_taken) take_fill_beat();

    // tuples
    if (tuple_ready === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (tuple_valid[lane] === 1'b1) take_record(lane, tuple_last[lane], tuple_data[32 * lane +: 32]);
      end
    end

    leaders_after[(cycle + 1) % HISTORY] = leaders_total;
    hits_after[(cycle + 1) % HISTORY] = hits_total;
    ends_after[(cycle + 1) % HISTORY] = ends_total;

    // loads: a fill held across a reset is seen from the third edge, when the logic has left reset
    if (fill_queue.size() != 0 && !fill_requested && presenting_fill && rst_n === 1'b1 && core_release_edges >= 3) begin
      fill_requested = 1'b1;
      fill_request_cycle = cycle;
    end
    if (bist_owed != 0 && !bist_started && open_total() == 0 && !fill_active && cycle >= bist_request_cycle + BIST_PENDING_EDGES) begin
      bist_started = 1'b1;
      bist_start_cycle = cycle + 1;
      for (int i = 0; i < ENTRIES; i++) begin
        shadow[i] = 32'd0;
        shadow_written[i] = 1'b1;
      end
    end

    // AXI snapshot
    snap_awvalid = axi_awvalid;
    snap_awready = axi_awready;
    snap_wvalid = axi_wvalid;
    snap_wready = axi_wready;
    snap_bvalid = axi_bvalid;
    snap_bready = axi_bready;
    snap_bresp = axi_bresp;
    snap_arvalid = axi_arvalid;
    snap_arready = axi_arready;
    snap_rvalid = axi_rvalid;
    snap_rready = axi_rready;
    snap_rdata = axi_rdata;
    snap_rresp = axi_rresp;
    snap_cfg_rst_n = cfg_rst_n;

    // watchdogs
    if (!work_outstanding() || rst_n !== 1'b1) last_progress_cycle = cycle;
    if (cycle - last_progress_cycle > STALL_LIMIT && !finishing) begin
      fail($sformatf("no progress for %0d cycles (open streams %0d, fill beats waiting %0d)", STALL_LIMIT, open_total(), fill_queue.size()));
      for (int lane = 0; lane < LANES; lane++) begin
        if (source_queue[lane].size() != 0 || expected_queue[lane].size() != 0) begin
          $display("  lane %0d: %0d leaders waiting, %0d records expected, leader_valid %b leader_ready %b tuple_valid %b",
                   lane, source_queue[lane].size(), expected_queue[lane].size(), leader_valid[lane], leader_ready[lane], tuple_valid[lane]);
        end
      end
      finishing = 1'b1;
    end
    if (cycle > timeout_cycles && !finishing) begin
      fail($sformatf("run longer than %0d cycles", timeout_cycles));
      finishing = 1'b1;
    end
  endfunction

  // inputs, driven at the falling edge of clk

  function automatic bit may_offer(input int lane);
    if (presenting_leader[lane]) return 1'b1;
    if (source_queue[lane].size() == 0 || lane_hold[lane]) return 1'b0;
    if (next_is_first[lane] && (!starts_allowed || config_busy != 0 || cycle < config_guard_until)) return 1'b0;
    if (leader_gap_percent != 0 && random_below(100) < leader_gap_percent) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void drive_core();
    for (int lane = 0; lane < LANES; lane++) begin
      if (may_offer(lane)) begin
        leader_valid[lane] = 1'b1;
        leader_data[32 * lane +: 32] = source_queue[lane][0][31:0];
        leader_last[lane] = source_queue[lane][0][32];
        presenting_leader[lane] = 1'b1;
      end else begin
        leader_valid[lane] = 1'b0;
        leader_data[32 * lane +: 32] = 32'hDEAD0000 | lane;
        leader_last[lane] = 1'b1;
      end
    end
    // a sender that holds back its last beats keeps an offered beat until it is taken
    if (fill_queue.size() != 0 && (presenting_fill || fill_queue.size() > fill_held_beats)) begin
      fill_valid = 1'b1;
      fill_data = fill_queue[0][255:0];
      fill_last = fill_queue[0][256];
      presenting_fill = 1'b1;
    end else begin
      fill_valid = 1'b0;
      fill_data = {8{32'hFEED0000}};
      fill_last = 1'b1;
    end
    if (tuple_held) begin
      tuple_ready = 1'b0;
    end else if (tuple_stall_left > 0) begin
      tuple_stall_left--;
      tuple_ready = 1'b0;
    end else if (tuple_stall_percent != 0 && random_below(100) < tuple_stall_percent) begin
      tuple_stall_left = random_below(30);
      tuple_ready = 1'b0;
    end else begin
      tuple_ready = 1'b1;
    end
    if (axi_back_pressure_percent != 0) begin
      axi_bready = (random_below(100) >= axi_back_pressure_percent);
      axi_rready = (random_below(100) >= axi_back_pressure_percent);
    end
  endfunction

  // clocks

  // a held clock stops low, and the bench neither samples nor drives meanwhile
  task automatic core_clock();
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0 - sample_lead_ns);
      if (core_clock_running && !core_clock_held) sample_core();
      #(sample_lead_ns);
      if (!core_clock_held) begin
        clk = 1'b1;
        cycle++;
      end
      #(period_ns / 2.0);
      clk = 1'b0;
      if (core_clock_running && !core_clock_held) drive_core();
    end
  endtask

  task automatic scan_clock();
    scan_clk = 1'b0;
    forever begin
      #(scan_period_ns / 2.0);
      scan_clk = scan_clock_held ? 1'b0 : ~scan_clk;
    end
  endtask

  // AXI4-Lite, on the forwarded cfg_clk

  // nothing is judged before the reset has met a clock edge
  always @(posedge cfg_clk) begin
    last_cfg_edge_cycle = cycle;
    if (cycle >= 2) begin
      cfg_edges++;
      if (snap_cfg_rst_n !== 1'b1 || cfg_release_edges < AXI_CLOSED_EDGES) begin
        cfg_release_edges = (snap_cfg_rst_n === 1'b1) ? cfg_release_edges + 1 : 0;
        if (cfg_release_edges == 1) cfg_release_cycle = cycle;
        if ({snap_awready, snap_wready, snap_arready, snap_bvalid, snap_rvalid} !== 5'b0) begin
          fail($sformatf("AXI ready or valid high at cfg_clk edge %0d of the reset's release (aw %b w %b ar %b b %b r %b)",
                         cfg_release_edges, snap_awready, snap_wready, snap_arready, snap_bvalid, snap_rvalid));
        end
      end

      // one response for each write whose address and data have both been taken
      if (snap_bvalid === 1'b1 && responses_given >= ((addresses_taken < data_taken) ? addresses_taken : data_taken)) begin
        fail($sformatf("bvalid high with no write awaiting its response (%0d addresses, %0d data and %0d responses taken)",
                       addresses_taken, data_taken, responses_given));
      end
      if (snap_awvalid === 1'b1 && snap_awready === 1'b1) addresses_taken++;
      if (snap_wvalid === 1'b1 && snap_wready === 1'b1) data_taken++;
      if (snap_arvalid === 1'b1 && snap_arready === 1'b1) reads_outstanding++;
      if (held_bvalid === 1'b1 && (snap_bvalid !== 1'b1 || snap_bresp !== held_bresp)) fail("bvalid or bresp changed before bready");
      if (held_rvalid === 1'b1 && (snap_rvalid !== 1'b1 || snap_rdata !== held_rdata || snap_rresp !== held_rresp)) fail("rvalid, rdata or rresp changed before rready");
      if (snap_bvalid === 1'b1 && snap_bready === 1'b1) responses_given++;
      if (snap_rvalid === 1'b1 && snap_rready === 1'b1) begin
        if (reads_outstanding == 0) fail($sformatf("read data %h with no read outstanding", snap_rdata));
        else reads_outstanding--;
      end
      held_bvalid = snap_bvalid && !snap_bready;
      held_bresp = snap_bresp;
      held_rvalid = snap_rvalid && !snap_rready;
      held_rdata = snap_rdata;
      held_rresp = snap_rresp;
      if (snap_cfg_rst_n !== 1'b1) begin
        addresses_taken = 0;
        data_taken = 0;
        responses_given = 0;
        reads_outstanding = 0;
        held_bvalid = 1'b0;
        held_rvalid = 1'b0;
      end
    end
  end

  // Each channel raises its valid after its own delay in cfg_clk cycles and drops it after its own transfer.
  // The write is taken with the later of the two transfers, and must be answered within RESPONSE_LIMIT
  // cfg_clk cycles after the later valid rises.
  task automatic axi_write_channels(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                    input int address_delay, input int data_delay, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit answered;
    int edges;
    int limit;
    address_done = 1'b0;
    data_done = 1'b0;
    answered = 1'b0;
    response = 2'bxx;
    edges = 0;
    limit = ((address_delay > data_delay) ? address_delay : data_delay) + RESPONSE_LIMIT;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    if (axi_back_pressure_percent == 0) axi_bready = 1'b1;
    while (!answered && edges < limit && !finishing) begin
      if (!address_done && edges >= address_delay) axi_awvalid = 1'b1;
      if (!data_done && edges >= data_delay) axi_wvalid = 1'b1;
      @(posedge cfg_clk);
      edges++;
      if (!(address_done && data_done)) begin
        if (snap_awvalid === 1'b1 && snap_awready === 1'b1) address_done = 1'b1;
        if (snap_wvalid === 1'b1 && snap_wready === 1'b1) data_done = 1'b1;
        if (address_done && data_done) begin
          axi_write_accept_cycle = cycle;
          if (address[11:2] == ADDR_BIST_CONTROL[11:2] && data[0] && strobe[0] && snap_cfg_rst_n === 1'b1) bist_start_taken(cycle);
        end
      end else if (snap_bvalid === 1'b1 && snap_bready === 1'b1) begin
        response = snap_bresp;
        answered = 1'b1;
      end
      @(negedge clk);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
    end
    if (!answered && !finishing) begin
      fail($sformatf("write of %h to %h, address offered %0d and data %0d cfg_clk cycles in: no response within %0d cycles (address taken %b, data taken %b)",
                     data, address, address_delay, data_delay, RESPONSE_LIMIT, address_done, data_done));
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
    end
    if (axi_back_pressure_percent == 0) axi_bready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    @(posedge cfg_clk);
    @(negedge clk);
    axi_write_channels(address, data, strobe, 0, 0, response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge cfg_clk);
    @(negedge clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    if (axi_back_pressure_percent == 0) axi_rready = 1'b1;
    forever begin
      @(posedge cfg_clk);
      if (snap_arvalid === 1'b1 && snap_arready === 1'b1) begin
        axi_read_accept_cycle = cycle;
        break;
      end
    end
    @(negedge clk);
    axi_arvalid = 1'b0;
    forever begin
      if (snap_rvalid === 1'b1 && snap_rready === 1'b1 && cycle > axi_read_accept_cycle) begin
        data = snap_rdata;
        response = snap_rresp;
        break;
      end
      @(posedge cfg_clk);
    end
    @(negedge clk);
    if (axi_back_pressure_percent == 0) axi_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY) fail($sformatf("write of %h to %h: response %b", data, address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read of %h: response %b", address, response));
    if ((data & mask) !== (value & mask)) fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read of %h: response %b", address, response));
  endtask

  // configuration

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic config_begin();
    config_busy++;
    while (cycle < last_first_leader_cycle + GUARD_CYCLES) @(posedge clk);
  endtask

  task automatic config_end();
    config_guard_until = cycle + GUARD_CYCLES;
    config_busy--;
  endtask

  task automatic set_count(input int value);
    config_begin();
    write_register(ADDR_FOLLOWER_COUNT, value);
    count_now = (value > ENTRIES) ? ENTRIES : value;
    config_end();
    expect_register(ADDR_FOLLOWER_COUNT, count_now);
  endtask

  task automatic set_enable(input logic [15:0] value);
    config_begin();
    write_register(ADDR_LANE_ENABLE, {16'd0, value});
    enable_now = value;
    config_end();
    expect_register(ADDR_LANE_ENABLE, {16'd0, value});
  endtask

  // streams and fills

  task automatic offer_stream(input int lane, input logic [31:0] leaders [$]);
    for (int i = 0; i < leaders.size(); i++) source_queue[lane].push_back({i == leaders.size() - 1, leaders[i]});
  endtask

  task automatic offer_stream_all(input logic [31:0] leaders [$]);
    for (int lane = 0; lane < LANES; lane++) offer_stream(lane, leaders);
  endtask

  task automatic offer_fill_coordinates(input logic [31:0] coordinates [$]);
    logic [255:0] beat;
    int beats;
    beats = (coordinates.size() + 7) / 8;
    for (int k = 0; k < beats; k++) begin
      for (int m = 0; m < 8; m++) begin
        beat[32 * m +: 32] = (8 * k + m < coordinates.size()) ? coordinates[8 * k + m] : 32'hFFFFFFFF;
      end
      fill_queue.push_back({k == beats - 1, beat});
    end
  endtask

  task automatic wait_idle(input string what, input int settle = 24);
    longint start;
    start = cycle;
    while (work_outstanding() || open_total() != 0 || fill_active) begin
      @(posedge clk);
      if (finishing) return;
    end
    wait_cycles(settle);
  endtask

  // as wait_idle, but a run that has not settled within the limit fails, and its expected records are
  // dropped so that the checks after it still run
  task automatic wait_settled(input string what, input int limit);
    longint start;
    int records;
    start = cycle;
    while ((work_outstanding() || open_total() != 0 || fill_active) && !finishing) begin
      if (cycle - start > limit) begin
        records = 0;
        for (int lane = 0; lane < LANES; lane++) records += expected_queue[lane].size();
        fail($sformatf("%s: not settled after %0d cycles, %0d streams open and %0d records expected", what, limit, open_total(), records));
        for (int lane = 0; lane < LANES; lane++) begin
          expected_queue[lane].delete();
          open_streams[lane] = 0;
        end
        break;
      end
      @(posedge clk);
    end
    wait_cycles(24);
  endtask

  task automatic fill_and_wait(input logic [31:0] coordinates [$]);
    offer_fill_coordinates(coordinates);
    wait_idle("fill", 40);
  endtask

  task automatic fill_generated(input logic [31:0] seed, input int length, input logic [31:0] gap_mask, input logic [31:0] base,
                                input logic [31:0] last_expected);
    logic [31:0] values [$];
    generated_sequence(seed, length, gap_mask, base, values);
    if (values[values.size() - 1] !== last_expected) fail($sformatf("bench: generated followers end at %h, case file says %h", values[values.size() - 1], last_expected));
    fill_and_wait(values);
  endtask

  // a hand-worked case: the reference must agree with it before the lanes run it
  task automatic run_directed(input string what, input logic [31:0] leaders [$], input logic [32:0] wanted [$]);
    logic [32:0] records [$];
    reference_stream(leaders, count_now, records);
    if (records.size() != wanted.size()) begin
      fail($sformatf("bench: %s: reference gives %0d records, hand-worked %0d", what, records.size(), wanted.size()));
    end else begin
      for (int i = 0; i < wanted.size(); i++) begin
        if (records[i] !== wanted[i]) fail($sformatf("bench: %s record %0d: reference %h, hand-worked %h", what, i, records[i], wanted[i]));
      end
    end
    offer_stream_all(leaders);
    wait_idle(what);
  endtask

  // case files

  logic [31:0] case_config [16];
  logic [255:0] case_fill [BEAT_LIMIT];
  logic [39:0] case_leaders [16384];
  logic [39:0] case_expected [16384];
  logic [63:0] case_summary [1024];

  task automatic load_case(input string name);
    string folder;
    folder = "tests/cases/";
    for (int i = 0; i < 16; i++) case_config[i] = 32'hx;
    $readmemh({folder, name, "_config.hex"}, case_config);
    if ($isunknown(case_config[0])) begin
      fail($sformatf("case %s: no configuration read from %s%s_config.hex", name, folder, name));
      finish_run();
    end
    if (case_config[2] == 0) $readmemh({folder, name, "_fill.hex"}, case_fill);
    if (name == "workload") begin
      $readmemh({folder, name, "_summary.hex"}, case_summary);
    end else begin
      $readmemh({folder, name, "_leaders.hex"}, case_leaders);
      $readmemh({folder, name, "_expected.hex"}, case_expected);
    end
  endtask

  task automatic run_case_fill();
    if (case_config[2] == 0) begin
      for (int k = 0; k < case_config[3]; k++) fill_queue.push_back({k == case_config[3] - 1, case_fill[k]});
      wait_idle("case fill", 40);
    end else begin
      fill_generated(case_config[4], case_config[3], case_config[5], case_config[6], case_config[9]);
    end
  endtask

  task automatic offer_case_streams(input bit with_file);
    for (int i = 0; i < case_config[7]; i++) begin
      source_queue[case_leaders[i][39:36]].push_back(case_leaders[i][32:0]);
    end
    if (with_file) begin
      use_file_expected = 1'b1;
      for (int i = 0; i < case_config[8]; i++) begin
        file_queue[case_expected[i][39:36]].push_back(case_expected[i][32:0]);
      end
    end
  endtask

  // counters

  task automatic check_counters(input string what);
    logic [31:0] value;
    expect_register(ADDR_LEADER_COUNT, 32'(leaders_total));
    expect_register(ADDR_TUPLE_COUNT, 32'(hits_total));
    expect_register(ADDR_END_COUNT, 32'(ends_total));
    read_register(ADDR_REQUEST_COUNT, value);
    if (leaders_total != 0 && value == 0) fail($sformatf("%s: REQUEST_COUNT is 0 after %0d leaders", what, leaders_total));
    note($sformatf("%s: %0d leaders, %0d hits, %0d end records, %0d line requests", what, leaders_total, hits_total, ends_total, value));
  endtask

  task automatic clear_counters();
    write_register(ADDR_LEADER_COUNT, 0);
    write_register(ADDR_TUPLE_COUNT, 0);
    write_register(ADDR_END_COUNT, 0);
    write_register(ADDR_REQUEST_COUNT, 0);
    leaders_total = 0;
    hits_total = 0;
    ends_total = 0;
  endtask

  // resets

  // leaders and records in flight, open streams, a fill or BIST run and the counters are lost
  function automatic void core_reset_taken();
    for (int lane = 0; lane < LANES; lane++) begin
      expected_queue[lane].delete();
      file_queue[lane].delete();
      summary_queue[lane].delete();
      next_is_first[lane] = 1'b1;
      open_streams[lane] = 0;
    end
    fill_requested = 1'b0;
    bist_owed = 0;
    bist_started = 1'b0;
    fill_beat = 0;
    fill_active = 1'b0;
    leaders_total = 0;
    hits_total = 0;
    ends_total = 0;
  endfunction

  task automatic apply_core_reset(input int cycles);
    // asserted and released between edges, as an asynchronous reset arrives
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    core_reset_taken();
    wait_cycles(cycles);
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // low for one clk period, across exactly one rising edge
  task automatic apply_short_core_reset();
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    core_reset_taken();
    #(period_ns);
    rst_n = 1'b1;
  endtask

  task automatic apply_cfg_reset(input int cycles);
    config_busy++;
    @(posedge cfg_clk);
    #(period_ns * 0.6);
    cfg_rst_n = 1'b0;
    count_now = 0;
    enable_now = 16'hFFFF;
    repeat (cycles) @(posedge cfg_clk);
    #(period_ns * 0.7);
    cfg_rst_n = 1'b1;
    config_end();
  endtask

  task automatic start_up();
    core_clock_running = 1'b1;
    wait_cycles(10);
    #(period_ns * 0.25);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(12);
    ports_checked = 1'b1;
    wait_cycles(20);
    expect_register(ADDR_ID, ID_VALUE);
  endtask

  // tests

  task automatic test_workload();
    logic [31:0] leaders [$];
    longint window_start;
    longint window_end;
    longint window_leaders;
    longint lane_start [LANES];
    int streams;
    int length;
    int phase_streams;
    longint phase_first;
    longint phase_last;
    longint phase_leaders;
    real rate;
    longint start_mark [LANES];

    load_case("workload");
    start_up();
    set_count(case_config[0]);
    set_enable(case_config[1][15:0]);
    run_case_fill();
    clear_counters();

    // long streams: the measured window
    streams = case_config[10];
    length = case_config[11];
    for (int lane = 0; lane < LANES; lane++) begin
      for (int stream = 0; stream < streams; stream++) begin
        generated_sequence(stream_seed(0, lane, stream), length, case_config[14], 0, leaders);
        offer_stream(lane, leaders);
      end
      leaders_by_lane[lane] = 0;
    end
    starts_allowed = 1'b1;

    // the window opens when every lane has finished its first stream and closes when the first lane runs dry
    window_start = -1;
    window_end = -1;
    window_leaders = 0;
    while (window_end < 0 && !finishing) begin
      @(posedge clk);
      if (window_start < 0) begin
        bit all_started;
        all_started = 1'b1;
        for (int lane = 0; lane < LANES; lane++) if (leaders_by_lane[lane] < length) all_started = 1'b0;
        if (all_started) begin
          window_start = cycle;
          window_leaders = leaders_total;
          $display("FIGURE workload_start_ns %0.1f", $realtime);
        end
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (source_queue[lane].size() == 0 && window_end < 0) begin
            window_end = cycle;
            window_leaders = leaders_total - window_leaders;
            $display("FIGURE workload_end_ns %0.1f", $realtime);
          end
        end
      end
    end
    if (window_end > window_start && window_start >= 0) begin
      rate = real'(window_leaders) / real'(window_end - window_start);
      $display("FIGURE leaders_per_cycle %0.3f", rate);
      note($sformatf("workload window: %0d leaders in %0d cycles", window_leaders, window_end - window_start));
      if (rate < 15.6) note("leaders_per_cycle is below the goal of 15.6");
    end else begin
      fail("workload window never opened");
    end
    wait_idle("workload long streams");

    // short back-to-back streams
    phase_streams = case_config[12];
    length = case_config[13];
    starts_allowed = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int stream = 0; stream < phase_streams; stream++) begin
        generated_sequence(stream_seed(1, lane, stream), length, case_config[14], 0, leaders);
        offer_stream(lane, leaders);
      end
    end
    phase_leaders = leaders_total;
    @(negedge clk);
    starts_allowed = 1'b1;
    phase_first = cycle;
    while (work_outstanding() && !finishing) begin
      bit empty;
      @(posedge clk);
      empty = 1'b1;
      for (int lane = 0; lane < LANES; lane++) if (source_queue[lane].size() != 0) empty = 1'b0;
      if (empty) break;
    end
    phase_last = cycle;
    rate = real'(leaders_total - phase_leaders) / real'(phase_last - phase_first);
    $display("FIGURE short_stream_leaders_per_cycle %0.3f", rate);
    wait_idle("workload short streams");

    // the reference agrees with the model's summaries
    for (int i = 0; i < LANES * (streams + phase_streams); i++) begin
      int lane;
      logic [63:0] wanted;
      logic [63:0] seen;
      lane = case_summary[i][63:60];
      wanted = case_summary[i];
      if (summary_queue[lane].size() == 0) begin
        fail($sformatf("bench: lane %0d has fewer stream summaries than the case file", lane));
        continue;
      end
      seen = summary_queue[lane].pop_front();
      if (seen[63:48] !== wanted[47:32] || seen[31:0] !== wanted[31:0]) begin
        fail($sformatf("bench: lane %0d stream %0d: reference %0d hits checksum %h, model %0d hits checksum %h",
                       lane, wanted[55:48], seen[63:48], seen[31:0], wanted[47:32], wanted[31:0]));
      end
    end
    if (leaders_total != case_config[7]) fail($sformatf("workload took %0d leaders, the case has %0d", leaders_total, case_config[7]));
    if (hits_total != case_config[8]) fail($sformatf("workload gave %0d hits, the model %0d", hits_total, case_config[8]));
    check_counters("workload");
  endtask

  task automatic test_random();
    load_case(case_name);
    start_up();
    set_count(case_config[0]);
    set_enable(case_config[1][15:0]);
    run_case_fill();
    clear_counters();
    leader_gap_percent = 20;
    tuple_stall_percent = 4;
    offer_case_streams(1'b1);
    starts_allowed = 1'b1;
    wait_idle("random streams");
    check_counters(case_name);

    // a write clears each counter whatever it holds
    clear_counters();
    expect_register(ADDR_LEADER_COUNT, 32'd0);
    expect_register(ADDR_TUPLE_COUNT, 32'd0);
    expect_register(ADDR_END_COUNT, 32'd0);
  endtask

  task automatic measure_first_leader(input int lane_mask, input logic [31:0] leader, ref longint latency [LANES]);
    logic [31:0] leaders [$];
    leaders.push_back(leader);
    for (int lane = 0; lane < LANES; lane++) begin
      last_hit_cycle[lane] = -1;
      if (lane_mask[lane]) offer_stream(lane, leaders);
    end
    wait_idle("latency probe", 40);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_mask[lane]) latency[lane] = (last_hit_cycle[lane] < 0) ? -1 : last_hit_cycle[lane] - stream_start_cycle[lane];
    end
  endtask

  // both lanes of a tile miss into one bank in one cycle, after one of them has sent the tile's last request
  task automatic lane_alternation(input logic [31:0] miss_leader);
    longint solo [LANES];
    longint pair [LANES];
    int first;
    int second;

    // A stream of one leader in line 4 makes the lane request line 4 and then lines 0 to 3 again, so the lane
    // that ran alone sent the tile's last request. The other lane must win the pair at the request port and
    // see its own uncontended latency, while the lane that ran alone waits for the bank's credit.
    for (int tile = 0; tile < LANES / 2; tile++) begin
      for (int order = 0; order < 2; order++) begin
        first = 2 * tile + order;
        second = 2 * tile + 1 - order;
        measure_first_leader(1 << first, miss_leader, solo);
        measure_first_leader(1 << second, miss_leader, solo);
        measure_first_leader((1 << first) | (1 << second), miss_leader, pair);
        if (stream_start_cycle[first] != stream_start_cycle[second]) begin
          fail($sformatf("bench: tile %0d: the pair's leaders were taken at edges %0d and %0d", tile, stream_start_cycle[first], stream_start_cycle[second]));
        end
        if (solo[first] < 0 || solo[second] < 0 || pair[first] < 0 || pair[second] < 0) begin
          fail($sformatf("tile %0d: a latency probe gave no hit", tile));
        end else if (pair[first] != solo[first] || pair[second] <= solo[second]) begin
          fail($sformatf("tile %0d: lane %0d sent the last request, yet in a pair lane %0d took %0d cycles (alone %0d) and lane %0d %0d (alone %0d)",
                         tile, second, first, pair[first], solo[first], second, pair[second], solo[second]));
        end
      end
    end
    note($sformatf("tile 0: one miss alone %0d cycles, in a pair %0d for the lane that goes first and %0d for the other",
                   solo[1], pair[1], pair[0]));
  endtask

  task automatic test_gallop();
    longint hit_latency [LANES];
    longint miss_latency [LANES];
    longint contended [LANES];
    longint penalty;
    longint worst;
    longint total;
    logic [31:0] line_leader [8];

    load_case("gallop");
    start_up();
    set_count(case_config[0]);
    set_enable(case_config[1][15:0]);
    run_case_fill();
    clear_counters();
    starts_allowed = 1'b1;
    for (int line = 0; line < 8; line++) line_leader[line] = shadow[4 * line + 1];

    // uncontended: one lane at a time, a hit in line 0 and then a first leader in line 4
    worst = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      measure_first_leader(1 << lane, line_leader[0], hit_latency);
      measure_first_leader(1 << lane, line_leader[4], miss_latency);
      penalty = miss_latency[lane] - hit_latency[lane];
      if (hit_latency[lane] < 0 || miss_latency[lane] < 0) fail($sformatf("lane %0d: latency probe gave no hit", lane));
      if (penalty > MISS_CYCLES) fail($sformatf("lane %0d: uncontended miss adds %0d cycles, more than %0d", lane, penalty, MISS_CYCLES));
      if (penalty > worst) worst = penalty;
    end
    $display("FIGURE miss_latency_cycles %0d", worst);
    note($sformatf("lane 0: hit %0d cycles from leader to tuple, miss %0d", hit_latency[0], miss_latency[0]));

    // contended: every lane misses into bank 4 in one cycle
    measure_first_leader(16'hFFFF, line_leader[4], contended);
    worst = 0;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      penalty = contended[lane] - hit_latency[lane];
      total += penalty;
      if (penalty > worst) worst = penalty;
    end
    $display("FIGURE contended_miss_latency_cycles %0d", worst);
    note($sformatf("sixteen lanes into one bank: mean miss %0.1f cycles, worst %0d", real'(total) / LANES, worst));

    // two banks for one tile while others wait at one of them
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] leaders [$];
      leaders.delete();
      leaders.push_back(line_leader[(lane % 2 == 0) ? 5 : 6]);
      leaders.push_back(line_leader[7]);
      offer_stream(lane, leaders);
    end
    wait_idle("return contention");

    // file streams, lanes 8 to 15 repeating lanes 0 to 7, first free-running and then stalled
    offer_case_streams(1'b1);
    wait_idle("gallop streams");
    leader_gap_percent = 25;
    tuple_stall_percent = 5;
    offer_case_streams(1'b1);
    wait_idle("gallop streams with stalls");
    use_file_expected = 1'b0;
    leader_gap_percent = 0;
    tuple_stall_percent = 0;

    // short first round at the count's end, after a far gallop of the last stream
    // The dense leaders walk the window to 20 to 26 lines before the end, so that the far leader starts a
    // gallop whose first round has room for one or two probes only, all below the leader.
    for (int variant = 0; variant < 3; variant++) begin
      logic [31:0] leaders [$];
      set_count(case_config[0]);
      leaders = '{shadow[4 * 1000 + 1]};
      offer_stream_all(leaders);
      wait_idle("far gallop");
      set_count(4 * SHORT_LINES);
      leaders.delete();
      for (int line = 0; line < SHORT_LINES - 26 + 3 * variant; line++) leaders.push_back(shadow[4 * line + 1]);
      leaders.push_back(shadow[4 * (SHORT_LINES - 1) + 2]);
      offer_stream_all(leaders);
      wait_idle("gallop near the count's end");
    end
    set_count(case_config[0]);

    // the two lanes of each tile take turns at the tile's request port
    lane_alternation(line_leader[4]);
    check_counters("gallop");
  endtask

  task automatic fill_pattern(input logic [31:0] first [$], input int length, input logic [31:0] step);
    logic [31:0] values [$];
    logic [31:0] value;
    values = first;
    value = values[values.size() - 1];
    while (values.size() < length) begin
      value = value + step;
      values.push_back(value);
    end
    fill_and_wait(values);
  endtask

  task automatic long_streams(input int length, input int streams, input logic [31:0] seed_base);
    logic [31:0] leaders [$];
    for (int lane = 0; lane < LANES; lane++) begin
      for (int stream = 0; stream < streams; stream++) begin
        generated_sequence(seed_base + lane * 16 + stream, length, 3, 0, leaders);
        offer_stream(lane, leaders);
      end
    end
  endtask

  // streams of one or two leaders queued on every lane, so that every slot offers a first leader whenever
  // it has no stream in progress
  task automatic top_up_streams(input int leaders_per_lane);
    logic [31:0] first;
    for (int lane = 0; lane < LANES; lane++) begin
      while (source_queue[lane].size() < leaders_per_lane) begin
        first = random_below(200);
        if (random_below(2) == 0) begin
          source_queue[lane].push_back({1'b1, first});
        end else begin
          source_queue[lane].push_back({1'b0, first});
          source_queue[lane].push_back({1'b1, first + 1 + random_below(20)});
        end
      end
    end
  endtask

  function automatic bit load_outstanding();
    return fill_queue.size() != 0 || fill_active || fill_requested || bist_owed != 0;
  endfunction

  task automatic wait_loads();
    while (load_outstanding() && !finishing) begin
      top_up_streams(100);
      @(posedge clk);
    end
  endtask

  task automatic start_bist_now();
    logic [1:0] response;
    axi_write_channels(ADDR_BIST_CONTROL, 32'h1, 4'hF, 0, 0, response);
    if (response !== OKAY) fail($sformatf("BIST start: response %b", response));
  endtask

  // Loads that follow or meet another load, with a first leader offered on every slot throughout. No stream
  // may open from the fifth edge after fill_valid rises, or the fourth after a BIST start write is taken,
  // until the load has run.
  task automatic loads_in_a_row();
    logic [31:0] first_values [$];
    logic [31:0] second_values [$];
    longint planned_end;
    longint first_start;
    int gaps [3];
    string offsets_text;

    generated_sequence(32'h7100, 64, 3, 0, first_values);
    generated_sequence(32'h7200, 64, 3, 0, second_values);
    gaps = '{100, 1200, 2400};
    starts_allowed = 1'b1;

    // a fill ends with its last beat at edge E, and a new fill is offered after edge E+k, or a BIST start
    // write is taken at edge E+k
    for (int bist = 0; bist < 2; bist++) begin
      offsets_text = "";
      for (int offset = 0; offset < 12 && !finishing; offset++) begin
        top_up_streams(200);
        offer_fill_coordinates(first_values);
        fill_held_beats = 1;
        while (!(fill_queue.size() == 1 && !presenting_fill && fill_active) && !finishing) @(posedge clk);
        @(posedge clk);
        if (bist && (cycle + 1 + offset - last_cfg_edge_cycle) % 2 != 0) @(posedge clk);
        planned_end = cycle + 1;
        fill_held_beats = 0;
        if (bist) begin
          while (cycle < planned_end + offset - 1) @(posedge clk);
          @(negedge clk);
          start_bist_now();
          offsets_text = {offsets_text, $sformatf(" %0d", axi_write_accept_cycle - fill_end_cycle)};
        end else begin
          while ((fill_queue.size() != 0 || fill_active) && !finishing) @(posedge clk);
          while (cycle < fill_end_cycle + offset) @(posedge clk);
          offer_fill_coordinates(second_values);
        end
        wait_loads();
      end
      if (bist) note($sformatf("BIST starts taken at these edges after the last fill beat:%s", offsets_text));
    end

    // a fill offered and a BIST start written two cycles later; then the start first and the fill once its
    // response has come
    for (int order = 0; order < 2 && !finishing; order++) begin
      top_up_streams(200);
      wait_cycles(50);
      if (order == 0) begin
        offer_fill_coordinates(second_values);
        wait_cycles(2);
        @(negedge clk);
        start_bist_now();
      end else begin
        @(posedge cfg_clk);
        @(negedge clk);
        start_bist_now();
        offer_fill_coordinates(first_values);
      end
      wait_loads();
    end

    // a BIST start on an idle cluster, and while the run is in progress a second start or a fill
    for (int second = 0; second < 2; second++) begin
      for (int gap = 0; gap < 3 && !finishing; gap++) begin
        starts_allowed = 1'b0;
        while (open_total() != 0 && !finishing) @(posedge clk);
        wait_cycles(30);
        @(posedge cfg_clk);
        @(negedge clk);
        start_bist_now();
        first_start = axi_write_accept_cycle;
        starts_allowed = 1'b1;
        top_up_streams(200);
        while (cycle < first_start + gaps[gap] - 1) @(posedge clk);
        if (second == 0) begin
          @(negedge clk);
          start_bist_now();
        end else begin
          offer_fill_coordinates(second_values);
        end
        wait_loads();
      end
    end
    wait_idle("loads in a row");
  endtask

  task automatic test_interlock();
    logic [31:0] old_line [$];
    logic [31:0] new_line [$];
    logic [31:0] leaders [$];
    logic [32:0] wanted [$];
    logic [1:0] response;
    logic [31:0] status;
    logic [31:0] values [$];
    longint fill_first;
    int leader_first_lane;

    start_up();
    set_count(64);
    starts_allowed = 1'b1;

    // refill between streams: line 0 {2, 5, 9, 12} becomes {3, 4, 9, 20}
    old_line = '{32'd2, 32'd5, 32'd9, 32'd12};
    fill_pattern(old_line, 64, 3);
    leaders = '{32'd2, 32'd5, 32'd9};
    wanted = '{{1'b0, 18'd0, 14'd0}, {1'b0, 18'd1, 14'd1}, {1'b0, 18'd2, 14'd2}, {1'b1, 18'd3, 14'd0}};
    run_directed("old array", leaders, wanted);
    wait_cycles(40);
    new_line = '{32'd3, 32'd4, 32'd9, 32'd20};
    fill_pattern(new_line, 64, 5);
    leaders = '{32'd5, 32'd9, 32'd20};
    wanted = '{{1'b0, 18'd1, 14'd2}, {1'b0, 18'd2, 14'd3}, {1'b1, 18'd3, 14'd0}};
    run_directed("refilled array", leaders, wanted);

    // fill offered during a join: streams finish on the old array, the next ones see the new one
    leader_gap_percent = 30;
    long_streams(150, 3, 32'h1000);
    wait_cycles(60);
    generated_sequence(32'h2222, 64, 3, 0, values);
    offer_fill_coordinates(values);
    wait_idle("fill during a join");
    leader_gap_percent = 0;

    // streams held open with no leader in flight: STATUS shows them and a fill waits for them
    long_streams(30, 1, 32'h2800);
    for (int lane = 0; lane < LANES; lane++) begin
      while (source_queue[lane].size() > 24 && !finishing) @(posedge clk);
      lane_hold[lane] = 1'b1;
    end
    wait_cycles(40);
    read_register(ADDR_STATUS, status);
    if (status[19] !== 1'b1 || status[15:0] !== 16'hFFFF) fail($sformatf("STATUS %h with a stream open in every lane", status));
    generated_sequence(32'h2900, 64, 3, 0, values);
    offer_fill_coordinates(values);
    wait_cycles(150);
    read_register(ADDR_STATUS, status);
    if (status[16] !== 1'b1 || status[19] !== 1'b1) fail($sformatf("STATUS %h with a fill waiting for open streams", status));
    for (int lane = 0; lane < LANES; lane++) lane_hold[lane] = 1'b0;
    wait_idle("fill after held streams");

    // BIST start during a join
    long_streams(150, 2, 32'h3000);
    wait_cycles(60);
    axi_write(ADDR_BIST_CONTROL, 32'h1, 4'hF, response);
    if (response !== OKAY) fail($sformatf("BIST start: response %b", response));
    do begin
      wait_cycles(200);
      read_register(ADDR_BIST_STATUS, status);
    end while (status[0] !== 1'b1 && !finishing);
    if (status[1] !== 1'b0) fail($sformatf("BIST during a join failed: status %h", status));
    bist_seen_done("BIST during a join");
    wait_idle("BIST during a join");

    // fill offered in the same cycle as a first leader
    generated_sequence(32'h4444, 64, 3, 0, values);
    fill_and_wait(values);
    for (int trial = 0; trial < 3; trial++) begin
      generated_sequence(32'h5550 + trial, 64, 3, 0, values);
      generated_sequence(32'h6660 + trial, 20, 3, 0, leaders);
      starts_allowed = 1'b0;
      @(posedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (trial == 0 ? lane == 3 : 1) offer_stream(lane, leaders);
      end
      offer_fill_coordinates(values);
      starts_allowed = 1'b1;
      fill_first = cycle;
      wait_idle("fill with a first leader");
      if (!(stream_start_cycle[3] > fill_first && stream_start_cycle[3] < fill_start_cycle)) begin
        fail($sformatf("fill and lane 3's first leader offered at edge %0d: leader taken at %0d, first fill beat at %0d; the leader must go first",
                       fill_first + 1, stream_start_cycle[3], fill_start_cycle));
      end
    end

    loads_in_a_row();
    check_counters("interlock");
  endtask

  task automatic test_limits();
    logic [31:0] values [$];
    logic [31:0] leaders [$];
    logic [32:0] wanted [$];
    logic [31:0] last_follower;

    start_up();
    starts_allowed = 1'b1;

    // count changed between streams without a refill: 10, 20, .. 160
    values.delete();
    for (int i = 1; i <= 16; i++) values.push_back(10 * i);
    fill_and_wait(values);
    set_count(4);
    leaders = '{32'd50};
    wanted = '{{1'b1, 18'd1, 14'd0}};
    run_directed("count 4", leaders, wanted);
    set_count(16);
    wanted = '{{1'b0, 18'd0, 14'd4}, {1'b1, 18'd1, 14'd0}};
    run_directed("count 16", leaders, wanted);

    // all-ones leader against a count of 5, then hits in followers 4 to 7 with a count of 8
    values = '{32'd10, 32'd20, 32'd30, 32'd40, 32'd50, 32'd60, 32'd70, 32'hFFFFFFFF};
    fill_and_wait(values);
    set_count(5);
    leaders = '{32'd50, 32'hFFFFFFFF};
    wanted = '{{1'b0, 18'd0, 14'd4}, {1'b1, 18'd2, 14'd0}};
    run_directed("all ones, count 5", leaders, wanted);
    set_count(8);
    leaders = '{32'd50, 32'd60, 32'd70, 32'hFFFFFFFF};
    wanted = '{{1'b0, 18'd0, 14'd4}, {1'b0, 18'd1, 14'd5}, {1'b0, 18'd2, 14'd6}, {1'b0, 18'd3, 14'd7}, {1'b1, 18'd4, 14'd0}};
    run_directed("all ones, count 8", leaders, wanted);

    // equal coordinates in one line: the least entry wins
    values = '{32'd5, 32'd5, 32'd5, 32'd7, 32'd9, 32'd9, 32'd11, 32'd13};
    fill_and_wait(values);
    leaders = '{32'd5, 32'd5, 32'd9, 32'd13};
    wanted = '{{1'b0, 18'd0, 14'd0}, {1'b0, 18'd1, 14'd0}, {1'b0, 18'd2, 14'd4}, {1'b0, 18'd3, 14'd7}, {1'b1, 18'd4, 14'd0}};
    run_directed("equal coordinates", leaders, wanted);

    // followers that fall inside a line are still searched by entry 3 alone
    values = '{32'd40, 32'd30, 32'd20, 32'd10, 32'd80, 32'd70, 32'd60, 32'd50};
    fill_and_wait(values);
    leaders = '{32'd10, 32'd40, 32'd50, 32'd30};
    wanted = '{{1'b0, 18'd0, 14'd3}, {1'b0, 18'd2, 14'd7}, {1'b1, 18'd4, 14'd0}};
    run_directed("falling followers", leaders, wanted);
    values = '{32'd10, 32'd20, 32'd30, 32'd40, 32'd50, 32'd60, 32'd70, 32'hFFFFFFFF};
    fill_and_wait(values);

    // disabled lanes take and discard their streams
    set_enable(16'hFBDF);
    leaders = '{32'd10, 32'd30, 32'd35, 32'd70};
    wanted = '{{1'b0, 18'd0, 14'd0}, {1'b0, 18'd1, 14'd2}, {1'b0, 18'd3, 14'd6}, {1'b1, 18'd4, 14'd0}};
    run_directed("lanes 5 and 10 disabled", leaders, wanted);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 5 || lane == 10) begin
        if (last_hit_cycle[lane] > stream_start_cycle[lane]) fail($sformatf("disabled lane %0d sent a hit", lane));
        if (last_end_cycle[lane] < stream_start_cycle[lane]) fail($sformatf("disabled lane %0d sent no end record", lane));
      end
    end

    // an enable written during open streams changes only the streams after it
    generated_sequence(32'h7777, 100, 0, 10, leaders);
    offer_stream_all(leaders);
    offer_stream_all(leaders);
    wait_cycles(30);
    set_enable(16'h00FF);
    wait_idle("enable during streams");
    set_enable(16'hFFFF);

    // the full array, with leaders past the last follower
    load_case("full");
    set_count(case_config[0]);
    run_case_fill();
    last_follower = shadow[ENTRIES - 1];
    offer_case_streams(1'b1);
    wait_idle("full array");
    use_file_expected = 1'b0;

    // the last follower made invalid by the count
    set_count(ENTRIES - 1);
    leaders = '{shadow[ENTRIES - 3], last_follower, 32'hFFFFFFFF};
    wanted = '{{1'b0, 18'd0, 14'(ENTRIES - 3)}, {1'b1, 18'd3, 14'd0}};
    run_directed("count 16383", leaders, wanted);
    set_count(ENTRIES);
    leaders = '{last_follower, 32'hFFFFFFFF, shadow[0]};
    wanted = '{{1'b0, 18'd0, 14'(ENTRIES - 1)}, {1'b1, 18'd3, 14'd0}};
    run_directed("count 16384", leaders, wanted);

    // leader indices past 8,191, with gaps in the stream so that the index also holds there
    leaders.delete();
    for (int j = 0; j < LONG_STREAM; j++) leaders.push_back(shadow[j + j / 2] + 32'(j % 3 == 2));
    leader_gap_percent = 10;
    offer_stream(0, leaders);
    offer_stream(1, leaders);
    wait_idle("long stream");
    leader_gap_percent = 0;

    // exact request counts: lines 0 to 3 again for each enabled stream, and none for a disabled one
    set_count(16);
    wait_cycles(100);
    clear_counters();
    leaders = '{shadow[1], shadow[6], shadow[15]};
    offer_stream_all(leaders);
    wait_idle("requests with count 16");
    wait_cycles(100);
    expect_register(ADDR_REQUEST_COUNT, 32'(4 * LANES));
    set_count(ENTRIES);
    set_enable(16'h0000);
    wait_cycles(100);
    clear_counters();
    leaders.delete();
    for (int j = 0; j < 60; j++) leaders.push_back(shadow[8 * j + 3]);
    offer_stream_all(leaders);
    wait_idle("requests with every lane disabled");
    wait_cycles(100);
    expect_register(ADDR_REQUEST_COUNT, 32'd0);
    set_enable(16'hFFFF);

    // a count written during a stream leaves the stream's gallop room as latched
    // The leaders walk to line 65 and then pass the end with too little room for a gallop,
    // so every line from 4 to the last one is requested exactly once.
    set_count(4 * ROOM_LINES);
    wait_cycles(100);
    clear_counters();
    leaders.delete();
    for (int line = 0; line < ROOM_LINES - 14; line++) leaders.push_back(shadow[4 * line + 1]);
    leaders.push_back(32'hFFFFFFFF);
    offer_stream_all(leaders);
    for (int lane = 0; lane < LANES; lane++) begin
      while (next_is_first[lane] && !finishing) @(posedge clk);
    end
    set_count(ENTRIES);
    wait_idle("count written during streams");
    wait_cycles(100);
    expect_register(ADDR_REQUEST_COUNT, 32'(LANES * ROOM_LINES));
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] read_response;
    longint write_cycle;
    longint read_cycle;
    logic [31:0] values [$];
    logic [31:0] leaders [$];
    bit together;
    logic [11:0] unmapped [6];
    logic [31:0] request_before;

    start_up();
    axi_back_pressure_percent = 30;

    // reset values
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_LANE_ENABLE, 32'h0000FFFF);
    expect_register(ADDR_FOLLOWER_COUNT, 32'h0);
    expect_register(ADDR_STATUS, 32'h0, 32'h000FFFFF);
    expect_register(ADDR_BIST_CONTROL, 32'h0);
    expect_register(ADDR_BIST_STATUS, 32'h0);
    expect_register(ADDR_BIST_FAIL, 32'h0);
    expect_register(ADDR_LEADER_COUNT, 32'h0);
    expect_register(ADDR_TUPLE_COUNT, 32'h0);
    expect_register(ADDR_END_COUNT, 32'h0);

    // lane enable: 16 bits and byte strobes
    write_register(ADDR_LANE_ENABLE, 32'h1234ABCD);
    expect_register(ADDR_LANE_ENABLE, 32'h0000ABCD);
    axi_write(ADDR_LANE_ENABLE, 32'h00005500, 4'b0010, response);
    expect_register(ADDR_LANE_ENABLE, 32'h000055CD);
    axi_write(ADDR_LANE_ENABLE, 32'h0000FFFF, 4'b0000, response);
    expect_register(ADDR_LANE_ENABLE, 32'h000055CD);
    axi_write(ADDR_LANE_ENABLE, 32'h000000EE, 4'b0001, response);
    expect_register(ADDR_LANE_ENABLE, 32'h000055EE);

    // address and data offered two cycles apart, data first and then address first: one OKAY response
    // each, and no second one
    axi_back_pressure_percent = 0;
    for (int order = 0; order < 2; order++) begin
      data = (order == 0) ? 32'h00001230 : 32'h00004560;
      @(posedge cfg_clk);
      @(negedge clk);
      axi_write_channels(ADDR_LANE_ENABLE, data, 4'hF, (order == 0) ? 2 : 0, (order == 0) ? 0 : 2, response);
      if (!$isunknown(response) && response !== OKAY) fail($sformatf("write with data and address two cycles apart (order %0d): response %b", order, response));
      axi_bready = 1'b1;
      repeat (40) @(posedge cfg_clk);
      @(negedge clk);
      axi_bready = 1'b0;
      expect_register(ADDR_LANE_ENABLE, data);
    end

    // a write offered while the response of the write before it waits is taken only after that response
    axi_back_pressure_percent = 0;
    @(posedge cfg_clk);
    @(negedge clk);
    axi_bready = 1'b0;
    axi_awaddr = ADDR_LANE_ENABLE;
    axi_wdata = 32'h00002468;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    begin
      bit taken;
      taken = 1'b0;
      for (int edge_count = 0; edge_count < RESPONSE_LIMIT && !taken; edge_count++) begin
        @(posedge cfg_clk);
        taken = (snap_awvalid === 1'b1 && snap_awready === 1'b1 && snap_wready === 1'b1);
      end
      if (!taken) fail("first of two writes in a row never taken");
      @(negedge clk);
      axi_awaddr = ADDR_FOLLOWER_COUNT;
      axi_wdata = 32'h00000321;
      repeat (8) begin
        @(posedge cfg_clk);
        if (snap_awready === 1'b1 || snap_wready === 1'b1) fail("a write was taken while the response of the write before it waited");
      end
      @(negedge clk);
      axi_bready = 1'b1;
      taken = 1'b0;
      for (int edge_count = 0; edge_count < RESPONSE_LIMIT && !taken; edge_count++) begin
        @(posedge cfg_clk);
        taken = (snap_awvalid === 1'b1 && snap_awready === 1'b1 && snap_wready === 1'b1);
      end
      if (!taken) fail("second of two writes in a row never taken after the first response");
      @(negedge clk);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      repeat (20) @(posedge cfg_clk);
      @(negedge clk);
      axi_bready = 1'b0;
    end
    expect_register(ADDR_LANE_ENABLE, 32'h00002468);
    expect_register(ADDR_FOLLOWER_COUNT, 32'h00000321);
    axi_back_pressure_percent = 30;

    // follower count: saturation and byte strobes
    write_register(ADDR_FOLLOWER_COUNT, 100);
    expect_register(ADDR_FOLLOWER_COUNT, 100);
    write_register(ADDR_FOLLOWER_COUNT, 20000);
    expect_register(ADDR_FOLLOWER_COUNT, 16384);
    write_register(ADDR_FOLLOWER_COUNT, 16385);
    expect_register(ADDR_FOLLOWER_COUNT, 16384);
    write_register(ADDR_FOLLOWER_COUNT, 16384);
    expect_register(ADDR_FOLLOWER_COUNT, 16384);
    write_register(ADDR_FOLLOWER_COUNT, 32'h0123);
    axi_write(ADDR_FOLLOWER_COUNT, 32'h00003FAB, 4'b0001, response);
    expect_register(ADDR_FOLLOWER_COUNT, 32'h01AB);
    axi_write(ADDR_FOLLOWER_COUNT, 32'h00002500, 4'b0010, response);
    expect_register(ADDR_FOLLOWER_COUNT, 32'h25AB);

    axi_write(ADDR_FOLLOWER_COUNT, 32'h00004200, 4'b0010, response);
    expect_register(ADDR_FOLLOWER_COUNT, 16384);
    write_register(ADDR_FOLLOWER_COUNT, 32'h00010005);
    expect_register(ADDR_FOLLOWER_COUNT, 16384);
    write_register(ADDR_FOLLOWER_COUNT, 32'h25AB);

    // read-only registers ignore writes and answer OKAY
    write_register(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE);
    write_register(ADDR_STATUS, 32'hFFFFFFFF);
    write_register(ADDR_BIST_STATUS, 32'hFFFFFFFF);
    expect_register(ADDR_BIST_STATUS, 32'h0);
    write_register(ADDR_BIST_FAIL, 32'hFFFFFFFF);
    expect_register(ADDR_BIST_FAIL, 32'h0);

    // address bits 1:0 are ignored
    expect_register(ADDR_ID | 12'h3, ID_VALUE);
    write_register(ADDR_LANE_ENABLE | 12'h2, 32'h0000C3C3);
    expect_register(ADDR_LANE_ENABLE | 12'h1, 32'h0000C3C3);

    // unmapped addresses, including aliases of LANE_ENABLE
    unmapped = '{12'h01C, 12'h030, 12'h104, 12'h404, 12'h804, 12'hFFC};
    write_register(ADDR_LANE_ENABLE, 32'h0000A5A5);
    for (int i = 0; i < 6; i++) begin
      axi_read(unmapped[i], data, response);
      if (response !== SLVERR || data !== 32'h0) fail($sformatf("read of unmapped %h gave %h response %b", unmapped[i], data, response));
      axi_write(unmapped[i], 32'h0, 4'hF, response);
      if (response !== SLVERR) fail($sformatf("write to unmapped %h: response %b", unmapped[i], response));
    end
    expect_register(ADDR_LANE_ENABLE, 32'h0000A5A5);
    expect_register(ADDR_FOLLOWER_COUNT, 32'h25AB);

    // a read and a write to one register in one cycle: the read returns the old value
    axi_back_pressure_percent = 0;
    together = 1'b0;
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [11:0] address;
      address = (trial % 2 == 0) ? ADDR_LANE_ENABLE : ADDR_FOLLOWER_COUNT;
      old_value = (trial % 2 == 0) ? 32'h0000A5A5 + trial : 32'h25AB + trial;
      new_value = (trial % 2 == 0) ? 32'h00005A5A + trial : 32'h0777 + trial;
      write_register(address, old_value);
      // a write is taken a cycle after its valids are seen, so half the trials offer the read a cycle later
      fork
        axi_write(address, new_value, 4'hF, response);
        begin
          repeat (trial / 2) @(posedge cfg_clk);
          axi_read(address, read_data, read_response);
        end
      join
      write_cycle = axi_write_accept_cycle;
      read_cycle = axi_read_accept_cycle;
      if (response !== OKAY || read_response !== OKAY) fail("read and write together: error response");
      if (write_cycle == read_cycle) begin
        together = 1'b1;
        if (read_data !== old_value) fail($sformatf("read with a write to %h in one cycle returned %h, old value %h", address, read_data, old_value));
      end else if (read_cycle < write_cycle && read_data !== old_value) begin
        fail($sformatf("read before a write to %h returned %h", address, read_data));
      end else if (read_cycle > write_cycle && read_data !== new_value) begin
        fail($sformatf("read after a write to %h returned %h", address, read_data));
      end
      expect_register(address, new_value);
    end
    if (!together) fail("a read and a write were never taken in one cycle, so the case went unchecked");
    axi_back_pressure_percent = 30;

    // counters, status and the BIST start bit around a little traffic
    write_register(ADDR_LANE_ENABLE, 32'h0000FFFF);
    enable_now = 16'hFFFF;
    set_count(64);
    generated_sequence(32'h8888, 64, 3, 0, values);
    fill_and_wait(values);
    clear_counters();
    starts_allowed = 1'b1;
    generated_sequence(32'h9999, 40, 3, 0, leaders);
    offer_stream_all(leaders);
    wait_idle("counter traffic");
    check_counters("axi");
    write_register(ADDR_TUPLE_COUNT, 32'h12345678);
    expect_register(ADDR_TUPLE_COUNT, 0);
    expect_register(ADDR_LEADER_COUNT, 32'(leaders_total));
    write_register(ADDR_LEADER_COUNT, 0);
    expect_register(ADDR_LEADER_COUNT, 0);
    expect_register(ADDR_END_COUNT, 32'(ends_total));
    expect_register(ADDR_STATUS, 32'h0, 32'h000FFFFF);

    // one lane at a time holds a stream open with no leader in flight, and only it shows in STATUS
    generated_sequence(32'hAAAA, 8, 3, 0, leaders);
    for (int lane = 0; lane < LANES; lane++) begin
      offer_stream(lane, leaders);
      while (source_queue[lane].size() > 5 && !finishing) @(posedge clk);
      lane_hold[lane] = 1'b1;
      wait_cycles(30);
      read_register(ADDR_STATUS, data);
      if (data[19:0] !== {4'b1000, 16'(1 << lane)}) fail($sformatf("STATUS %h with only lane %0d's stream open", data, lane));
      lane_hold[lane] = 1'b0;
      wait_idle("held stream");
    end
    expect_register(ADDR_STATUS, 32'h0, 32'h000FFFFF);
    expect_register(ADDR_BIST_CONTROL, 32'h0);

    // counts past 2^20. Every leader hits in a line of
    // its own, so a lane fetches at least one line per leader, less the four lines fetched before the clear
    axi_back_pressure_percent = 0;
    set_count(ENTRIES);
    values.delete();
    for (int i = 0; i < ENTRIES; i++) values.push_back(32'(3 * i + 1));
    fill_and_wait(values);
    clear_counters();
    timeout_cycles = cycle + 400000;
    request_before = 0;
    while (hits_total < (1 << 20) + 4 * LANES && !finishing) begin
      for (int lane = 0; lane < LANES; lane++) begin
        leaders.delete();
        for (int line = 0; line < LINES; line++) leaders.push_back(values[4 * line + lane % 4]);
        offer_stream(lane, leaders);
      end
      wait_idle("line per leader");
      read_register(ADDR_REQUEST_COUNT, data);
      if (data < request_before) fail($sformatf("REQUEST_COUNT fell from %h to %h with no clear", request_before, data));
      request_before = data;
    end
    if (longint'(request_before) < hits_total - 4 * LANES) begin
      fail($sformatf("REQUEST_COUNT %0d after %0d hits, each in a line of its own", request_before, hits_total));
    end
    check_counters("past 2^20");
  endtask

  task automatic test_reset();
    logic [31:0] values [$];
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] leaders [$];
    longint cfg_before;

    start_up();
    set_count(1024);
    generated_sequence(32'hBEEF, 1024, 3, 0, values);
    fill_and_wait(values);
    clear_counters();
    starts_allowed = 1'b1;

    // core reset in mid-traffic, leaders and tuples still offered across it
    leader_gap_percent = 10;
    long_streams(300, 1, 32'h5000);
    wait_cycles(120);
    cfg_before = cfg_edges;
    fork
      apply_core_reset(12);
      begin
        wait_cycles(4);
        expect_register(ADDR_FOLLOWER_COUNT, 1024);
        expect_register(ADDR_STATUS, 32'h0000FFFF, 32'h0000FFFF);
      end
    join
    if (cfg_edges - cfg_before < 6) fail("cfg_clk stopped during the core reset");
    wait_idle("after core reset");
    check_counters("after core reset");

    // a fill offered from the first cycle after a core reset
    long_streams(80, 1, 32'h6000);
    wait_cycles(40);
    generated_sequence(32'hCAFE, 512, 3, 0, values);
    fork
      apply_core_reset(6);
      begin
        wait (rst_n === 1'b0);
        offer_fill_coordinates(values);
      end
    join
    wait_idle("fill after core reset");
    long_streams(60, 1, 32'h7000);
    wait_idle("streams after refill");

    // configuration reset in mid-traffic: open streams keep their count
    long_streams(200, 1, 32'h8000);
    wait_cycles(60);
    fork
      apply_cfg_reset(6);
      begin
        wait (cfg_rst_n === 1'b0);
        axi_read(ADDR_FOLLOWER_COUNT, data, response);
        if (response !== OKAY || data !== 32'h0) fail($sformatf("FOLLOWER_COUNT after configuration reset: %h response %b", data, response));
        if (axi_read_accept_cycle != cfg_release_cycle + 2 * AXI_CLOSED_EDGES) begin
          fail($sformatf("read offered during the configuration reset taken %0d clk cycles after the first cfg_clk edge, expected %0d",
                         axi_read_accept_cycle - cfg_release_cycle, 2 * AXI_CLOSED_EDGES));
        end
      end
      begin
        logic [1:0] write_response;
        wait (cfg_rst_n === 1'b0);
        axi_write(ADDR_FOLLOWER_COUNT, 32'h0, 4'hF, write_response);
        if (write_response !== OKAY) fail($sformatf("write offered during the configuration reset: response %b", write_response));
        if (axi_write_accept_cycle != cfg_release_cycle + 2 * AXI_CLOSED_EDGES) begin
          fail($sformatf("write offered during the configuration reset taken %0d clk cycles after the first cfg_clk edge, expected %0d",
                         axi_write_accept_cycle - cfg_release_cycle, 2 * AXI_CLOSED_EDGES));
        end
      end
    join
    expect_register(ADDR_LANE_ENABLE, 32'h0000FFFF);
    expect_register(ADDR_ID, ID_VALUE);
    wait_idle("configuration reset");

    // streams after the configuration reset see a count of 0
    long_streams(30, 1, 32'h9000);
    wait_idle("count 0");
    set_count(512);
    long_streams(30, 1, 32'hA000);
    wait_idle("count restored");

    // core resets low across exactly one clk edge: a stream of three leaders, then of one, offered on every
    // slot from the reset on
    for (int length = 3; length >= 1; length -= 2) begin
      leaders.delete();
      for (int i = 0; i < length; i++) leaders.push_back(shadow[3 + i]);
      starts_allowed = 1'b0;
      offer_stream_all(leaders);
      fork
        apply_short_core_reset();
        begin
          wait (rst_n === 1'b0);
          starts_allowed = 1'b1;
        end
      join
      wait_settled($sformatf("%0d-leader streams after a one-edge reset", length), 2000);
    end

    // records waiting at a stalled tuple port when the reset comes, and the port ready from the release
    tuple_held = 1'b1;
    long_streams(40, 1, 32'hB100);
    wait_cycles(100);
    fork
      apply_short_core_reset();
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        tuple_held = 1'b0;
      end
    join
    wait_settled("records stalled at a one-edge reset", 2000);

    // a fill granted and in progress, its sender pausing: fill_ready stays low until a new fill is granted
    generated_sequence(32'hB200, 512, 3, 0, values);
    offer_fill_coordinates(values);
    fill_held_beats = 32;
    while (!(fill_active && fill_queue.size() == 32 && !presenting_fill) && !finishing) @(posedge clk);
    wait_cycles(5);
    if (fill_ready !== 1'b1) fail("bench: fill_ready low while the fill waits for its sender");
    fork
      apply_short_core_reset();
      begin
        wait (rst_n === 1'b0);
        fill_queue.delete();
        fill_held_beats = 0;
        presenting_fill = 1'b0;
      end
    join
    wait_cycles(60);
    fill_and_wait(values);
    long_streams(60, 1, 32'hB300);
    wait_settled("streams after a fill cut by a one-edge reset", 2000);
    check_counters("after one-edge resets");
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] fail_word;
    logic [31:0] values [$];
    logic [31:0] leaders [$];
    logic [32:0] wanted [$];
    int fault_bank [2];
    int fault_row [2];
    int fault_value [2];
    int faults;
    int first;
    int key [2];
    logic [15:0] flags;
    bit running_seen;
    logic [1:0] response;
    longint first_start;

    faults = 0;
    if ($value$plusargs("fault_bank=%d", fault_bank[0])) begin
      if (!$value$plusargs("fault_row=%d", fault_row[0])) fault_row[0] = 0;
      if (!$value$plusargs("fault_value=%d", fault_value[0])) fault_value[0] = 1;
      faults = 1;
      if ($value$plusargs("fault2_bank=%d", fault_bank[1])) begin
        if (!$value$plusargs("fault2_row=%d", fault_row[1])) fault_row[1] = 0;
        if (!$value$plusargs("fault2_value=%d", fault_value[1])) fault_value[1] = 1;
        faults = 2;
      end
    end

    start_up();
    set_count(64);
    generated_sequence(32'hD00D, 64, 3, 0, values);
    fill_and_wait(values);

    axi_write(ADDR_BIST_CONTROL, 32'h1, 4'hF, response);
    if (response !== OKAY) fail($sformatf("BIST start: response %b", response));
    running_seen = 1'b0;
    do begin
      wait_cycles(100);
      read_register(ADDR_BIST_STATUS, status);
      if (status[2] === 1'b1) running_seen = 1'b1;
    end while (status[0] !== 1'b1 && !finishing);
    if (!running_seen) fail("BIST_STATUS never showed the run");
    bist_seen_done("BIST");
    read_register(ADDR_BIST_FAIL, fail_word);
    note($sformatf("BIST_STATUS %h BIST_FAIL %h", status, fail_word));

    if (faults == 0) begin
      if (status !== 32'h00000001) fail($sformatf("clean BIST: BIST_STATUS %h, expected 00000001", status));
      if (fail_word[15] !== 1'b0) fail($sformatf("clean BIST: BIST_FAIL %h", fail_word));

      // March C- leaves every word at 0, and the array works again after a fill
      starts_allowed = 1'b1;
      set_count(8);
      leaders = '{32'd0, 32'd1};
      wanted = '{{1'b0, 18'd0, 14'd0}, {1'b1, 18'd2, 14'd0}};
      run_directed("after BIST", leaders, wanted);
      set_count(64);
      fill_and_wait(values);
      long_streams(40, 1, 32'hB000);
      wait_idle("after BIST and a fill");

      // a start written while a run is in progress gives exactly one further run
      write_register(ADDR_BIST_CONTROL, 32'h1);
      first_start = axi_write_accept_cycle;
      wait_cycles(300);
      write_register(ADDR_BIST_CONTROL, 32'h1);
      do begin
        wait_cycles(100);
        read_register(ADDR_BIST_STATUS, status);
      end while (status[0] !== 1'b1 && !finishing);
      if (cycle - first_start < 2 * BIST_CYCLES) fail($sformatf("two BIST starts ended after %0d cycles, too soon for two runs", cycle - first_start));
      if (cycle - first_start > 3 * BIST_CYCLES + 2000) fail($sformatf("two BIST starts took %0d cycles, more than two runs", cycle - first_start));
      if (status !== 32'h00000001) fail($sformatf("second BIST: BIST_STATUS %h", status));
      bist_seen_done("two BIST starts");
    end else begin
      // a stuck-at-1 fails element 1 (r0), a stuck-at-0 element 2 (r1), both ascending
      flags = 16'h0;
      for (int i = 0; i < faults; i++) begin
        flags[fault_bank[i]] = 1'b1;
        key[i] = ((fault_value[i] != 0) ? 1 : 2) * 256 + fault_row[i];
      end
      first = 0;
      if (faults == 2 && (key[1] < key[0] || (key[1] == key[0] && fault_bank[1] < fault_bank[0]))) first = 1;
      if (status[1:0] !== 2'b11 || status[31:16] !== flags) fail($sformatf("BIST_STATUS %h, expected done, fail and flags %h", status, flags));
      if (fail_word[15] !== 1'b1 || fail_word[3:0] !== 4'(fault_bank[first]) || fail_word[11:4] !== 8'(fault_row[first])
          || fail_word[14:12] !== 3'(key[first] / 256)) begin
        fail($sformatf("BIST_FAIL %h: expected bank %0d address %0d element %0d", fail_word, fault_bank[first], fault_row[first], key[first] / 256));
      end
    end
  endtask

  // short streams whose leaders all hit in lines 0 to 2, of a length that differs by lane, so that
  // leaders, hits and end records pass the ports on nearly every edge
  task automatic dense_streams(input int streams);
    logic [31:0] leaders [$];
    for (int lane = 0; lane < LANES; lane++) begin
      for (int stream = 0; stream < streams; stream++) begin
        leaders.delete();
        for (int j = 0; j < 2 + (lane + stream) % 8; j++) leaders.push_back(shadow[j + (lane + stream) % 3]);
        offer_stream(lane, leaders);
      end
    end
  endtask

  function automatic longint total_after(input int counter, input longint clock_edge);
    case (counter)
      0: return leaders_after[clock_edge % HISTORY];
      1: return hits_after[clock_edge % HISTORY];
      default: return ends_after[clock_edge % HISTORY];
    endcase
  endfunction

  task automatic test_counters();
    logic [31:0] values [$];
    logic [11:0] address [3];
    string name [3];
    logic [31:0] data;
    longint write_edge;
    longint earlier [6];
    longint now;
    logic [5:0] fits;
    logic [5:0] shared;
    logic [5:0] cut [3];

    start_up();
    set_count(64);
    values.delete();
    for (int i = 0; i < 64; i++) values.push_back(32'(3 * i + 1));
    fill_and_wait(values);
    starts_allowed = 1'b1;
    address = '{ADDR_LEADER_COUNT, ADDR_TUPLE_COUNT, ADDR_END_COUNT};
    name = '{"LEADER_COUNT", "TUPLE_COUNT", "END_COUNT"};

    // clears written in mid-traffic
    // With the write taken at clk edge W, the clear acts at W+1 and an event reaches its count five edges after
    // the port. Events up to edge W-4 have reached the count by then and are cleared, events from W+3 on come
    // after the clear, and the ones between are in flight. The first counted edge W+k is therefore read as k
    // in -3 to 2, and every counter must give the same k.
    shared = '1;
    for (int counter = 0; counter < 3; counter++) begin
      cut[counter] = '1;
      for (int trial = 0; trial < 6; trial++) begin
        dense_streams(40);
        wait_cycles(120 + trial);
        write_register(address[counter], 32'hFFFFFFFF);
        write_edge = axi_write_accept_cycle;
        if (cycle - write_edge > HISTORY - 8) fail($sformatf("bench: %s write answered after %0d cycles", name[counter], cycle - write_edge));
        for (int k = -3; k <= 2; k++) earlier[k + 3] = total_after(counter, write_edge + k - 1);
        wait_idle("counter cleared in traffic");
        now = (counter == 0) ? leaders_total : (counter == 1) ? hits_total : ends_total;
        read_register(address[counter], data);
        fits = '0;
        for (int k = -3; k <= 2; k++) fits[k + 3] = (data === 32'(now - earlier[k + 3]));
        if (fits == '0) begin
          fail($sformatf("%s cleared at edge %0d in traffic reads %0d, which fits no edge from %0d to %0d (%0d to %0d events)",
                         name[counter], write_edge + 1, data, write_edge - 3, write_edge + 2, now - earlier[0], now - earlier[5]));
        end
        cut[counter] &= fits;
      end
      if (cut[counter] == '0) fail($sformatf("%s: the clears in traffic agree on no first counted edge", name[counter]));
      for (int k = -3; k <= 2; k++) begin
        if (cut[counter][k + 3]) note($sformatf("%s: a clear written at edge W keeps the events from edge W%s%0d on", name[counter], (k < 0) ? "-" : "+", (k < 0) ? -k : k));
      end
      shared &= cut[counter];
    end
    if ($countones(cut[0]) != 1 || $countones(cut[1]) != 1) fail("bench: leader and hit traffic did not fix the first counted edge, so the clears went unchecked");
    if (shared == '0) fail($sformatf("the counters start counting at different edges after a clear (masks %b %b %b for k = 2 down to -3)", cut[0], cut[1], cut[2]));
    clear_counters();
    check_counters("counters");
  endtask

  // A lane alone whose only leader lies in line 1,000 of a full array of coordinates 3i+1 must gallop after
  // eight slides, whatever the timing of the returns. The case file gives the model's gallop (specification,
  // section Gallop): its rounds of probe lines, the low end, the slides after it to the leader's line and the
  // bound of 47 + 20R + 4S cycles from the leader port to the tuple port for a lane alone on idle banks.
  logic [31:0] alone_config [16];
  logic [31:0] alone_probes [64];

  task automatic test_gallop_alone();
    logic [31:0] values [$];
    logic [31:0] data;
    longint latency [LANES];
    int count;
    int rounds;
    int probes;
    int low;
    int slides;
    int line;
    int bound;
    int least;
    int most;

    for (int i = 0; i < 16; i++) alone_config[i] = 32'hx;
    for (int i = 0; i < 64; i++) alone_probes[i] = 32'hx;
    $readmemh("tests/cases/gallop_alone_config.hex", alone_config);
    $readmemh("tests/cases/gallop_alone_probes.hex", alone_probes);
    if ($isunknown(alone_config[13])) begin
      fail("case gallop_alone: no configuration read from tests/cases/gallop_alone_config.hex");
      return;
    end
    count = alone_config[0];
    rounds = alone_config[8];
    probes = alone_config[9];
    low = alone_config[10];
    slides = alone_config[11];
    line = alone_config[12];
    bound = alone_config[13];
    if (probes > 64 || $isunknown(alone_probes[probes - 1])) fail($sformatf("case gallop_alone: %0d probes, not all read", probes));

    start_up();
    set_count(count);
    for (int i = 0; i < alone_config[2]; i++) values.push_back(alone_config[3] + alone_config[4] * i);
    fill_and_wait(values);
    if (values[alone_config[5]] !== alone_config[6]) fail($sformatf("bench: leader %h, case file says %h", values[alone_config[5]], alone_config[6]));
    starts_allowed = 1'b1;
    wait_cycles(100);

    // each lane of tile 0 alone in turn, with the other lane idle; every request of a turn is that lane's
    for (int lane = 0; lane < 2; lane++) begin
      clear_counters();
      measure_first_leader(1 << lane, alone_config[6], latency);
      wait_cycles(100);
      read_register(ADDR_REQUEST_COUNT, data);

      // the hit, and the time from the leader port to the tuple port within the specification's bound
      if (latency[lane] < 0) fail($sformatf("lane %0d: the leader in line %0d gave no hit", lane, line));
      else if (latency[lane] > bound) fail($sformatf("lane %0d alone took %0d cycles to a leader in line %0d, more than the bound of %0d for %0d rounds and %0d slides",
                                                     lane, latency[lane], line, bound, rounds, slides));

      // It is not fixed by the rules how far the lane prefetches while the window slides. Before the gallop the
      // eight slides need lines 4 to 11 and the queue holds at most eight lines past the window at lines 8 to 11,
      // so 8 to 16 lines; then the probes; after the gallop the slides need lines low+1 to low+S and the queue
      // may hold up to eight lines past the window, so S to S+8 lines; and lines 0 to 3 again for the next stream.
      least = 8 + probes + slides + 4;
      most = 16 + probes + slides + 8 + 4;
      if (data < least || data > most) fail($sformatf("lane %0d alone sent %0d requests to a leader in line %0d, outside %0d to %0d for %0d probes in %0d rounds and %0d slides",
                                                      lane, data, line, least, most, probes, rounds, slides));
      $display("FIGURE gallop_alone_lane%0d_cycles %0d", lane, latency[lane]);
      $display("FIGURE gallop_alone_lane%0d_requests %0d", lane, data);
      note($sformatf("lane %0d alone: %0d requests and %0d cycles to a leader in line %0d (bound %0d); the model gallops in %0d rounds of %0d probes in all to low end %0d, then %0d slides",
                     lane, data, latency[lane], line, bound, rounds, probes, low, slides));
    end
  endtask

  // test modes

  // lane i sits in tile i/2, and phase k clocks tiles k and k+4
  function automatic int lane_phase(input int lane);
    return (lane / 2) % 4;
  endfunction

  // outputs of the leader, fill, tuple and AXI ports, in a form that can be compared between samples
  function automatic void sample_port_outputs(ref logic [15:0] ready, ref logic [15:0] valid, ref logic [15:0] last,
                                              ref logic [511:0] data, ref logic fill, ref logic [40:0] axi);
    ready = leader_ready;
    valid = tuple_valid;
    last = tuple_last;
    data = tuple_data;
    fill = fill_ready;
    axi = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_rdata};
  endfunction

  // in capture every port register is clocked by its own phase, which pulses once every four scan_clk
  // periods, phase k on the rise after phase k-1. Ports are judged at scan_clk rises: each rise is given its
  // phase from cfg_clk, which carries phase 2, and a lane's handshakes happen only at rises of its phase.
  // Outputs are sampled a quarter period after each rise and a quarter period before the next, so a change
  // between two rises must come from the first of them and belong to a register of that rise's phase
  task automatic capture_traffic(input int periods_limit);
    logic [15:0] ready_before;
    logic [15:0] valid_before;
    logic [15:0] last_before;
    logic [511:0] data_before;
    logic fill_before;
    logic [40:0] axi_before;
    logic [15:0] ready_after;
    logic [15:0] valid_after;
    logic [15:0] last_after;
    logic [511:0] data_after;
    logic fill_after;
    logic [40:0] axi_after;
    int phase;
    int next_phase;
    bit phase_known;
    bit compare_ready;
    int rises [4];
    int leaders_taken [4];
    int records_taken [4];
    int lane_leaders [LANES];
    int period;
    bit changed;

    phase = 0;
    phase_known = 1'b0;
    compare_ready = 1'b0;
    for (int k = 0; k < 4; k++) begin
      rises[k] = 0;
      leaders_taken[k] = 0;
      records_taken[k] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) lane_leaders[lane] = 0;
    sample_port_outputs(ready_before, valid_before, last_before, data_before, fill_before, axi_before);

    for (period = 0; period < periods_limit && (phase_known ? work_outstanding() : 1'b1) && !finishing; period++) begin
      @(posedge scan_clk);
      #(scan_period_ns / 4.0);

      // phase of this rise
      if (phase_known) phase = (phase + 1) % 4;
      if (cfg_clk === 1'b1) begin
        if (phase_known && phase != 2) fail($sformatf("capture: cfg_clk pulsed on the rise of phase %0d", phase));
        phase = 2;
        phase_known = 1'b1;
      end else if (phase_known && phase == 2) begin
        fail("capture: cfg_clk missed the rise of phase 2");
      end

      // changes since the sample before this rise
      sample_port_outputs(ready_after, valid_after, last_after, data_after, fill_after, axi_after);
      if (compare_ready) begin
        rises[phase]++;
        for (int lane = 0; lane < LANES; lane++) begin
          changed = (ready_after[lane] !== ready_before[lane]) || (valid_after[lane] !== valid_before[lane])
                    || (last_after[lane] !== last_before[lane]) || (data_after[32 * lane +: 32] !== data_before[32 * lane +: 32]);
          if (changed && lane_phase(lane) != phase) begin
            fail($sformatf("capture: lane %0d outputs changed at a scan_clk rise of phase %0d, its tile is on phase %0d (leader_ready %b to %b, tuple_valid %b to %b)",
                           lane, phase, lane_phase(lane), ready_before[lane], ready_after[lane], valid_before[lane], valid_after[lane]));
          end
        end
        if (fill_after !== fill_before && phase != 0) fail($sformatf("capture: fill_ready changed at a scan_clk rise of phase %0d", phase));
        if (axi_after !== axi_before && phase != 2) fail($sformatf("capture: an AXI4-Lite output changed at a scan_clk rise of phase %0d", phase));
      end

      // leaders of this phase's lanes, driven after its rise
      if (phase_known) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_phase(lane) == phase) begin
            if (may_offer(lane)) begin
              leader_valid[lane] = 1'b1;
              leader_data[32 * lane +: 32] = source_queue[lane][0][31:0];
              leader_last[lane] = source_queue[lane][0][32];
              presenting_leader[lane] = 1'b1;
            end else begin
              leader_valid[lane] = 1'b0;
              leader_data[32 * lane +: 32] = 32'hDEAD0000 | lane;
              leader_last[lane] = 1'b1;
            end
          end
        end
        tuple_ready = (random_below(100) >= 25);
      end

      // nothing may change away from a rise
      #(scan_period_ns / 2.0);
      sample_port_outputs(ready_before, valid_before, last_before, data_before, fill_before, axi_before);
      if (compare_ready && {ready_before, valid_before, last_before, data_before, fill_before, axi_before}
                           !== {ready_after, valid_after, last_after, data_after, fill_after, axi_after}) begin
        fail("capture: a port output changed between scan_clk rises");
      end
      compare_ready = phase_known;

      // handshakes at the next rise, for the lanes of its phase
      if (phase_known) begin
        next_phase = (phase + 1) % 4;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_phase(lane) == next_phase) begin
            if (leader_valid[lane] === 1'b1 && leader_ready[lane] === 1'b1) begin
              take_leader(lane);
              leaders_taken[next_phase]++;
              lane_leaders[lane]++;
            end
            if (tuple_ready === 1'b1 && tuple_valid[lane] === 1'b1) begin
              take_record(lane, tuple_last[lane], tuple_data[32 * lane +: 32]);
              records_taken[next_phase]++;
            end
          end
        end
      end
    end

    if (!phase_known) fail("capture: cfg_clk never pulsed");
    if (work_outstanding()) begin
      fail($sformatf("capture: traffic not finished after %0d scan_clk periods", period));
      for (int lane = 0; lane < LANES; lane++) begin
        if (source_queue[lane].size() != 0 || expected_queue[lane].size() != 0) begin
          $display("  lane %0d: %0d leaders waiting, %0d records expected", lane, source_queue[lane].size(), expected_queue[lane].size());
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      note($sformatf("capture: phase %0d: %0d rises, %0d leaders and %0d records taken", k, rises[k], leaders_taken[k], records_taken[k]));
      if (leaders_taken[k] == 0 || records_taken[k] == 0) fail($sformatf("capture: phase %0d moved no leader or no record", k));
      if (rises[k] < rises[(k + 1) % 4] - 1 || rises[k] > rises[(k + 1) % 4] + 1) fail("capture: phases do not take turns");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_leaders[lane] > rises[lane_phase(lane)]) fail($sformatf("capture: lane %0d took %0d leaders in %0d pulses of its phase", lane, lane_leaders[lane], rises[lane_phase(lane)]));
    end

    // idle inputs again, for the functional clock
    leader_valid = '0;
    tuple_ready = 1'b1;
    for (int lane = 0; lane < LANES; lane++) presenting_leader[lane] = 1'b0;
  endtask

  // scan_en protocol: with test_mode high, scan_en changes only while scan_clk is stopped low after a pulse of
  // phase 3, and scan_clk rises again no sooner than SCAN_ENABLE_PAUSE_NS after the change
  always @(posedge test_mode) begin
    scan_rises = 0;
    scan_enable_change_pending = 1'b0;
  end

  always @(posedge scan_clk) begin
    if (test_mode === 1'b1) begin
      scan_rises++;
      if (scan_enable_change_pending && $realtime - scan_enable_changed_at < SCAN_ENABLE_PAUSE_NS) begin
        fail($sformatf("scan_clk rose %0.3f ns after scan_en changed, less than %0.1f ns", $realtime - scan_enable_changed_at, SCAN_ENABLE_PAUSE_NS));
      end
      scan_enable_change_pending = 1'b0;
    end
  end

  always @(scan_en) begin
    if (test_mode === 1'b1) begin
      if (scan_clk !== 1'b0) fail("scan_en changed while scan_clk was high");
      if (scan_rises < 6 || scan_rises % 4 != 2) fail($sformatf("scan_en changed after scan_clk rise %0d of the test mode, which is no pulse of phase 3", scan_rises));
      scan_enable_changed_at = $realtime;
      scan_enable_change_pending = 1'b1;
    end
  end

  // both clocks stop low before test_mode changes
  task automatic enter_test_mode(input logic enable);
    core_clock_held = 1'b1;
    scan_clock_held = 1'b1;
    #(4 * scan_period_ns);
    scan_en = enable;
    #(scan_period_ns);
    test_mode = 1'b1;
    #(scan_period_ns);
  endtask

  // starts scan_clk and checks that cfg_clk, which carries phase 2, pulses after the 5th and 9th rise only.
  // The pattern has one character for each count of rises from 0 to 9: 1 where cfg_clk was seen high, x
  // where it was seen unknown
  task automatic check_phase_start(input string entry);
    string pattern;
    pattern = "0000000000";
    if (scan_clk !== 1'b0 || scan_rises != 0) fail($sformatf("bench: %s: scan_clk not stopped low before its start", entry));
    // each rise is judged a quarter period after it, clear of the edge, and cfg_clk must be low again in the
    // low half that follows
    if (cfg_clk !== 1'b0) pattern.putc(0, cfg_clk === 1'b1 ? "1" : "x");
    scan_clock_held = 1'b0;
    while (scan_rises < 9 && !finishing) begin
      @(posedge scan_clk);
      #(scan_period_ns / 4);
      if (cfg_clk === 1'b1) pattern.putc(scan_rises, "1");
      else if (cfg_clk !== 1'b0) pattern.putc(scan_rises, "x");
      #(scan_period_ns / 2);
      if (cfg_clk !== 1'b0) pattern.putc(scan_rises, "x");
    end
    if (pattern != "0000010001") fail($sformatf("%s: cfg_clk (phase 2) after scan_clk rises 0 to 9 is %s, expected 0000010001", entry, pattern));
  endtask

  // stops scan_clk low after the next pulse of phase 3, which is rise 4n+2 of the mode
  task automatic stop_scan_after_phase3();
    do begin
      @(posedge scan_clk);
      #(scan_period_ns / 4.0);
    end while (!(scan_rises >= 6 && scan_rises % 4 == 2) && !finishing);
    scan_clock_held = 1'b1;
    @(negedge scan_clk);
  endtask

  task automatic change_scan_enable(input logic enable);
    stop_scan_after_phase3();
    #(scan_period_ns / 4.0);
    scan_en = enable;
    #(SCAN_ENABLE_PAUSE_NS);
    scan_clock_held = 1'b0;
  endtask

  // back to function, with both domains reset since test mode leaves arbitrary state
  task automatic exit_test_mode();
    stop_scan_after_phase3();
    #(scan_period_ns);
    test_mode = 1'b0;
    #(scan_period_ns);
    scan_en = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_taken();
    count_now = 0;
    enable_now = 16'hFFFF;
    core_clock_held = 1'b0;
    start_up();
  endtask

  // cfg_clk carries one shift phase: a pulse of half a reference period every four periods
  task automatic check_shift_clock();
    realtime rises [$];
    realtime falls [$];
    realtime shift_period;
    realtime watch_end;
    logic previous;
    shift_period = 4 * scan_period_ns;
    watch_end = $realtime + 20 * shift_period;
    previous = cfg_clk;
    while ($realtime < watch_end) begin
      #(MODE_STEP_NS);
      if (cfg_clk === 1'b1 && previous !== 1'b1) begin
        rises.push_back($realtime);
        if (scan_clk !== 1'b1) fail("cfg_clk rose in test mode without a scan_clk edge");
      end
      if (cfg_clk === 1'b0 && previous === 1'b1) falls.push_back($realtime);
      previous = cfg_clk;
    end
    if (rises.size() < 16) fail($sformatf("cfg_clk rose %0d times in %0d shift periods of test mode", rises.size(), 20));
    for (int i = 0; i + 1 < rises.size(); i++) begin
      if (rises[i + 1] - rises[i] < shift_period - 0.06 || rises[i + 1] - rises[i] > shift_period + 0.06) begin
        fail($sformatf("cfg_clk in test mode rises %0.3f ns after the last rise, expected %0.3f", rises[i + 1] - rises[i], shift_period));
      end
    end
    for (int i = 0; i < falls.size() && i < rises.size(); i++) begin
      if (falls[i] - rises[i] < scan_period_ns / 2 - 0.06 || falls[i] - rises[i] > scan_period_ns / 2 + 0.06) begin
        fail($sformatf("cfg_clk in test mode is high for %0.3f ns, expected %0.3f", falls[i] - rises[i], scan_period_ns / 2));
      end
    end
    note($sformatf("test mode: %0d cfg_clk pulses seen", rises.size()));
  endtask

  task automatic test_modes();
    logic [31:0] values [$];

    start_up();
    set_count(64);
    generated_sequence(32'hE000, 64, 3, 0, values);
    fill_and_wait(values);
    starts_allowed = 1'b1;
    long_streams(40, 1, 32'hE100);
    wait_idle("before the test modes");

    // first entry after power-up: shift, one capture turn, shift again
    enter_test_mode(1'b1);
    check_phase_start("first test-mode entry");
    check_shift_clock();
    change_scan_enable(1'b0);
    change_scan_enable(1'b1);
    exit_test_mode();
    set_count(64);
    fill_and_wait(values);
    long_streams(40, 1, 32'hE200);
    wait_idle("after the first test-mode entry");

    // second entry, after a join
    enter_test_mode(1'b1);
    check_phase_start("second test-mode entry");
    exit_test_mode();
    set_count(64);
    fill_and_wait(values);
    long_streams(40, 1, 32'hE300);
    wait_idle("after the second test-mode entry");

    // Capture traffic on the functional state: this entry is made with scan_en low, since shift pulses would
    // scramble that state. One stream a lane runs on the four phases, with leaders within lines 0 to 3, which
    // every lane fetched ahead in functional mode.
    enter_test_mode(1'b0);
    long_streams(12, 1, 32'hE180);
    check_phase_start("test-mode entry in capture");
    capture_traffic(2400);
    change_scan_enable(1'b1);
    check_shift_clock();
    exit_test_mode();
    set_count(64);
    fill_and_wait(values);
    long_streams(40, 1, 32'hE400);
    wait_idle("after the test modes");
  endtask

  // test lists

  function automatic void split_tests(input string text, ref string names [$]);
    int first;
    names.delete();
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > first) names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
    if (names.size() == 0) names.push_back("workload");
  endfunction

  task automatic run_test(input string name);
    note($sformatf("test %s", name));
    case (name)
      "workload": test_workload();
      "random": test_random();
      "gallop": test_gallop();
      "interlock": test_interlock();
      "limits": test_limits();
      "axi": test_axi();
      "reset": test_reset();
      "bist": test_bist();
      "modes": test_modes();
      "counters": test_counters();
      "gallop_alone": test_gallop_alone();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // the next test of a list starts as the first did: both resets asserted after a falling edge, the bench's
  // state as at time 0, and the test's own start-up releasing the resets
  task automatic restart_bench();
    wait_idle("before the next test");
    if (finishing) return;
    check_leftovers();
    @(negedge clk);
    #(period_ns / 8.0);
    init_bench_state();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    leader_valid = '0;
    fill_valid = 1'b0;
    tuple_ready = 1'b1;
    timeout_cycles = cycle + timeout_base;
  endtask

  // run

  initial begin
    string period_text;
    string test_list [$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = "random_a";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    period_ns = 0.714;
    if ($value$plusargs("period_ns=%s", period_text)) period_ns = period_text.atoreal();
    scan_period_ns = 1.0;
    sample_lead_ns = period_ns / 10.0;
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles)) timeout_cycles = 200000;
    chains_inserted = $test$plusargs("chains_inserted");
    timeout_base = timeout_cycles;

    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    leader_valid = '0;
    leader_data = '0;
    leader_last = '0;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_last = 1'b0;
    tuple_ready = 1'b1;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    // every bench variable is set here, because gate-level runs start them from random values
    cycle = 0;
    errors = 0;
    finishing = 1'b0;
    init_bench_state();
    $display("sju_tb: test %s, case %s, seed %0d, clk period %0.4f ns", test_name, case_name, seed, period_ns);

    // both resets asserted with a falling edge
    #(period_ns / 8.0);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      core_clock();
      scan_clock();
    join_none

    // +test= names one test or a comma-separated list, run one after another, each from a fresh start-up
    split_tests(test_name, test_list);
    for (int i = 0; i < test_list.size() && !finishing; i++) begin
      if (i > 0) restart_bench();
      run_test(test_list[i]);
    end
    finish_run();
  end

  // a hung handshake ends the run here
  always @(posedge clk) begin
    if (finishing && errors != 0) begin
      wait_cycles(2);
      $display("FIGURE cycles %0d", cycle);
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
