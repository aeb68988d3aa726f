// ============================================================================
// wfs_ram_256x256.sv : fakeram7_256x256 wrapper with BIST access
// ============================================================================
module wfs_ram_256x256 (
  input  logic            clk,

  // Function port
  input  logic            ce,
  input  logic            we,
  input  logic [7:0]      addr,
  input  logic [255:0]    wdata,
  output logic [255:0]    rdata,

  // BIST port, selected by bist_en
  input  logic            bist_en,
  input  logic            bist_ce,
  input  logic            bist_we,
  input  logic [7:0]      bist_addr,
  input  logic [255:0]    bist_wdata
);

  // Port select
  logic         ce_sel;
  logic         we_sel;
  logic [7:0]   addr_sel;
  logic [255:0] wdata_sel;

  assign ce_sel    = bist_en ? bist_ce    : ce;
  assign we_sel    = bist_en ? bist_we    : we;
  assign addr_sel  = bist_en ? bist_addr  : addr;
  assign wdata_sel = bist_en ? bist_wdata : wdata;

  // Macro
  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (ce_sel),
    .we_in   (we_sel),
    .addr_in (addr_sel),
    .wd_in   (wdata_sel),
    .rd_out  (rdata)
  );

endmodule
