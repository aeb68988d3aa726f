// ============================================================================
// fakeregfile_128x64.v : behavioural model, 128 x 64 register file
// ============================================================================
module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);
  parameter BITS       = 64;
  parameter WORD_DEPTH = 128;
  parameter ADDR_WIDTH = 7;

  input                       rclk;
  input                       ren_in;
  input      [ADDR_WIDTH-1:0] raddr_in;
  output reg [BITS-1:0]       rdata_out;
  input                       wclk;
  input                       wen_in;
  input      [ADDR_WIDTH-1:0] waddr_in;
  input      [BITS-1:0]       wdata_in;
  input      [BITS-1:0]       wmask_in;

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
    $sformat(name_text, "%m");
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
      $display("%m: read data bit %0d of word %0d stuck at 1", word_bit, word_index);
    end
    if (stuck_high[0]) begin
      $display("%m: read data bit 0 stuck at 1");
    end
    if (stuck_low[1]) begin
      $display("%m: read data bit 1 stuck at 0");
    end
    if (couple) begin
      $display("%m: bit 2 of word %0d set by a rise of bit 2 of word %0d", COUPLE_VICTIM, COUPLE_AGGRESSOR);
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
      rdata_out[j +: 32] = $random(seed);
    end
  end
`endif

  // Read port, output held while ren_in is low
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (mem[raddr_in] | stuck_high | ((raddr_in == word_index) ? word_high : {BITS{1'b0}})) & ~stuck_low;
    end
  end

  // Write port, bits with wmask_in high
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (couple && waddr_in == COUPLE_AGGRESSOR && !mem[waddr_in][2] && wdata_in[2] && wmask_in[2]) begin
        mem[COUPLE_VICTIM][2] <= 1'b1;
      end
    end
  end

endmodule
