// ============================================================================
// fakeram_256x64.v : behavioural model, 256 x 64 SRAM
// ============================================================================
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS       = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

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
      rd_out[j +: 32] = $random(seed);
    end
  end
`endif

  // Read before write, output held while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | fault_mask;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
