// ============================================================================
// sram_model.v : shared array of the SRAM models
// ============================================================================
module sram_model (
  read_clk,
  read_en,
  read_addr,
  read_data,
  write_clk,
  write_en,
  write_addr,
  write_data,
  write_mask
);
  parameter BITS       = 64;
  parameter WORD_DEPTH = 128;
  parameter ADDR_WIDTH = 7;

  input                       read_clk;
  input                       read_en;
  input      [ADDR_WIDTH-1:0] read_addr;
  output reg [BITS-1:0]       read_data;
  input                       write_clk;
  input                       write_en;
  input      [ADDR_WIDTH-1:0] write_addr;
  input      [BITS-1:0]       write_data;
  input      [BITS-1:0]       write_mask;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // Coupling fault: the victim lies below the aggressor, so only a
  // descending March element reads it after the aggressor rises.
  localparam COUPLE_AGGRESSOR = 5;
  localparam COUPLE_VICTIM    = 3;

  // ==========================================================================
  // Random start, fault injection
  // ==========================================================================
`ifdef SYNTHESIS
  wire [BITS-1:0] stuck_high = {BITS{1'b0}};
  wire [BITS-1:0] stuck_low  = {BITS{1'b0}};
  wire            couple     = 1'b0;
  wire [BITS-1:0] word_high  = {BITS{1'b0}};
  wire [31:0]     word_index = 32'd0;
`else
  reg [BITS-1:0]  stuck_high;
  reg [BITS-1:0]  stuck_low;
  reg             couple;
  reg [BITS-1:0]  word_high;
  reg [31:0]      word_index;
  integer         word_bit;
  reg [8*512-1:0] macro_name;
  reg [8*512-1:0] name_text;
  reg [8*256-1:0] fault_text;
  integer         name_length;
  integer         seed;
  integer         i;
  integer         j;

  // Whether one of the texts in a list, separated by colons, is part of the
  // instance name. A percent sign in a text stands for any one character,
  // which keeps brackets out of the plusargs. Both vectors hold their text
  // right-aligned, so a match at byte offset at compares bytes at + k of the
  // name with bytes first + k of the list.
  function listed;
    input [8*256-1:0] list;
    integer first;
    integer last;
    integer at;
    integer k;
    reg     same;
    begin
      listed = 1'b0;
      first  = 0;
      while (first < 256 && list[8*first +: 8] != 8'd0) begin
        last = first;
        while (last < 256 && list[8*last +: 8] != 8'd0 && list[8*last +: 8] != ":") begin
          last = last + 1;
        end
        for (at = 0; last > first && at + last - first <= name_length; at = at + 1) begin
          same = 1'b1;
          for (k = 0; k < last - first; k = k + 1) begin
            if (list[8*(first+k) +: 8] != "%" && list[8*(first+k) +: 8] != name_text[8*(at+k) +: 8]) begin
              same = 1'b0;
            end
          end
          if (same) begin
            listed = 1'b1;
          end
        end
        first = last + 1;
      end
    end
  endfunction

  initial begin
    // Faults are named and reported by the macro instance, so this array's
    // own instance name is cut off the end of the path.
    $sformat(macro_name, "%m");
    i = 0;
    while (i < 512 && macro_name[8*i +: 8] != 8'd0 && macro_name[8*i +: 8] != ".") begin
      i = i + 1;
    end
    if (i < 512 && macro_name[8*i +: 8] == ".") begin
      macro_name = macro_name >> (8 * (i + 1));
    end
    name_text   = macro_name;
    name_length = 0;
    while (name_length < 512 && name_text[8*name_length +: 8] != 8'd0) begin
      name_length = name_length + 1;
    end

    // A netlist escapes flattened names with a backslash, which the fault
    // text never holds, so backslashes are dropped before matching.
    j = 0;
    for (i = 0; i < name_length; i = i + 1) begin
      if (name_text[8*i +: 8] != 8'h5c) begin
        name_text[8*j +: 8] = name_text[8*i +: 8];
        j = j + 1;
      end
    end
    for (i = j; i < name_length; i = i + 1) begin
      name_text[8*i +: 8] = 8'd0;
    end
    name_length = j;

    // Faults by plusarg, each naming a list of instance texts
    stuck_high = {BITS{1'b0}};
    stuck_low  = {BITS{1'b0}};
    couple     = 1'b0;
    fault_text = {(8*256){1'b0}};
    if ($value$plusargs("mem_fault=%s", fault_text)) begin
      stuck_high[0] = listed(fault_text);
    end
    fault_text = {(8*256){1'b0}};
    if ($value$plusargs("mem_fault0=%s", fault_text)) begin
      stuck_low[1] = listed(fault_text);
    end
    fault_text = {(8*256){1'b0}};
    if ($value$plusargs("mem_couple=%s", fault_text)) begin
      couple = listed(fault_text);
    end
    fault_text = {(8*256){1'b0}};
    word_high  = {BITS{1'b0}};
    word_index = 32'd0;
    if ($value$plusargs("mem_word=%s", fault_text) && listed(fault_text)) begin
      if (!$value$plusargs("word_address=%d", word_index)) begin
        word_index = 32'd0;
      end
      if (!$value$plusargs("word_bit=%d", word_bit)) begin
        word_bit = 0;
      end
      word_high[word_bit] = 1'b1;
      $display("%0s: read data bit %0d of word %0d stuck at 1", macro_name, word_bit, word_index);
    end
    if (stuck_high[0]) begin
      $display("%0s: read data bit 0 stuck at 1", macro_name);
    end
    if (stuck_low[1]) begin
      $display("%0s: read data bit 1 stuck at 0", macro_name);
    end
    if (couple) begin
      $display("%0s: bit 2 of word %0d set by a rise of bit 2 of word %0d", macro_name, COUPLE_VICTIM, COUPLE_AGGRESSOR);
    end

    // Every instance would draw the same words from one seed, so the seed
    // is mixed with the instance name.
    seed = $random;
    for (i = 0; i < name_length; i = i + 1) begin
      seed = seed * 31 + {24'd0, name_text[8*i +: 8]};
    end
    for (i = 0; i < WORD_DEPTH; i = i + 1) begin
      for (j = 0; j < BITS; j = j + 32) begin
        mem[i][j +: 32] = $random(seed);
      end
    end
    for (j = 0; j < BITS; j = j + 32) begin
      read_data[j +: 32] = $random(seed);
    end
  end
`endif

  // Read port, output held while read_en is low
  always @(posedge read_clk) begin
    if (read_en) begin
      read_data <= (mem[read_addr] | stuck_high | ((read_addr == word_index) ? word_high : {BITS{1'b0}})) & ~stuck_low;
    end
  end

  // Write port, bits with write_mask high
  always @(posedge write_clk) begin
    if (write_en) begin
      mem[write_addr] <= (mem[write_addr] & ~write_mask) | (write_data & write_mask);
      if (couple && write_addr == COUPLE_AGGRESSOR && !mem[write_addr][2] && write_data[2] && write_mask[2]) begin
        mem[COUPLE_VICTIM][2] <= 1'b1;
      end
    end
  end

endmodule
