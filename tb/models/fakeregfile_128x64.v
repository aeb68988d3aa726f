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

  // ==========================================================================
  // Random start, fault injection
  // ==========================================================================
`ifdef SYNTHESIS
  wire [BITS-1:0] fault_mask = {BITS{1'b0}};
`else
  reg [BITS-1:0]  fault_mask;
  reg [8*512-1:0] name_text;
  reg [8*256-1:0] fault_text;
  reg             match;
  integer         name_length;
  integer         fault_length;
  integer         seed;
  integer         i;
  integer         j;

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

    // Text is right-aligned in both vectors, so a match at byte offset i
    // compares bytes i + j of the name with bytes j of the fault text.
    fault_mask   = {BITS{1'b0}};
    fault_text   = {(8*256){1'b0}};
    fault_length = 0;
    if ($value$plusargs("mem_fault=%s", fault_text)) begin
      while (fault_length < 256 && fault_text[8*fault_length +: 8] != 8'd0) begin
        fault_length = fault_length + 1;
      end
    end
    if (fault_length > 0) begin
      for (i = 0; i + fault_length <= name_length; i = i + 1) begin
        match = 1'b1;
        for (j = 0; j < fault_length; j = j + 1) begin
          if (name_text[8*(i+j) +: 8] != fault_text[8*j +: 8]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          fault_mask[0] = 1'b1;
        end
      end
    end
    if (fault_mask[0]) begin
      $display("%m: read data bit 0 stuck at 1");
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
      rdata_out <= mem[raddr_in] | fault_mask;
    end
  end

  // Write port, bits with wmask_in high
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
