module fakeram_256x128 (
  output reg [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);

  reg [127:0] memory [0:255];
  reg [127:0] stuck_mask [0:1];
  reg [127:0] stuck_value [0:1];
  integer stuck_row [0:1];
  reg [8*256-1:0] path;
  integer bank;
  integer requested_bank;
  integer bit_number;
  integer stuck_level;
  integer position;

  // bank number: the last decimal number in the instance path
  function integer path_bank(input [8*256-1:0] text);
    integer index;
    integer number;
    integer digits;
    reg [7:0] character;
    begin
      path_bank = -1;
      number = 0;
      digits = 0;
      for (index = 255; index >= 0; index = index - 1) begin
        character = text[8*index +: 8];
        if (character >= "0" && character <= "9") begin
          if (digits == 0) number = 0;
          number = number * 10 + (character - "0");
          digits = digits + 1;
        end else if (digits > 0) begin
          path_bank = number;
          digits = 0;
        end
      end
      if (digits > 0) path_bank = number;
    end
  endfunction

  // stuck-at faults for the BIST runs
  initial begin
    $sformat(path, "%m");
    bank = path_bank(path);
    stuck_mask[0] = 128'b0;
    stuck_mask[1] = 128'b0;
    stuck_value[0] = 128'b0;
    stuck_value[1] = 128'b0;
    stuck_row[0] = -1;
    stuck_row[1] = -1;
    if ($value$plusargs("fault_bank=%d", requested_bank) && requested_bank == bank) begin
      if (!$value$plusargs("fault_row=%d", stuck_row[0])) stuck_row[0] = 0;
      if (!$value$plusargs("fault_bit=%d", bit_number)) bit_number = 0;
      if (!$value$plusargs("fault_value=%d", stuck_level)) stuck_level = 1;
      stuck_mask[0][bit_number] = 1'b1;
      stuck_value[0][bit_number] = stuck_level[0];
      $display("fakeram_256x128 %0s: bank %0d row %0d bit %0d stuck at %0d", path, bank, stuck_row[0], bit_number, stuck_level);
    end
    if ($value$plusargs("fault2_bank=%d", requested_bank) && requested_bank == bank) begin
      if (!$value$plusargs("fault2_row=%d", stuck_row[1])) stuck_row[1] = 0;
      if (!$value$plusargs("fault2_bit=%d", bit_number)) bit_number = 0;
      if (!$value$plusargs("fault2_value=%d", stuck_level)) stuck_level = 1;
      stuck_mask[1][bit_number] = 1'b1;
      stuck_value[1][bit_number] = stuck_level[0];
      $display("fakeram_256x128 %0s: bank %0d row %0d bit %0d stuck at %0d", path, bank, stuck_row[1], bit_number, stuck_level);
    end
  end

  function [127:0] faulty(input [127:0] word, input [7:0] row);
    integer index;
    begin
      faulty = word;
      for (index = 0; index < 2; index = index + 1) begin
        if (stuck_row[index] == row) faulty = (faulty & ~stuck_mask[index]) | (stuck_value[index] & stuck_mask[index]);
      end
    end
  endfunction

  // a write overwrites the word, and a read in the same cycle returns the old one
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (position = 0; position < 256; position = position + 1) begin
          memory[position] <= 128'bx;
        end
        rd_out <= 128'bx;
      end else begin
        if (we_in) begin
          memory[addr_in] <= faulty(wd_in, addr_in);
        end
        rd_out <= faulty(memory[addr_in], addr_in);
      end
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
