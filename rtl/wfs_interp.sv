// ============================================================================
// wfs_interp.sv : fractional-delay interpolator, TAPS taps
// ============================================================================
module wfs_interp
  import wfs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [WIN_BITS-1:0] window,
  input  logic [63:0]         coef,
  output logic [23:0]         sample
);

  // The coefficient word holds four 16-bit taps. Five or six taps need the
  // 256x128 coefficient macro and a wider table port.
  if (TAPS < 2 || TAPS > 4) begin : taps_check
    $error("wfs_interp: TAPS = %0d needs a coefficient table wider than 64 bits", TAPS);
  end

  // ==========================================================================
  // Stage 1: partial products, 16 x 12 per half sample
  // ==========================================================================
  logic [TAPS-1:0][27:0] product_high;
  logic [TAPS-1:0][27:0] product_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_high <= '0;
      product_low  <= '0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        product_high[k] <= $signed(coef[16*k +: 16]) * $signed(window[24*k+12 +: 12]);
        product_low[k]  <= $signed(coef[16*k +: 16]) * $signed({1'b0, window[24*k +: 12]});
      end
    end
  end

  // ==========================================================================
  // Stage 2: sum of taps
  // ==========================================================================
  logic [41:0] total_next;
  logic [41:0] total;

  always_comb begin
    total_next = '0;
    for (int k = 0; k < TAPS; k++) begin
      total_next = total_next + {{2{product_high[k][27]}}, product_high[k], 12'b0}
                              + {{14{product_low[k][27]}}, product_low[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= total_next;
    end
  end

  // ==========================================================================
  // Stage 3: scale and saturate
  // ==========================================================================
  logic [27:0] scaled;
  logic        in_range;

  assign scaled   = total[41:14];
  assign in_range = (scaled[27:23] == 5'b00000) || (scaled[27:23] == 5'b11111);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= in_range ? scaled[23:0] : {scaled[27], {23{~scaled[27]}}};
    end
  end

endmodule
