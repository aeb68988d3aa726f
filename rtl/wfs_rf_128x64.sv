// ============================================================================
// wfs_rf_128x64.sv : fakeregfile_128x64 wrapper with BIST access
// ============================================================================
module wfs_rf_128x64 (
  input  logic        clk,

  // Function read port
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  // Function write port
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  // BIST port, selected by bist_en, used as a single port
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  // Port select
  logic        ren_sel;
  logic [6:0]  raddr_sel;
  logic        wen_sel;
  logic [6:0]  waddr_sel;
  logic [63:0] wdata_sel;
  logic [63:0] wmask_sel;

  assign ren_sel   = bist_en ? (bist_ce & ~bist_we) : ren;
  assign raddr_sel = bist_en ? bist_addr            : raddr;
  assign wen_sel   = bist_en ? (bist_ce & bist_we)  : wen;
  assign waddr_sel = bist_en ? bist_addr            : waddr;
  assign wdata_sel = bist_en ? bist_wdata           : wdata;
  assign wmask_sel = bist_en ? {64{1'b1}}           : wmask;

  // Macro
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren_sel),
    .raddr_in  (raddr_sel),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen_sel),
    .waddr_in  (waddr_sel),
    .wdata_in  (wdata_sel),
    .wmask_in  (wmask_sel)
  );

endmodule
