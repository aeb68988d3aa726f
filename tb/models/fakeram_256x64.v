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

  output [BITS-1:0]       rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  // Read before write, output held while ce_in is low
  sram_model #(
    .BITS       (BITS),
    .WORD_DEPTH (WORD_DEPTH),
    .ADDR_WIDTH (ADDR_WIDTH)
  ) u_array (
    .read_clk   (clk),
    .read_en    (ce_in),
    .read_addr  (addr_in),
    .read_data  (rd_out),
    .write_clk  (clk),
    .write_en   (ce_in & we_in),
    .write_addr (addr_in),
    .write_data (wd_in),
    .write_mask ({BITS{1'b1}})
  );

endmodule
