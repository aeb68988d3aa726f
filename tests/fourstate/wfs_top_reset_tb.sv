// ============================================================================
// wfs_top_reset_tb.sv : top netlist outputs known after reset
// ============================================================================
`timescale 1ns/1ps

module wfs_top_reset_tb;

  localparam real         PERIOD_NS     = 0.941176;
  localparam real         TCK_PERIOD_NS = 40.0;
  localparam int          WATCH_CYCLES  = 2000;
  localparam logic [31:0] IDCODE        = 32'h1574_6001;

  logic         clk    = 1'b0;
  logic         tck    = 1'b0;
  logic         rst_n  = 1'b1;
  logic         trst_n = 1'b0;
  logic         tms    = 1'b1;
  logic         tdi    = 1'b0;
  logic         tdo;
  logic         obj_ready;
  logic         drv_valid;
  logic [255:0] drv_data;
  logic [19:0]  scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(TCK_PERIOD_NS / 2.0) tck = ~tck;

  // Streams idle, functional mode
  wfs_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .obj_valid (1'b0),
    .obj_ready (obj_ready),
    .obj_data  ('0),
    .drv_valid (drv_valid),
    .drv_ready (1'b1),
    .drv_data  (drv_data),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic clk_released = 1'b0;
  logic tck_released = 1'b0;
  int   reset_cycles;
  int   release_edges = 0;

  // +reset_cycles=0 leaves rst_n out, which the check must refuse
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    rst_n = (reset_cycles == 0);
    #(0.1 * PERIOD_NS);
    $display("start: %0d of 20 scan_out bits and %0d of 256 drv_data bits unknown",
             $countbits(scan_out, 1'bx, 1'bz), $countbits(drv_data, 1'bx, 1'bz));
    repeat (reset_cycles) @(posedge clk);
    #(0.25 * PERIOD_NS);
    rst_n        = 1'b1;
    clk_released = 1'b1;
    if (reset_cycles == 0) $display("reset: rst_n never asserted");
    else $display("reset: rst_n released at %0.3f ns after %0d clk cycles", $realtime, reset_cycles);
  end

  initial begin
    #(TCK_PERIOD_NS);
    trst_n       = 1'b1;
    tck_released = 1'b1;
    $display("reset: trst_n released at %0.3f ns after one tck period", $realtime);
  end

  // ==========================================================================
  // IDCODE read after the TAP reset
  // ==========================================================================
  logic [31:0] idcode_read = '0;
  logic        idcode_done = 1'b0;

  task automatic step(input logic mode, output logic sampled);
    @(negedge tck);
    tms = mode;
    @(posedge tck);
    sampled = tdo;
  endtask

  initial begin
    logic sampled;
    wait (tck_released);
    step(1'b0, sampled);
    step(1'b1, sampled);
    step(1'b0, sampled);
    step(1'b0, sampled);
    for (int i = 0; i < 32; i++) begin
      step(i == 31, sampled);
      idcode_read[i] = sampled;
    end
    step(1'b1, sampled);
    step(1'b0, sampled);
    idcode_done = 1'b1;
  end

  // ==========================================================================
  // Watch
  // ==========================================================================
  // Outputs are read at the falling edge of clk, after the rising edge has
  // settled. tdo counts from the release of trst_n.
  int control_unknown = 0;
  int data_unknown    = 0;
  int first_unknown   = -1;
  int errors          = 0;
  int ready_edge      = -1;

  always @(posedge clk) begin
    if (clk_released) release_edges++;
  end

  initial begin
    wait (clk_released);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({obj_ready, drv_valid}) || (tck_released && $isunknown(tdo))) begin
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display("BENCH FAIL cycle %0d after release: obj_ready %b drv_valid %b tdo %b",
                   cycle, obj_ready, drv_valid, tdo);
        end
        control_unknown++;
      end
      if ($isunknown({drv_data, scan_out})) data_unknown++;
      if (ready_edge < 0 && obj_ready === 1'b1) ready_edge = release_edges;
    end

    $display("watch: %0d clk cycles, control outputs unknown in %0d, data or scan outputs unknown in %0d",
             WATCH_CYCLES, control_unknown, data_unknown);
    if (control_unknown != 0) begin
      errors++;
      $display("BENCH FAIL: control outputs unknown in %0d cycles, first %0d", control_unknown, first_unknown);
    end
    if (ready_edge < 0) begin
      errors++;
      $display("BENCH FAIL: obj_ready never rose, so the initialisation was not watched to its end");
    end else begin
      $display("watch: obj_ready high after rising edge %0d of clk from the release of rst_n", ready_edge);
    end
    if (!idcode_done || idcode_read !== IDCODE) begin
      errors++;
      $display("BENCH FAIL: IDCODE read %h, expected %h", idcode_read, IDCODE);
    end else begin
      $display("watch: IDCODE %h read through tdo", idcode_read);
    end
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
