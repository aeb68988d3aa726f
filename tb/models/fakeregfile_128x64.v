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

  input                   rclk;
  input                   ren_in;
  input  [ADDR_WIDTH-1:0] raddr_in;
  output [BITS-1:0]       rdata_out;
  input                   wclk;
  input                   wen_in;
  input  [ADDR_WIDTH-1:0] waddr_in;
  input  [BITS-1:0]       wdata_in;
  input  [BITS-1:0]       wmask_in;

  // Output held while ren_in is low, writes by wmask_in
  sram_model #(
    .BITS       (BITS),
    .WORD_DEPTH (WORD_DEPTH),
    .ADDR_WIDTH (ADDR_WIDTH)
  ) u_array (
    .read_clk   (rclk),
    .read_en    (ren_in),
    .read_addr  (raddr_in),
    .read_data  (rdata_out),
    .write_clk  (wclk),
    .write_en   (wen_in),
    .write_addr (waddr_in),
    .write_data (wdata_in),
    .write_mask (wmask_in)
  );

endmodule
