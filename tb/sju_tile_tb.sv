`timescale 1ns / 1ps

module sju_tile_tb;
  import sju_pkg::*;

  localparam int FOLLOWERS = 16384;
  localparam int QUEUE_ENTRIES = 8;
  localparam int RESET_CYCLES = 8;
  localparam int GUARD_CYCLES = 16;
  localparam int STREAM_LIMIT = 6000;
  localparam int RUN_LIMIT = 100000;

  // a request seen at the port in cycle N is granted in N+1, credited in N+2 and returns in N+3
  localparam int CREDIT_CYCLES = 2;
  localparam int RETURN_CYCLES = 3;

  // A returned line is compared two cycles after it reaches the port, and the decision and the next step take
  // three more. The next round's first probe is then chosen and reaches the port two cycles later.
  localparam int ROUND_TURN_CYCLES = 7;

  // the eighth line of the prefetch run, held back in the late-line streams
  localparam int LATE_LINE = 11;
  localparam int LATE_HOLD = 24;

  real period_ns;
  string test_name;
  int seed;
  int errors = 0;
  bit finished = 1'b0;
  longint cycle = 0;

  logic clk;
  logic rst_n;
  logic clear;
  logic [1:0] leader_valid = '0;
  logic [1:0] leader_ready;
  logic [63:0] leader_data = '0;
  logic [1:0] leader_last = '0;
  logic [1:0] tuple_valid;
  logic [1:0] tuple_ready = '1;
  logic [63:0] tuple_data;
  logic [1:0] tuple_last;
  logic req_valid;
  logic [BANK_BITS-1:0] req_bank;
  logic [ROW_BITS-1:0] req_row;
  logic [TAG_BITS-1:0] req_tag;
  logic [BANKS-1:0] req_credit = '0;
  logic ret_valid = 1'b0;
  logic [TAG_BITS-1:0] ret_tag = '0;
  logic [LINE_BITS-1:0] ret_data = '0;
  logic [COUNT_BITS-1:0] cfg_follower_count;
  logic [1:0] cfg_lane_enable;
  logic [1:0] lane_busy;
  logic [SCAN_TILE_CHAINS-1:0] scan_out;

  sju_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .clear(clear),
    .leader_valid(leader_valid),
    .leader_ready(leader_ready),
    .leader_data(leader_data),
    .leader_last(leader_last),
    .tuple_valid(tuple_valid),
    .tuple_ready(tuple_ready),
    .tuple_data(tuple_data),
    .tuple_last(tuple_last),
    .req_valid(req_valid),
    .req_bank(req_bank),
    .req_row(req_row),
    .req_tag(req_tag),
    .req_credit(req_credit),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_data(ret_data),
    .cfg_follower_count(cfg_follower_count),
    .cfg_lane_enable(cfg_lane_enable),
    .lane_busy(lane_busy)
  );

  // case files
  logic [31:0] config_words [16];
  logic [31:0] probe_words [64];
  logic [39:0] leader_words [64];
  logic [39:0] record_words [64];
  int rounds;
  int probes;
  int low;
  int slides;
  int leader_line;
  int bound;

  function automatic logic [31:0] follower(input int index);
    return config_words[3] + config_words[4] * index;
  endfunction

  function automatic logic [LINE_BITS-1:0] line_data(input int line);
    logic [LINE_BITS-1:0] data;
    for (int entry = 0; entry < LINE_COORDS; entry++) begin
      data[COORD_BITS*entry +: COORD_BITS] = follower(LINE_COORDS * line + entry);
    end
    return data;
  endfunction

  // the run ends at the end of the time step, so nothing is printed after the verdict
  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(input string text);
    if (finished) return;
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= 10) finish_run();
  endfunction

  function automatic void note(input string text);
    if (finished) return;
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // words that no file line fills are left at all ones, since the simulator has two states
  function automatic bit missing(input logic [39:0] word, input int bits);
    logic [39:0] ones;
    ones = '1;
    return (word & (ones >> (40 - bits))) == (ones >> (40 - bits));
  endfunction

  task automatic read_cases();
    for (int i = 0; i < 16; i++) config_words[i] = '1;
    for (int i = 0; i < 64; i++) begin
      probe_words[i] = '1;
      leader_words[i] = '1;
      record_words[i] = '1;
    end
    $readmemh("tests/cases/gallop_alone_config.hex", config_words);
    $readmemh("tests/cases/gallop_alone_probes.hex", probe_words);
    $readmemh("tests/cases/gallop_alone_leaders.hex", leader_words);
    $readmemh("tests/cases/gallop_alone_expected.hex", record_words);
    if (missing(config_words[0], 32) || missing(config_words[15], 32)) begin
      fail("no configuration read from tests/cases/gallop_alone_config.hex");
      finish_run();
    end
    rounds = config_words[8];
    probes = config_words[9];
    low = config_words[10];
    slides = config_words[11];
    leader_line = config_words[12];
    bound = config_words[13];
    if (probes < 1 || probes > 64 || missing(probe_words[probes - 1], 32)
        || (probes < 64 && !missing(probe_words[probes], 32))) begin
      fail($sformatf("tests/cases/gallop_alone_probes.hex does not hold the %0d probes of its configuration", probes));
    end
    if (config_words[14] < 1 || config_words[14] > 64 || missing(leader_words[config_words[14] - 1], 40)
        || (config_words[14] < 64 && !missing(leader_words[config_words[14]], 40))) begin
      fail($sformatf("tests/cases/gallop_alone_leaders.hex does not hold %0d leaders", config_words[14]));
    end
    if (config_words[15] < 1 || config_words[15] > 64 || missing(record_words[config_words[15] - 1], 40)
        || (config_words[15] < 64 && !missing(record_words[config_words[15]], 40))) begin
      fail($sformatf("tests/cases/gallop_alone_expected.hex does not hold %0d records", config_words[15]));
    end
    if (config_words[0] != FOLLOWERS || config_words[2] != FOLLOWERS) begin
      fail($sformatf("the case is for %0d followers, the bench holds %0d", config_words[0], FOLLOWERS));
    end
    if (follower(config_words[5]) != config_words[6]) begin
      fail($sformatf("follower %0d is %h, the case says %h", config_words[5], follower(config_words[5]), config_words[6]));
    end
    if (probe_words[probes - 1][31:16] + 1 != rounds) begin
      fail($sformatf("the case's probes name %0d rounds, its configuration %0d", probe_words[probes - 1][31:16] + 1, rounds));
    end
    if (errors != 0) finish_run();
  endtask

  // memory side
  typedef struct {
    int lane;
    int entry;
    int line;
    longint seen;
    longint granted;
    longint returned;
    int hold;
  } request_t;

  request_t requests [$];
  int bank_waiting [BANKS][$];
  int bank_granted [BANKS][$];
  int entry_request [2][ROB_ENTRIES];
  bit credit_out [BANKS];
  longint credit_usable [BANKS];
  int outstanding [2];
  int outstanding_before [2];
  bit delayed;
  int hold_percent;
  int hold_most;
  int late_line;
  bit checking_busy;
  int turns_timed;
  bit [31:0] random_state;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  function automatic int draw_hold(input int line);
    if (line == late_line) return LATE_HOLD;
    if (!delayed || random_below(100) >= hold_percent) return 0;
    return 1 + random_below(hold_most);
  endfunction

  function automatic void take_request();
    request_t request;
    int bank;
    int tag;
    if (req_valid !== 1'b1) return;
    if ($isunknown({req_bank, req_row, req_tag})) begin
      fail($sformatf("request with unknown bank %b, row %b or tag %b", req_bank, req_row, req_tag));
      return;
    end
    bank = int'(req_bank);
    tag = int'(req_tag);
    request.lane = tag / 16;
    request.entry = tag % 16;
    request.line = 16 * int'(req_row) + bank;
    request.seen = cycle;
    request.granted = -1;
    request.returned = -1;
    request.hold = draw_hold(request.line);

    if (request.entry >= ROB_ENTRIES) begin
      fail($sformatf("request for line %0d with tag %0d, which names no reorder entry", request.line, tag));
      return;
    end
    if (credit_out[bank] || cycle < credit_usable[bank]) begin
      fail($sformatf("lane %0d requests line %0d in bank %0d without the bank's credit", request.lane, request.line, bank));
      return;
    end
    if (entry_request[request.lane][request.entry] >= 0) begin
      fail($sformatf("lane %0d requests line %0d into entry %0d, which still waits for line %0d", request.lane,
                     request.line, request.entry, requests[entry_request[request.lane][request.entry]].line));
      return;
    end

    credit_out[bank] = 1'b1;
    requests.push_back(request);
    entry_request[request.lane][request.entry] = requests.size() - 1;
    bank_waiting[bank].push_back(requests.size() - 1);
    outstanding[request.lane]++;
  endfunction

  // A bank grants the tile's request when its two-entry read queue has room, and the line then waits at the
  // head of the queue for the tile's return port for its drawn hold.
  function automatic logic [BANKS-1:0] grant_requests();
    logic [BANKS-1:0] credits;
    credits = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_waiting[bank].size() != 0 && bank_granted[bank].size() < 2) begin
        int index;
        index = bank_waiting[bank][0];
        if (requests[index].seen < cycle) begin
          void'(bank_waiting[bank].pop_front());
          bank_granted[bank].push_back(index);
          requests[index].granted = cycle;
          credits[bank] = 1'b1;
          credit_out[bank] = 1'b0;
          credit_usable[bank] = cycle + 3;
        end
      end
    end
    return credits;
  endfunction

  // one line per cycle, the oldest ready head on idle banks and a random ready head when returns are delayed
  function automatic int pick_return();
    int choice;
    int ready [$];
    choice = -1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_granted[bank].size() != 0) begin
        int index;
        index = bank_granted[bank][0];
        if (cycle >= requests[index].granted + RETURN_CYCLES - CREDIT_CYCLES + requests[index].hold) begin
          ready.push_back(bank);
        end
      end
    end
    if (ready.size() == 0) return -1;
    if (delayed) return ready[random_below(ready.size())];
    foreach (ready[i]) begin
      if (choice < 0 || requests[bank_granted[ready[i]][0]].seen < requests[bank_granted[choice][0]].seen) choice = ready[i];
    end
    return choice;
  endfunction

  // leader and tuple ports
  logic [39:0] leader_queue [2][$];
  longint leader_taken [2][$];
  logic [39:0] record_queue [2][$];
  longint record_seen [2][$];

  always @(posedge clk) begin
    logic [BANKS-1:0] credits;
    int bank;

    cycle <= cycle + 1;

    // lane_busy while a line is outstanding
    for (int lane = 0; lane < 2; lane++) begin
      if (checking_busy && outstanding_before[lane] != 0 && lane_busy[lane] !== 1'b1) begin
        fail($sformatf("lane %0d has %0d lines outstanding, yet lane_busy is low", lane, outstanding_before[lane]));
      end
    end

    // requests, credits and returns
    if (rst_n) begin
      take_request();
      credits = grant_requests();
      req_credit <= credits;
      bank = pick_return();
      if (bank >= 0) begin
        int index;
        index = bank_granted[bank].pop_front();
        if (entry_request[requests[index].lane][requests[index].entry] != index) begin
          fail($sformatf("bench returns line %0d to lane %0d entry %0d, which does not wait for it",
                         requests[index].line, requests[index].lane, requests[index].entry));
        end
        entry_request[requests[index].lane][requests[index].entry] = -1;
        outstanding[requests[index].lane]--;
        requests[index].returned = cycle + 1;
        ret_valid <= 1'b1;
        ret_tag <= TAG_BITS'(16 * requests[index].lane + requests[index].entry);
        ret_data <= line_data(requests[index].line);
      end else begin
        ret_valid <= 1'b0;
        ret_tag <= '0;
        ret_data <= '0;
      end
    end
    outstanding_before = outstanding;

    // leaders
    for (int lane = 0; lane < 2; lane++) begin
      if (leader_valid[lane] && leader_ready[lane]) begin
        leader_taken[lane].push_back(cycle);
        void'(leader_queue[lane].pop_front());
      end
      leader_valid[lane] <= leader_queue[lane].size() != 0;
      if (leader_queue[lane].size() != 0) begin
        leader_data[COORD_BITS*lane +: COORD_BITS] <= leader_queue[lane][0][31:0];
        leader_last[lane] <= leader_queue[lane][0][32];
      end
    end

    // records
    for (int lane = 0; lane < 2; lane++) begin
      if (tuple_valid[lane] === 1'b1 && tuple_ready[lane]) begin
        record_queue[lane].push_back({4'(lane), 3'b000, tuple_last[lane], tuple_data[COORD_BITS*lane +: COORD_BITS]});
        record_seen[lane].push_back(cycle);
      end
    end
  end

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(period_ns * RUN_LIMIT);
    fail($sformatf("watchdog: the run took more than %0d cycles", RUN_LIMIT));
    finish_run();
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_up();
    rst_n <= 1'b0;
    clear <= 1'b0;
    cfg_follower_count <= COUNT_BITS'(FOLLOWERS);
    cfg_lane_enable <= '0;
    checking_busy = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int entry = 0; entry < ROB_ENTRIES; entry++) entry_request[lane][entry] = -1;
      outstanding[lane] = 0;
      outstanding_before[lane] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_out[bank] = 1'b0;
      credit_usable[bank] = 0;
    end
    late_line = -1;
    wait_cycles(RESET_CYCLES);
    rst_n <= 1'b1;
    wait_cycles(2);
    checking_busy = 1'b1;
    wait_cycles(GUARD_CYCLES);
  endtask

  // the lane's queue requests of one stream, checked against the model's gallop
  task automatic check_route(input int lane, input int first, input string name);
    int route [$];
    int start;
    int matched;
    int tail;
    int timed;
    string text;

    for (int i = first; i < requests.size(); i++) begin
      if (requests[i].lane == lane && requests[i].entry < QUEUE_ENTRIES) route.push_back(i);
    end
    text = "";
    foreach (route[i]) text = {text, $sformatf(" %0d", requests[route[i]].line)};

    // Before the gallop the eight slides need lines 4 to 11, and the queue holds at most eight lines more, so
    // the prefetch run is 8 to 16 lines long. The first run length that the rest of the route fits is taken.
    start = -1;
    matched = -1;
    for (int run = 8; run <= 16 && start < 0; run++) begin
      int good;
      if (route.size() < run + probes + slides) continue;
      good = 0;
      while (good < run && requests[route[good]].line == 4 + good) good++;
      if (good < run) continue;
      good = 0;
      while (run + good < route.size()) begin
        int wanted;
        wanted = (good < probes) ? int'(probe_words[good][15:0]) : low + 1 + good - probes;
        if (requests[route[run + good]].line != wanted) break;
        good++;
      end
      if (run + good == route.size()) start = run;
      else if (good > matched) matched = good;
    end

    if (start < 0) begin
      if (matched < 0) fail($sformatf("%s: no prefetch run of 8 to 16 lines from line 4; queue requests:%s", name, text));
      else if (matched < probes) fail($sformatf("%s: probe %0d (round %0d, both from 0) is not the model's line %0d; queue requests:%s",
                                               name, matched, probe_words[matched][31:16], probe_words[matched][15:0], text));
      else fail($sformatf("%s: request %0d after the probes is not line %0d; queue requests:%s",
                          name, matched - probes, low + 1 + matched - probes, text));
      return;
    end
    tail = route.size() - start - probes;
    if (tail < slides || tail > slides + QUEUE_ENTRIES) begin
      fail($sformatf("%s: %0d lines requested after the gallop, the model slides %0d", name, tail, slides));
    end

    timed = 0;

    // A round is sent only when the last one has returned. Its first probe follows the last line back within
    // the round turn when no other queue line is out; the same holds for the first slide after the gallop.
    for (int i = 1; i <= probes; i++) begin
      int round;
      longint back;
      bit clear_turn;
      int next;
      round = (i < probes) ? int'(probe_words[i][31:16]) : rounds;
      if (round == int'(probe_words[i - 1][31:16]) || start + i >= route.size()) continue;
      next = route[start + i];
      back = 0;
      for (int k = 0; k < i; k++) begin
        if (int'(probe_words[k][31:16]) == round - 1 && requests[route[start + k]].returned > back) begin
          back = requests[route[start + k]].returned;
        end
      end
      if (requests[next].seen <= back) begin
        fail($sformatf("%s: line %0d of round %0d sent in cycle %0d before round %0d was back in cycle %0d",
                       name, requests[next].line, round, requests[next].seen, round - 1, back));
      end
      clear_turn = 1'b1;
      for (int k = 0; k < start + i; k++) begin
        if (requests[route[k]].returned > back) clear_turn = 1'b0;
      end
      timed += clear_turn;
      turns_timed += clear_turn;
      if (clear_turn && requests[next].seen - back > ROUND_TURN_CYCLES) begin
        fail($sformatf("%s: line %0d sent %0d cycles after round %0d was back, more than %0d",
                       name, requests[next].line, requests[next].seen - back, round - 1, ROUND_TURN_CYCLES));
      end
    end
    note($sformatf("%s: prefetch run of %0d lines, %0d probes in %0d rounds as the model gives them, then %0d lines from %0d, %0d of %0d round turns timed",
                   name, start, probes, rounds, tail, low + 1, timed, rounds));
  endtask

  // one stream of the case alone on a lane, its records and its route
  task automatic run_stream(input int lane, input int stream, input string name, output longint latency);
    int first;
    int leader_count;
    int record_count;
    int wanted [$];
    longint far_taken;
    longint hit_seen;
    longint waited;

    cfg_lane_enable <= 2'(1 << lane);
    wait_cycles(GUARD_CYCLES);
    first = requests.size();
    leader_taken[lane].delete();
    record_queue[lane].delete();
    record_seen[lane].delete();
    leader_count = 0;
    for (int i = 0; i < config_words[14]; i++) begin
      if (int'(leader_words[i][39:36]) == stream) begin
        leader_queue[lane].push_back(leader_words[i]);
        leader_count++;
      end
    end
    for (int i = 0; i < config_words[15]; i++) begin
      if (int'(record_words[i][39:36]) == stream) wanted.push_back(i);
    end
    record_count = wanted.size();

    // the end record, every line back and the lane idle
    waited = 0;
    while ((record_queue[lane].size() < record_count || outstanding[lane] != 0 || lane_busy[lane] !== 1'b0)
           && waited < STREAM_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= STREAM_LIMIT) begin
      fail($sformatf("%s: %0d of %0d records and %0d lines outstanding after %0d cycles", name,
                     record_queue[lane].size(), record_count, outstanding[lane], STREAM_LIMIT));
      latency = -1;
      return;
    end
    wait_cycles(GUARD_CYCLES);

    if (record_queue[lane].size() != record_count) begin
      fail($sformatf("%s: %0d records, the model gives %0d", name, record_queue[lane].size(), record_count));
    end
    for (int i = 0; i < record_count && i < record_queue[lane].size(); i++) begin
      logic [39:0] model_word;
      model_word = {4'(lane), record_words[wanted[i]][35:0]};
      if (record_queue[lane][i] !== model_word) begin
        fail($sformatf("%s: record %0d is %h, the model's is %h", name, i, record_queue[lane][i], model_word));
      end
    end

    // from the far leader at the leader port to its hit at the tuple port
    if (leader_taken[lane].size() != leader_count || record_seen[lane].size() < 2) begin
      fail($sformatf("%s: %0d of %0d leaders taken", name, leader_taken[lane].size(), leader_count));
      latency = -1;
      return;
    end
    far_taken = leader_taken[lane][leader_count - 1];
    hit_seen = record_seen[lane][record_count - 2];
    latency = hit_seen - far_taken;
    check_route(lane, first, name);
  endtask

  task automatic test_exact();
    longint latency;
    delayed = 1'b0;
    start_up();
    for (int lane = 0; lane < 2; lane++) begin
      run_stream(lane, 0, $sformatf("lane %0d alone", lane), latency);
      if (latency > bound) begin
        fail($sformatf("lane %0d alone took %0d cycles to the leader in line %0d, more than the bound of %0d for %0d rounds and %0d slides",
                       lane, latency, leader_line, bound, rounds, slides));
      end
      $display("FIGURE tile_gallop_lane%0d_cycles %0d", lane, latency);
      run_stream(lane, 1, $sformatf("lane %0d after a lead-in", lane), latency);
    end
  endtask

  // Returns are held back by seeded random cycles, and in the last four turns the eighth prefetched line comes
  // late. Leaders follow each other without a gap and records are taken at once, because a late far leader
  // would let the window slide once after the lead-in and move the gallop's base.
  task automatic test_delayed();
    longint latency;
    string name;
    delayed = 1'b1;
    hold_percent = 50;
    hold_most = 12;
    start_up();
    for (int turn = 0; turn < 8; turn++) begin
      int lane;
      int stream;
      lane = turn % 2;
      stream = (turn / 2) % 2;
      late_line = (turn >= 4) ? LATE_LINE : -1;
      name = $sformatf("turn %0d, lane %0d, stream %0d", turn, lane, stream);
      if (late_line >= 0) name = {name, $sformatf(", line %0d late", late_line)};
      run_stream(lane, stream, name, latency);
    end
    late_line = -1;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "exact";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    turns_timed = 0;
    random_state = 32'h9E3779B9 ^ seed;
    if (random_state == 0) random_state = 1;
    read_cases();
    case (test_name)
      "exact": test_exact();
      "delayed": test_delayed();
      default: fail($sformatf("no test %s", test_name));
    endcase
    if (errors == 0 && turns_timed == 0) fail("no round turn was timed, since another queue line was always out");
    checking_busy = 1'b0;
    finish_run();
  end

endmodule
