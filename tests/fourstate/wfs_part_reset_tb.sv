// ============================================================================
// wfs_part_reset_tb.sv : partition netlist outputs known after reset
// ============================================================================
`timescale 1ns/1ps

module wfs_part_reset_tb;

  localparam real PERIOD_NS    = 0.941176;
  localparam int  WATCH_CYCLES = 2000;

  logic        clk   = 1'b0;
  logic        rst_n = 1'b1;
  logic        win_req_valid;
  logic [4:0]  win_req_obj;
  logic [9:0]  win_req_delay;
  logic [7:0]  win_req_frac;
  logic [47:0] drn_data;
  logic [13:0] drn_clamped;
  logic        bist_done;
  logic [3:0]  bist_fail;
  logic [3:0]  scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Every input but the reset held at 0, functional mode
  wfs_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .win_req_valid (win_req_valid),
    .win_req_obj   (win_req_obj),
    .win_req_delay (win_req_delay),
    .win_req_frac  (win_req_frac),
    .win_rsp_valid (1'b0),
    .win_rsp_frac  ('0),
    .win_rsp_data  ('0),
    .drn_en        (1'b0),
    .drn_addr      ('0),
    .drn_data      (drn_data),
    .drn_clamped   (drn_clamped),
    .bist_active   (1'b0),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Watch
  // ==========================================================================
  // Outputs are read at the falling edge, after the rising edge has settled.
  int control_unknown = 0;
  int data_unknown    = 0;
  int first_unknown   = -1;
  int reset_cycles;

  // +reset_cycles=0 leaves the reset out, which the check must refuse
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    rst_n = (reset_cycles == 0);
    #(0.1 * PERIOD_NS);
    $display("start: %0d of 4 scan_out bits and %0d of 48 drn_data bits unknown",
             $countbits(scan_out, 1'bx, 1'bz), $countbits(drn_data, 1'bx, 1'bz));
    repeat (reset_cycles) @(posedge clk);
    #(0.25 * PERIOD_NS);
    rst_n = 1'b1;
    if (reset_cycles == 0) $display("reset: rst_n never asserted");
    else $display("reset: rst_n released at %0.3f ns after %0d cycles", $realtime, reset_cycles);

    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({win_req_valid, bist_done, bist_fail})) begin
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display("BENCH FAIL cycle %0d after release: win_req_valid %b bist_done %b bist_fail %b",
                   cycle, win_req_valid, bist_done, bist_fail);
        end
        control_unknown++;
      end
      if ($isunknown({win_req_obj, win_req_delay, win_req_frac, drn_data, drn_clamped, scan_out})) begin
        data_unknown++;
      end
    end

    $display("watch: %0d cycles, control outputs unknown in %0d, data or scan outputs unknown in %0d",
             WATCH_CYCLES, control_unknown, data_unknown);
    if (control_unknown == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: control outputs unknown in %0d cycles, first %0d", control_unknown, first_unknown);
    end
    $finish;
  end

endmodule
