module sju_bist (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic bist_active,
  output logic bist_write,
  output logic bist_read,
  output logic [7:0] bist_addr,
  output logic bist_data,
  input  logic [15:0] bist_fail,
  output logic running,
  output logic done,
  output logic finished,
  output logic fail_any,
  output logic [15:0] bank_fail,
  output logic [3:0] first_bank,
  output logic [7:0] first_address,
  output logic [2:0] first_element,
  output logic first_valid
);

  localparam int DRAIN_CYCLES = 5;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN
  } state_t;

  state_t state;
  logic reset_n;
  logic [2:0] element;
  logic [7:0] address;
  logic second;
  logic [2:0] element_next;
  logic [7:0] address_next;
  logic second_next;
  logic march_end;
  logic operation_write;
  logic descending;
  logic descending_next;
  logic last_address;
  logic near_end;
  logic [2:0] drain_count;
  logic [2:0] read_element [3];
  logic [7:0] read_address [3];
  logic [2:0] read_pending;
  logic [15:0] fail_seen;
  logic [15:0] fail_flags;
  logic [3:0] fail_bank;

  // local reset copy
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // march C- elements
  // 0: w0 up, 1: r0 w1 up, 2: r1 w0 up, 3: r0 w1 down, 4: r1 w0 down, 5: r0 up
  assign operation_write = (element == 3'd0) || second;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign descending_next = (element_next == 3'd3) || (element_next == 3'd4);
  assign near_end = descending ? (address == 8'd1) : (address == 8'd254);

  // next operation
  always_comb begin
    element_next = element;
    address_next = address;
    second_next = 1'b0;
    march_end = 1'b0;
    if (!operation_write && element != 3'd5) begin
      second_next = 1'b1;
    end else if (!last_address) begin
      address_next = descending ? address - 1'b1 : address + 1'b1;
    end else if (element == 3'd5) begin
      march_end = 1'b1;
    end else begin
      element_next = element + 1'b1;
      address_next = descending_next ? 8'd255 : 8'd0;
    end
  end

  // sequencer and memory controls
  // the controls are registers that match the operation state, so the bank inputs see no decode. The end of
  // an element is flagged one step ahead, which keeps the address compare off the sequencer path
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      last_address <= 1'b0;
      drain_count <= '0;
      bist_active <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= MARCH;
            element <= '0;
            address <= '0;
            second <= 1'b0;
            last_address <= 1'b0;
            bist_active <= 1'b1;
            bist_write <= 1'b1;
            bist_read <= 1'b0;
            bist_addr <= '0;
            bist_data <= 1'b0;
          end
        end
        MARCH: begin
          if (march_end) begin
            state <= DRAIN;
            drain_count <= '0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
          end else begin
            element <= element_next;
            address <= address_next;
            second <= second_next;
            if (element_next != element) begin
              last_address <= 1'b0;
            end else if (!second_next) begin
              last_address <= near_end;
            end
            bist_addr <= address_next;
            bist_write <= (element_next == 3'd0) || second_next;
            bist_read <= (element_next != 3'd0) && !second_next;
            // written value in the second step, expected value in the first
            bist_data <= second_next ? ((element_next == 3'd1) || (element_next == 3'd3)) : ((element_next == 3'd2) || (element_next == 3'd4));
          end
        end
        DRAIN: begin
          if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
            bist_active <= 1'b0;
            finished <= 1'b1;
          end else begin
            drain_count <= drain_count + 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read tags
  // a compare result arrives two cycles after the read leaves these registers and is registered once here,
  // so each read's element and address are delayed three cycles to meet it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[1:0], bist_read};
    end
  end

  always_ff @(posedge clk) begin
    read_element[0] <= element;
    read_address[0] <= bist_addr;
    read_element[1] <= read_element[0];
    read_address[1] <= read_address[0];
    read_element[2] <= read_element[1];
    read_address[2] <= read_address[1];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fail_seen <= '0;
    end else begin
      fail_seen <= bist_fail;
    end
  end

  assign fail_flags = read_pending[2] ? fail_seen : '0;

  // lowest failing bank
  always_comb begin
    fail_bank = '0;
    for (int bank = 15; bank >= 0; bank--) begin
      if (fail_flags[bank]) begin
        fail_bank = 4'(bank);
      end
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      done <= 1'b0;
      fail_any <= 1'b0;
      bank_fail <= '0;
      first_bank <= '0;
      first_address <= '0;
      first_element <= '0;
      first_valid <= 1'b0;
    end else if (state == IDLE && start) begin
      running <= 1'b1;
      done <= 1'b0;
      fail_any <= 1'b0;
      bank_fail <= '0;
      first_bank <= '0;
      first_address <= '0;
      first_element <= '0;
      first_valid <= 1'b0;
    end else begin
      if (state == DRAIN && drain_count == 3'(DRAIN_CYCLES - 1)) begin
        running <= 1'b0;
        done <= 1'b1;
      end
      bank_fail <= bank_fail | fail_flags;
      if (|fail_flags) begin
        fail_any <= 1'b1;
      end
      if (|fail_flags && !first_valid) begin
        first_bank <= fail_bank;
        first_address <= read_address[2];
        first_element <= read_element[2];
        first_valid <= 1'b1;
      end
    end
  end

endmodule
