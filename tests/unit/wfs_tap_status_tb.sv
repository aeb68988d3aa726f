// ============================================================================
// wfs_tap_status_tb.sv : MBIST capture across rst_n
// ============================================================================
`timescale 1ns/1ps

module wfs_tap_status_tb;

  import wfs_pkg::*;

  localparam realtime     CLK_PERIOD    = 0.941;
  localparam realtime     TCK_PERIOD    = 40.0;
  localparam int          RESET_CYCLES  = 16;
  localparam int          SWEEP_CYCLES  = 20;
  localparam int          SWEEP_LAST    = 200;
  localparam int          ISSUE_TIMES [13] = '{150, 100, 82, 78, 70, 60, 45, 38, 30, 20, 10, 5, 2};
  localparam int          CAPTURE_LEAD  = 6;
  localparam int          POLL_LIMIT    = 24;
  localparam int          PHASE_BINS    = 10;
  localparam int          PHASE_STEP    = 379;
  localparam int          ENGINES       = 21;
  localparam int          RUN_BASE      = 200;
  localparam int          RUN_SPREAD    = 5;
  localparam int          FAIL_LEFT     = 100;
  localparam logic [32:0] FAIL_MAP      = 33'h0_1e1e_0000;
  localparam logic [35:0] RESULT        = {1'b0, FAIL_MAP, 1'b1, 1'b1};
  localparam logic [35:0] READ_PATTERN  = ~36'h1;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================
  logic clk    = 1'b0;
  logic tck    = 1'b0;
  logic rst_n  = 1'b0;
  logic trst_n = 1'b0;
  logic tms    = 1'b1;
  logic tdi    = 1'b0;
  logic tdo;

  // A nonzero clk_shift stretches one low phase of clk by that many ps, so
  // that each case meets tck at another phase.
  int clk_shift = 0;

  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
    if (clk_shift != 0) begin
      #(clk_shift / 1000.0);
      clk_shift = 0;
    end
  end

  initial begin
    #3.3;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // ==========================================================================
  // Reset path
  // ==========================================================================
  logic       rst_sync_n;
  logic       rst;
  logic [3:0] part_rst_n;
  logic [3:0] part_rst_q_n;

  wfs_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_sync_n)
  );

  wfs_reset_pipe u_reset_pipe (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .top_rst    (rst),
    .part_rst_n (part_rst_n)
  );

  // Partition's own reset register
  always_ff @(posedge clk) begin
    part_rst_q_n <= part_rst_n;
  end

  // ==========================================================================
  // TAP and controller
  // ==========================================================================
  logic        mbist_req;
  logic        mbist_ack;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_fail;
  logic [32:0] mbist_fail_map;
  logic        bist_active;
  logic        bist_start;
  logic [3:0]  part_done;
  logic [15:0] part_fail;
  logic [16:0] top_done;
  logic [16:0] top_fail;

  wfs_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .mbist_req      (mbist_req),
    .mbist_ack      (mbist_ack),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_fail_map (mbist_fail_map)
  );

  wfs_mbist_ctrl u_mbist (
    .clk            (clk),
    .rst_n          (!rst),
    .mbist_req      (mbist_req),
    .mbist_ack      (mbist_ack),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_fail_map (mbist_fail_map),
    .bist_active    (bist_active),
    .bist_start     (bist_start),
    .part_done      (part_done),
    .part_fail      (part_fail),
    .top_done       (top_done),
    .top_fail       (top_fail)
  );

  // ==========================================================================
  // Engine stand-ins
  // ==========================================================================
  // Engines 0 to 16 are the top's (delay line, object state), 17 + p that of
  // partition p, which owns fail bits 4p to 4p + 3 of part_fail. Like the
  // March engines, each clears done and fail on its reset and on a start,
  // and holds them after a run until the next start.
  logic [ENGINES-1:0] engine_rst_n;
  logic [ENGINES-1:0] engine_done;
  logic [ENGINES-1:0] engine_failed;
  int                 engine_count [ENGINES];
  logic [32:0]        engine_fail;

  assign engine_rst_n = {part_rst_q_n, {17{!rst}}};

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (!engine_rst_n[e]) begin
        engine_done[e]   <= 1'b0;
        engine_failed[e] <= 1'b0;
        engine_count[e]  <= 0;
      end else if (bist_start && bist_active) begin
        engine_done[e]   <= 1'b0;
        engine_failed[e] <= 1'b0;
        engine_count[e]  <= RUN_BASE + RUN_SPREAD * e;
      end else if (engine_count[e] != 0) begin
        engine_count[e] <= engine_count[e] - 1;
        if (engine_count[e] == FAIL_LEFT) begin
          engine_failed[e] <= 1'b1;
        end
        if (engine_count[e] == 1) begin
          engine_done[e] <= 1'b1;
        end
      end
    end
  end

  for (genvar m = 0; m < 33; m++) begin : g_fail
    localparam int OWNER = (m < 17) ? m : 17 + (m - 17) / 4;
    assign engine_fail[m] = engine_failed[OWNER] && FAIL_MAP[m];
  end

  assign top_done  = engine_done[16:0];
  assign part_done = engine_done[20:17];
  assign top_fail  = engine_fail[16:0];
  assign part_fail = engine_fail[32:17];

  // ==========================================================================
  // Reset across a capture
  // ==========================================================================
  // rst_n falls sweep_delay after the event and is released SWEEP_CYCLES clk
  // periods later, at the same phase of clk. sweep_phase is the time from
  // the fall to the next rising edge of clk.
  event    sweep_reset;
  realtime sweep_delay;
  bit      sweep_released;
  int      sweep_phase;

  always @(sweep_reset) begin
    realtime fall;
    #(sweep_delay);
    rst_n = 1'b0;
    fall  = $realtime;
    @(posedge clk);
    sweep_phase = int'(($realtime - fall) * 1000.0);
    #(fall + SWEEP_CYCLES * CLK_PERIOD - $realtime);
    rst_n          = 1'b1;
    sweep_released = 1'b1;
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  typedef struct packed {
    logic        busy;
    logic [32:0] map;
    logic        fail;
    logic        done;
  } mbist_status_t;

  int errors;
  int cases;
  int captures;
  int whole;
  int cleared;
  int mixed;
  int later_wrong;
  int polls_total;
  int whole_last  = -1;
  int cleared_first = SWEEP_LAST + 1;
  int phase_low   = 1_000_000;
  int phase_high  = -1;
  bit phase_seen [PHASE_BINS];

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endtask

  function automatic string fields(mbist_status_t status);
    return $sformatf("busy %b done %b fail %b map 0x%09h", status.busy, status.done, status.fail, status.map);
  endfunction

  // ==========================================================================
  // 1149.1 sequences
  // ==========================================================================
  // Pins change on the falling edge of tck and tdo is read on the rising one.
  // Every task starts and ends just after a rising edge. Reads shift in
  // READ_PATTERN, whose ones above bit 0 keep a TAP wrongly left in BYPASS
  // from reading as zero.
  task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int cycles);
    logic unused;
    repeat (cycles) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(logic [3:0] value);
    logic       unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) begin
      fail($sformatf("IR capture %b, expected 0001", captured));
    end
  endtask

  // From Run-Test/Idle through Update-DR back to Run-Test/Idle. The third
  // step ends on the edge that leaves Capture-DR, which captures.
  task automatic scan_mbist(logic [35:0] value, output mbist_status_t status, output realtime captured_at);
    logic        unused;
    logic [35:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    captured_at = $realtime;
    for (int i = 0; i < 36; i++) begin
      tap_step(i == 35, value[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    status = captured;
  endtask

  // ==========================================================================
  // One case
  // ==========================================================================
  task automatic run_case(int t);
    mbist_status_t status;
    realtime       captured_at;
    realtime       planned;
    logic          unused;
    bit            ended_busy;
    int            polls;
    int            bin;

    cases++;

    // Both resets, with clk moved against tck
    clk_shift = (cases * PHASE_STEP) % int'(CLK_PERIOD * 1000.0);
    @(negedge tck);
    tms    = 1'b1;
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    repeat (3) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    shift_ir(IR_MBIST);

    // Run to a failing result
    scan_mbist(36'h1, status, captured_at);
    tap_idle(2);
    ended_busy = 1'b0;
    polls      = 0;
    forever begin
      scan_mbist(READ_PATTERN, status, captured_at);
      polls++;
      if (status.done === 1'b1 && status.busy === 1'b1 && !ended_busy) begin
        ended_busy = 1'b1;
      end else if (status.done === 1'b1) begin
        break;
      end else if (status !== {1'b1, 35'd0}) begin
        fail($sformatf("poll at t=%0d ns: %s, expected busy 1 and the rest zero", t, fields(status)));
        break;
      end
      if (polls == POLL_LIMIT) break;
      tap_idle(2);
    end
    polls_total += polls;
    if (status !== RESULT) begin
      fail($sformatf("run at t=%0d ns: %s after %0d polls, expected busy 0 done 1 fail 1 map 0x%09h",
                     t, fields(status), polls, FAIL_MAP));
      return;
    end

    // Capture with rst_n falling t ns before the capture edge
    planned        = $realtime + CAPTURE_LEAD * TCK_PERIOD;
    sweep_delay    = CAPTURE_LEAD * TCK_PERIOD - t;
    sweep_released = 1'b0;
    -> sweep_reset;
    tap_idle(CAPTURE_LEAD - 3);
    scan_mbist(READ_PATTERN, status, captured_at);
    if (captured_at < planned - 0.001 || captured_at > planned + 0.001) begin
      fail($sformatf("capture at t=%0d ns came at %0.3f ns, planned for %0.3f ns", t, captured_at, planned));
    end
    captures++;
    if (status === RESULT) begin
      whole++;
      if (t > whole_last) whole_last = t;
    end else if (status === '0) begin
      cleared++;
      if (t < cleared_first) cleared_first = t;
    end else begin
      mixed++;
      fail($sformatf("capture at t=%0d ns: %s, expected the whole result or zero", t, fields(status)));
    end
    bin = (sweep_phase - 1) * PHASE_BINS / int'(CLK_PERIOD * 1000.0);
    phase_seen[(bin < 0) ? 0 : (bin >= PHASE_BINS) ? PHASE_BINS - 1 : bin] = 1'b1;
    if (sweep_phase < phase_low)  phase_low  = sweep_phase;
    if (sweep_phase > phase_high) phase_high = sweep_phase;

    // Settled register after the reset
    wait (sweep_released);
    tap_idle(4);
    scan_mbist(READ_PATTERN, status, captured_at);
    if (status !== '0) begin
      later_wrong++;
      fail($sformatf("capture after the reset at t=%0d ns: %s, expected zero", t, fields(status)));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int bins_hit;

    for (int t = 0; t <= SWEEP_LAST; t++) begin
      run_case(t);
    end
    foreach (ISSUE_TIMES[i]) begin
      run_case(ISSUE_TIMES[i]);
    end

    bins_hit = 0;
    foreach (phase_seen[i]) bins_hit += phase_seen[i];
    $display("status: %0d cases, %0d captures (%0d whole, %0d zero, %0d mixed), %0d captures after the reset not zero, %0d polls",
             cases, captures, whole, cleared, mixed, later_wrong, polls_total);
    $display("status: whole result up to t=%0d ns, zero from t=%0d ns, rst_n %0d to %0d ps before a clk edge, %0d of %0d phase bins",
             whole_last, cleared_first, phase_low, phase_high, bins_hit, PHASE_BINS);
    if (captures != cases) begin
      fail($sformatf("only %0d of %0d cases reached the capture", captures, cases));
    end
    if (whole == 0 || cleared == 0) begin
      fail($sformatf("the sweep read %0d whole results and %0d zeros, expected both", whole, cleared));
    end
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL tap status: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $fatal(1, "BENCH FAIL tap status: watchdog after %0d cases", cases);
  end

endmodule
