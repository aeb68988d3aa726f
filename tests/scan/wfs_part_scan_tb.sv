// ============================================================================
// wfs_part_scan_tb.sv : scan shift testbench of the partition netlist
// ============================================================================
`timescale 1ns/1ps

module wfs_part_scan_tb;

  localparam real PERIOD_NS = 10.0;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Functional inputs held, shift mode throughout
  wfs_part dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .frm_start     (1'b0),
    .frm_bank      (1'b0),
    .src_valid     (1'b0),
    .src_obj       ('0),
    .src_pos_x     ('0),
    .src_pos_y     ('0),
    .src_pos_z     ('0),
    .src_gain      ('0),
    .src_bulk      ('0),
    .cfg_valid     (1'b0),
    .cfg_table     (1'b0),
    .cfg_addr      ('0),
    .cfg_data      ('0),
    .win_req_valid (),
    .win_req_obj   (),
    .win_req_delay (),
    .win_req_frac  (),
    .win_rsp_valid (1'b0),
    .win_rsp_frac  ('0),
    .win_rsp_data  ('0),
    .drn_en        (1'b0),
    .drn_addr      ('0),
    .drn_data      (),
    .drn_clamped   (),
    .bist_active   (1'b0),
    .bist_start    (1'b0),
    .bist_done     (),
    .bist_fail     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift #(
    .CHAINS (4)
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
