// ============================================================================
// wfs_field_group.sv : delay macro pair with row alignment
// ============================================================================
module wfs_field_group
  import wfs_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Window read, after the bank select
  input  logic                read,
  input  logic [7:0]          read_addr_even,
  input  logic [7:0]          read_addr_odd,
  input  logic [3:0]          read_sel,

  // Writer and initialisation
  input  logic                wr_here,
  input  logic                wr_write,
  input  logic [7:0]          wr_addr_even,
  input  logic [7:0]          wr_addr_odd,
  input  logic [255:0]        wdata_even,
  input  logic [255:0]        wdata_odd,
  input  logic                init_active,
  input  logic [7:0]          init_addr,

  // Row-aligned window and raw rows
  output logic [WIN_BITS-1:0] window,
  output logic [191:0]        rd_even,
  output logic [191:0]        rd_odd,

  // Memory BIST
  input  logic                bist_active,
  input  logic                bist_start,
  output logic [1:0]          bist_done,
  output logic [1:0]          bist_fail,
  output logic                bist_bg_even,
  output logic                bist_bg_odd
);

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   addr_even;
  logic [7:0]   addr_odd;
  logic [255:0] rdata_even;
  logic [255:0] rdata_odd;

  // At most one of the three sources is active in a cycle.
  assign mem_ce    = read || wr_here || init_active;
  assign mem_we    = (wr_here && wr_write) || init_active;
  assign addr_even = (read ? read_addr_even : 8'd0) |
                     (wr_here ? wr_addr_even : 8'd0) |
                     (init_active ? init_addr : 8'd0);
  assign addr_odd  = (read ? read_addr_odd : 8'd0) |
                     (wr_here ? wr_addr_odd : 8'd0) |
                     (init_active ? init_addr : 8'd0);

  logic         bist_ce    [2];
  logic         bist_we    [2];
  logic [7:0]   bist_addr  [2];
  logic         bist_select;

  // The engines write one background value into every bit, so only that
  // value leaves the group.
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] march_wdata_even;
  logic [255:0] march_wdata_odd;
  // verilator lint_on UNUSEDSIGNAL

  assign bist_bg_even = march_wdata_even[0];
  assign bist_bg_odd  = march_wdata_odd[0];

  // Group's own copy of the BIST select
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_select <= 1'b0;
    end else begin
      bist_select <= bist_active;
    end
  end

  // The write data already carries the BIST background, so both inputs of
  // the wrapper's data multiplexer are the same bus.
  wfs_ram_256x256 u_ram_even (
    .clk        (clk),
    .ce         (mem_ce),
    .we         (mem_we),
    .addr       (addr_even),
    .wdata      (wdata_even),
    .rdata      (rdata_even),
    .bist_en    (bist_select),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (wdata_even)
  );

  wfs_ram_256x256 u_ram_odd (
    .clk        (clk),
    .ce         (mem_ce),
    .we         (mem_we),
    .addr       (addr_odd),
    .wdata      (wdata_odd),
    .rdata      (rdata_odd),
    .bist_en    (bist_select),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (wdata_odd)
  );

  wfs_bist_march #(
    .ADDR_W     (8),
    .DATA_W     (256),
    .RD_LATENCY (1)
  ) u_bist_even (
    .clk       (clk),
    .rst_n     (!rst),
    .start     (bist_start),
    .done      (bist_done[0]),
    .fail      (bist_fail[0]),
    .mem_ce    (bist_ce[0]),
    .mem_we    (bist_we[0]),
    .mem_addr  (bist_addr[0]),
    .mem_wdata (march_wdata_even),
    .mem_rdata (rdata_even)
  );

  wfs_bist_march #(
    .ADDR_W     (8),
    .DATA_W     (256),
    .RD_LATENCY (1)
  ) u_bist_odd (
    .clk       (clk),
    .rst_n     (!rst),
    .start     (bist_start),
    .done      (bist_done[1]),
    .fail      (bist_fail[1]),
    .mem_ce    (bist_ce[1]),
    .mem_we    (bist_we[1]),
    .mem_addr  (bist_addr[1]),
    .mem_wdata (march_wdata_odd),
    .mem_rdata (rdata_odd)
  );

  assign rd_even = rdata_even[191:0];
  assign rd_odd  = rdata_odd[191:0];

  // ==========================================================================
  // Row alignment
  // ==========================================================================

  logic       read_q;
  logic [3:0] sel_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      sel_q  <= '0;
    end else begin
      read_q <= read;
      sel_q  <= read_sel;
    end
  end

  // Lane i of the two rows holds position i mod 16, so sample k of the window
  // is lane (Q - k) mod 16. A four-stage rotation by Q brings it to lane -k.
  logic [23:0] lanes   [16];
  logic [23:0] by8     [16];
  logic [23:0] by4     [16];
  logic [23:0] by2     [16];
  logic [23:0] rotated [16];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lanes[i]     = rdata_even[24*i +: 24];
      lanes[i + 8] = rdata_odd[24*i +: 24];
    end
    for (int i = 0; i < 16; i++) begin
      by8[i] = sel_q[3] ? lanes[(i + 8) % 16] : lanes[i];
    end
    for (int i = 0; i < 16; i++) begin
      by4[i] = sel_q[2] ? by8[(i + 4) % 16] : by8[i];
    end
    for (int i = 0; i < 16; i++) begin
      by2[i] = sel_q[1] ? by4[(i + 2) % 16] : by4[i];
    end
    for (int i = 0; i < 16; i++) begin
      rotated[i] = sel_q[0] ? by2[(i + 1) % 16] : by2[i];
    end
  end

  logic window_clk;

  wfs_clock_gate u_window_gate (
    .clk     (clk),
    .en      (rst || read_q),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window <= '0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        window[24*k +: 24] <= rotated[(16 - k) % 16];
      end
    end
  end

endmodule
