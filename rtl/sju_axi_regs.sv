module sju_axi_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,
  input  logic [11:0] axi_awaddr,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,
  input  logic [15:0] lane_busy,
  input  logic load_pending,
  input  logic fill_active,
  input  logic any_open,
  input  logic bist_done,
  input  logic bist_fail_any,
  input  logic bist_running,
  input  logic bist_pending,
  input  logic [15:0] bist_bank_fail,
  input  logic [3:0] bist_first_bank,
  input  logic [7:0] bist_first_address,
  input  logic [2:0] bist_first_element,
  input  logic bist_first_valid,
  input  logic [31:0] leader_count,
  input  logic [31:0] tuple_count,
  input  logic [31:0] end_count,
  input  logic [31:0] request_count,
  output logic [15:0] lane_enable,
  output logic [14:0] follower_count,
  output logic bist_start,
  output logic [3:0] counter_clear
);

  // word addresses
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] LANE_ENABLE = 10'h001;
  localparam logic [9:0] FOLLOWER_COUNT = 10'h002;
  localparam logic [9:0] STATUS = 10'h003;
  localparam logic [9:0] BIST_CONTROL = 10'h004;
  localparam logic [9:0] BIST_STATUS = 10'h005;
  localparam logic [9:0] BIST_FAIL = 10'h006;
  localparam logic [9:0] LEADER_COUNT = 10'h008;
  localparam logic [9:0] TUPLE_COUNT = 10'h009;
  localparam logic [9:0] END_COUNT = 10'h00A;
  localparam logic [9:0] REQUEST_COUNT = 10'h00B;

  localparam logic [31:0] ID_VALUE = 32'h534A_5501;
  localparam logic [31:0] MAX_FOLLOWERS = 32'd16384;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic write_ready;
  logic write_valid;
  logic write_take;
  logic [9:0] write_index;
  logic write_mapped;
  logic [31:0] count_merged;
  logic [15:0] enable_merged;
  logic read_ready;
  logic read_valid;
  logic read_take;
  logic [9:0] read_index;
  logic read_mapped;
  logic [31:0] read_value;
  logic bist_busy;
  logic bist_finished;

  assign write_take = axi_awvalid && axi_wvalid && axi_awready;
  assign write_index = axi_awaddr[11:2];
  assign read_take = axi_arvalid && axi_arready;
  assign read_index = axi_araddr[11:2];

  // address decode
  always_comb begin
    case (write_index)
      ID, LANE_ENABLE, FOLLOWER_COUNT, STATUS, BIST_CONTROL, BIST_STATUS, BIST_FAIL: write_mapped = 1'b1;
      LEADER_COUNT, TUPLE_COUNT, END_COUNT, REQUEST_COUNT: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  // byte strobes
  always_comb begin
    count_merged = {17'd0, follower_count};
    enable_merged = lane_enable;
    for (int part = 0; part < 4; part++) begin
      if (axi_wstrb[part]) begin
        count_merged[8*part +: 8] = axi_wdata[8*part +: 8];
      end
    end
    for (int part = 0; part < 2; part++) begin
      if (axi_wstrb[part]) begin
        enable_merged[8*part +: 8] = axi_wdata[8*part +: 8];
      end
    end
  end

  // write channel
  // handshakes use the gated port signals, so nothing is taken while the port gate is still low
  // Both readies rise in the cycle after AWVALID and WVALID are both seen, and a master holds each valid
  // until its ready, so AW and W always transfer at the same edge. The next pair waits for the response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_valid <= 1'b0;
      axi_bresp <= OKAY;
    end else if (write_take) begin
      write_ready <= 1'b0;
      write_valid <= 1'b1;
      axi_bresp <= write_mapped ? OKAY : SLVERR;
    end else if (write_valid) begin
      if (axi_bready && axi_bvalid) begin
        write_valid <= 1'b0;
        write_ready <= axi_awvalid && axi_wvalid;
      end
    end else begin
      write_ready <= axi_awvalid && axi_wvalid;
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= 16'hFFFF;
      follower_count <= '0;
      bist_start <= 1'b0;
      counter_clear <= '0;
    end else begin
      bist_start <= write_take && (write_index == BIST_CONTROL) && axi_wstrb[0] && axi_wdata[0];
      counter_clear[0] <= write_take && (write_index == LEADER_COUNT);
      counter_clear[1] <= write_take && (write_index == TUPLE_COUNT);
      counter_clear[2] <= write_take && (write_index == END_COUNT);
      counter_clear[3] <= write_take && (write_index == REQUEST_COUNT);
      if (write_take && write_index == LANE_ENABLE) begin
        lane_enable <= enable_merged;
      end
      if (write_take && write_index == FOLLOWER_COUNT) begin
        follower_count <= (count_merged > MAX_FOLLOWERS) ? 15'(MAX_FOLLOWERS) : count_merged[14:0];
      end
    end
  end

  // a BIST start waits in the interlock for the lanes to drain. Software sees it as running from the
  // write on, and the done flag of the previous run is hidden until this one ends
  assign bist_busy = bist_running || bist_pending;
  assign bist_finished = bist_done && !bist_pending;

  // read decode
  // status, BIST results and counts are core registers. cfg_clk is divided from clk, so they are read here
  // without a synchronizer and the path is timed from the core edge before each cfg_clk edge
  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    case (read_index)
      ID: read_value = ID_VALUE;
      LANE_ENABLE: read_value = {16'd0, lane_enable};
      FOLLOWER_COUNT: read_value = {17'd0, follower_count};
      STATUS: read_value = {12'd0, any_open, bist_busy, fill_active, load_pending, lane_busy};
      BIST_CONTROL: read_value = '0;
      BIST_STATUS: read_value = {bist_bank_fail, 13'd0, bist_busy, bist_fail_any, bist_finished};
      BIST_FAIL: read_value = {16'd0, bist_first_valid, bist_first_element, bist_first_address, bist_first_bank};
      LEADER_COUNT: read_value = leader_count;
      TUPLE_COUNT: read_value = tuple_count;
      END_COUNT: read_value = end_count;
      REQUEST_COUNT: read_value = request_count;
      default: read_mapped = 1'b0;
    endcase
  end

  // read channel
  // a read taken with a write to the same register samples the value before that write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_valid <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= '0;
    end else if (read_take) begin
      read_ready <= 1'b0;
      read_valid <= 1'b1;
      axi_rresp <= read_mapped ? OKAY : SLVERR;
      axi_rdata <= read_value;
    end else if (read_valid) begin
      if (axi_rready && axi_rvalid) begin
        read_valid <= 1'b0;
        read_ready <= 1'b1;
      end
    end else begin
      read_ready <= 1'b1;
    end
  end

  // port gating
  assign axi_awready = write_ready && port_enable;
  assign axi_wready = write_ready && port_enable;
  assign axi_bvalid = write_valid && port_enable;
  assign axi_arready = read_ready && port_enable;
  assign axi_rvalid = read_valid && port_enable;

endmodule
