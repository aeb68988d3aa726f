// ============================================================================
// wfs_part_bist.sv : March engines for the partition's four macros
// ============================================================================
module wfs_part_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             active,
  input  logic             start,
  output logic             done,
  output logic [3:0]       fail,

  // Driver table, coefficient table
  output logic [1:0]       table_ce,
  output logic [1:0]       table_we,
  output logic [1:0][7:0]  table_addr,
  output logic [1:0][63:0] table_wdata,
  input  logic [1:0][63:0] table_rdata,

  // Accumulator banks
  output logic [1:0]       bank_ce,
  output logic [1:0]       bank_we,
  output logic [1:0][6:0]  bank_addr,
  output logic [1:0][63:0] bank_wdata,
  input  logic [1:0][63:0] bank_rdata
);

  logic       bist_clk;
  logic [3:0] engine_done;

  // Gate opened by reset, so that the engines see it
  wfs_clock_gate u_gate (
    .clk     (clk),
    .en      (active || start || !rst_n),
    .test_en (scan_en),
    .gclk    (bist_clk)
  );

  for (genvar m = 0; m < 2; m++) begin : table_engine
    wfs_bist_march #(
      .ADDR_W     (8),
      .DATA_W     (64),
      .RD_LATENCY (1)
    ) u_march (
      .clk       (bist_clk),
      .rst_n     (rst_n),
      .start     (start),
      .done      (engine_done[m]),
      .fail      (fail[m]),
      .mem_ce    (table_ce[m]),
      .mem_we    (table_we[m]),
      .mem_addr  (table_addr[m]),
      .mem_wdata (table_wdata[m]),
      .mem_rdata (table_rdata[m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : bank_engine
    wfs_bist_march #(
      .ADDR_W     (7),
      .DATA_W     (64),
      .RD_LATENCY (1)
    ) u_march (
      .clk       (bist_clk),
      .rst_n     (rst_n),
      .start     (start),
      .done      (engine_done[2+m]),
      .fail      (fail[2+m]),
      .mem_ce    (bank_ce[m]),
      .mem_we    (bank_we[m]),
      .mem_addr  (bank_addr[m]),
      .mem_wdata (bank_wdata[m]),
      .mem_rdata (bank_rdata[m])
    );
  end

  // Registered, so that the port leaves a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= &engine_done;
    end
  end

endmodule
