// ============================================================================
// wfs_gain.sv : pair gain applied to the interpolated sample
// ============================================================================
module wfs_gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] sample,
  input  logic [15:0] gain,
  output logic [24:0] scaled
);

  // ==========================================================================
  // Stage 1: partial products, 24 x 8
  // ==========================================================================
  logic [31:0] product_high;
  logic [31:0] product_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_high <= '0;
      product_low  <= '0;
    end else begin
      product_high <= $signed(sample) * $signed({1'b0, gain[15:8]});
      product_low  <= $signed(sample) * $signed({1'b0, gain[7:0]});
    end
  end

  // ==========================================================================
  // Stage 2: sum and scale
  // ==========================================================================
  logic [39:0] total;

  assign total = {product_high, 8'b0} + {{8{product_low[31]}}, product_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled <= '0;
    end else begin
      scaled <= total[39:15];
    end
  end

endmodule
