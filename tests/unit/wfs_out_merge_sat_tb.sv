// ============================================================================
// wfs_out_merge_sat_tb.sv : saturation of the merge's dropped-frame count
// ============================================================================
`timescale 1ns/1ps

module wfs_out_merge_sat_tb;

  localparam int FRAME_CYCLES   = 40;
  localparam int BEAT_WAIT      = 24;
  localparam int MAX_ERRORS     = 16;
  localparam int MILESTONES [4] = '{254, 255, 256, 300};

  // ==========================================================================
  // Device
  // ==========================================================================
  logic         clk = 1'b0;
  logic         rst;
  logic         held;
  logic         frm_start;
  logic         frm_first;
  logic [9:0]   frame;
  logic [4:0]   phase;
  logic [7:0]   late_total;
  logic [7:0]   error_total;
  logic [13:0]  drn_clamped [4];
  logic [3:0]   drn_en;
  logic [6:0]   drn_addr;
  logic [47:0]  drn_data [4];
  logic         drv_valid;
  logic         drv_ready;
  logic [255:0] drv_data;

  always #5 clk = ~clk;

  wfs_out_merge u_dut (
    .clk         (clk),
    .rst         (rst),
    .rst_sync_n  (1'b1),
    .scan_en     (1'b0),
    .held        (held),
    .frm_start   (frm_start),
    .frm_first   (frm_first),
    .frame       (frame),
    .phase       (phase),
    .late_total  (late_total),
    .error_total (error_total),
    .drn_clamped (drn_clamped),
    .drn_en      (drn_en),
    .drn_addr    (drn_addr),
    .drn_data    (drn_data),
    .drv_valid   (drv_valid),
    .drv_ready   (drv_ready),
    .drv_data    (drv_data)
  );

  // ==========================================================================
  // Expected state
  // ==========================================================================
  // Drops are counted here without saturation.
  int         drops;
  logic       bank_open;
  int         frame_number;
  logic [9:0] frame_now;
  logic [9:0] bank_frame;
  logic [7:0] bank_late;
  logic [7:0] bank_errors;

  int         cycle = 0;
  int         frame_begin;
  int         checks;
  int         errors;
  bit         milestone_read [4];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [7:0] expected_count();
    return (drops > 255) ? 8'd255 : 8'(drops);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s", message);
    if (errors >= MAX_ERRORS) begin
      $fatal(1, "BENCH FAIL stopped after %0d errors", errors);
    end
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================
  // Every task starts and ends at a falling edge of clk.
  task automatic start_frame(logic first);
    frame_begin = cycle;
    frm_start   = 1'b1;
    frm_first   = first;
    frame       = 10'(frame_number);
    phase       = 5'(frame_number);
    late_total  = 8'(frame_number * 7);
    error_total = 8'(frame_number * 5);
    if (!held) begin
      if (bank_open) begin
        drops++;
      end
      bank_open   = !first;
      bank_frame  = frame_now;
      bank_late   = late_total;
      bank_errors = error_total;
      frame_now   = frame;
    end
    frame_number++;
    @(negedge clk);
    frm_start = 1'b0;
    frm_first = 1'b0;
  endtask

  task automatic finish_frame();
    while (cycle < frame_begin + FRAME_CYCLES) begin
      @(negedge clk);
    end
  endtask

  // The count is copied into header bits [221:214] only when the last word of
  // a beat returns, so the bench takes the beat on offer and reads the next.
  task automatic check_beat();
    checks++;
    foreach (MILESTONES[i]) begin
      if (drops == MILESTONES[i]) milestone_read[i] = 1'b1;
    end
    if (drv_data[221:214] !== expected_count()) begin
      fail($sformatf("dropped count after %0d drops: header reads %0d, expected %0d",
                     drops, drv_data[221:214], expected_count()));
    end
    if (u_dut.dropped !== expected_count()) begin
      fail($sformatf("dropped register after %0d drops: reads %0d, expected %0d",
                     drops, u_dut.dropped, expected_count()));
    end
    if (drv_data[255:248] !== 8'h80 || drv_data[247:238] !== bank_frame ||
        drv_data[213:206] !== bank_late || drv_data[205:198] !== bank_errors) begin
      fail($sformatf("beat after %0d drops: first %b beat %0d frame %0d late %0d errors %0d, expected first 1 beat 0 frame %0d late %0d errors %0d",
                     drops, drv_data[255], drv_data[254:248], drv_data[247:238], drv_data[213:206],
                     drv_data[205:198], bank_frame, bank_late, bank_errors));
    end
  endtask

  // Frame start that drops the open bank, then the new bank's first beat
  task automatic frame_taken();
    int waited;
    start_frame(1'b0);
    drv_ready = 1'b1;
    @(negedge clk);
    drv_ready = 1'b0;
    waited = 0;
    while (drv_valid !== 1'b1 && waited < BEAT_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (drv_valid !== 1'b1) begin
      fail($sformatf("no beat offered after %0d drops", drops));
    end else begin
      check_beat();
    end
    finish_frame();
  endtask

  // Frame start with the beat on offer left there
  task automatic frame_kept();
    logic [255:0] offered;
    int           offered_drops;
    offered       = drv_data;
    offered_drops = drops;
    if (drv_valid !== 1'b1) begin
      fail($sformatf("no beat on offer ahead of the frame start after %0d drops", drops));
    end
    start_frame(1'b0);
    while (cycle < frame_begin + FRAME_CYCLES) begin
      if (drv_valid !== 1'b1 || drv_data !== offered) begin
        fail($sformatf("beat offered after %0d drops changed or fell after %0d drops", offered_drops, drops));
        break;
      end
      @(negedge clk);
    end
    finish_frame();
  endtask

  // Frame start while held, which the merge ignores
  task automatic frame_held();
    logic [7:0] held_count;
    held_count = u_dut.dropped;
    start_frame(1'b0);
    while (cycle < frame_begin + FRAME_CYCLES) begin
      if (u_dut.dropped !== held_count || drv_valid !== 1'b0) begin
        fail($sformatf("while held: register %0d, was %0d, drv_valid %b", u_dut.dropped, held_count, drv_valid));
        break;
      end
      @(negedge clk);
    end
    finish_frame();
  endtask

  task automatic reset_merge();
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst       = 1'b0;
    drops     = 0;
    bank_open = 1'b0;
    frame_now = '0;
    if (drv_valid !== 1'b0 || drv_data[221:214] !== 8'd0 || u_dut.dropped !== 8'd0) begin
      fail($sformatf("after reset: drv_valid %b, header count %0d, register %0d",
                     drv_valid, drv_data[221:214], u_dut.dropped));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    rst         = 1'b1;
    held        = 1'b0;
    frm_start   = 1'b0;
    frm_first   = 1'b0;
    frame       = '0;
    phase       = '0;
    late_total  = '0;
    error_total = '0;
    drv_ready   = 1'b0;
    for (int i = 0; i < 4; i++) begin
      drn_clamped[i] = 14'(100 * (i + 1));
      drn_data[i]    = {8'hD0 + 8'(i), 40'h5A5A_5A5A_5A};
    end
    @(negedge clk);
    reset_merge();

    // Through saturation to 300 drops
    start_frame(1'b1);
    finish_frame();
    while (drops < 300) begin
      frame_taken();
    end

    // Reset with the count saturated and a beat on offer
    reset_merge();
    start_frame(1'b1);
    finish_frame();
    repeat (4) frame_taken();

    // Beat on offer across two frame starts
    repeat (2) frame_kept();
    frame_taken();

    // Held across three frame starts
    held      = 1'b1;
    bank_open = 1'b0;
    repeat (3) frame_held();
    held = 1'b0;
    repeat (2) frame_taken();

    foreach (MILESTONES[i]) begin
      if (!milestone_read[i]) fail($sformatf("no beat read after %0d drops", MILESTONES[i]));
    end
    $display("merge: %0d beats checked, %0d errors, %0d cycles", checks, errors, cycle);
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL out merge: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
