// ============================================================================
// wfs_top_scan_tb.sv : scan shift testbench of the top netlist
// ============================================================================
`timescale 1ns/1ps

module wfs_top_scan_tb;

  localparam real PERIOD_NS = 10.0;

  logic        clk = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Streams idle and the TAP held in reset, shift mode throughout
  wfs_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .obj_valid (1'b0),
    .obj_ready (),
    .obj_data  ('0),
    .drv_valid (),
    .drv_ready (1'b0),
    .drv_data  (),
    .tck       (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (),
    .trst_n    (1'b0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift #(
    .CHAINS (20)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Watchdog
  initial begin
    #(PERIOD_NS * 100_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
