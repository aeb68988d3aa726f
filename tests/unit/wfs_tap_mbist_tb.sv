// ============================================================================
// wfs_tap_mbist_tb.sv : TAP and MBIST controller unit testbench
// ============================================================================
module tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wfs_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk     = 1'b0;
  logic tck     = 1'b0;
  logic rst_pin = 1'b0;
  logic trst_n  = 1'b0;
  logic tms     = 1'b1;
  logic tdi     = 1'b0;
  logic tdo;
  logic rst_n;

  // clk 940 ps, tck 40 ns with an odd phase
  always #0.470 clk = ~clk;

  initial begin
    #3.3;
    forever #20 tck = ~tck;
  end

  wfs_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_pin),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // Scan bypass: the output follows the pin at once
  logic rst_n_bypass;

  wfs_reset_sync u_reset_bypass (
    .clk       (clk),
    .rst_n_in  (rst_pin),
    .test_mode (1'b1),
    .rst_n_out (rst_n_bypass)
  );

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

  wfs_mbist_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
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
  // Engines on real macros
  // ==========================================================================
  // The start reaches the engines three cycles late, as through the top's
  // pipeline, so their done of a previous run is still high for a while.
  logic [2:0] start_pipe;
  logic       engine_start;

  always_ff @(posedge clk) begin
    start_pipe <= {start_pipe[1:0], bist_start};
  end

  assign engine_start = start_pipe[2];

  // Delay macro 0
  logic         delay0_ce;
  logic         delay0_we;
  logic [7:0]   delay0_addr;
  logic [255:0] delay0_wdata;
  logic [255:0] delay0_rdata;

  wfs_ram_256x256 u_delay0_ram (
    .clk        (clk),
    .ce         (1'b0),
    .we         (1'b0),
    .addr       (8'd0),
    .wdata      ('0),
    .rdata      (delay0_rdata),
    .bist_en    (bist_active),
    .bist_ce    (delay0_ce),
    .bist_we    (delay0_we),
    .bist_addr  (delay0_addr),
    .bist_wdata (delay0_wdata)
  );

  wfs_bist_march #(.ADDR_W(8), .DATA_W(256), .RD_LATENCY(1)) u_delay0_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (engine_start),
    .done      (top_done[0]),
    .fail      (top_fail[0]),
    .mem_ce    (delay0_ce),
    .mem_we    (delay0_we),
    .mem_addr  (delay0_addr),
    .mem_wdata (delay0_wdata),
    .mem_rdata (delay0_rdata)
  );

  // Delay macro 1, one register in the read path
  logic         delay1_ce;
  logic         delay1_we;
  logic [7:0]   delay1_addr;
  logic [255:0] delay1_wdata;
  logic [255:0] delay1_rdata;
  logic [255:0] delay1_rdata_q;

  wfs_ram_256x256 u_delay1_ram (
    .clk        (clk),
    .ce         (1'b0),
    .we         (1'b0),
    .addr       (8'd0),
    .wdata      ('0),
    .rdata      (delay1_rdata),
    .bist_en    (bist_active),
    .bist_ce    (delay1_ce),
    .bist_we    (delay1_we),
    .bist_addr  (delay1_addr),
    .bist_wdata (delay1_wdata)
  );

  always_ff @(posedge clk) begin
    delay1_rdata_q <= delay1_rdata;
  end

  wfs_bist_march #(.ADDR_W(8), .DATA_W(256), .RD_LATENCY(2)) u_delay1_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (engine_start),
    .done      (top_done[1]),
    .fail      (top_fail[1]),
    .mem_ce    (delay1_ce),
    .mem_we    (delay1_we),
    .mem_addr  (delay1_addr),
    .mem_wdata (delay1_wdata),
    .mem_rdata (delay1_rdata_q)
  );

  // State macro
  logic         state_ce;
  logic         state_we;
  logic [5:0]   state_addr;
  logic [255:0] state_wdata;
  logic [255:0] state_rdata;

  wfs_ram_64x256 u_state_ram (
    .clk        (clk),
    .ce         (1'b0),
    .we         (1'b0),
    .addr       (6'd0),
    .wdata      ('0),
    .rdata      (state_rdata),
    .bist_en    (bist_active),
    .bist_ce    (state_ce),
    .bist_we    (state_we),
    .bist_addr  (state_addr),
    .bist_wdata (state_wdata)
  );

  wfs_bist_march #(.ADDR_W(6), .DATA_W(256), .RD_LATENCY(1)) u_state_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (engine_start),
    .done      (top_done[16]),
    .fail      (top_fail[16]),
    .mem_ce    (state_ce),
    .mem_we    (state_we),
    .mem_addr  (state_addr),
    .mem_wdata (state_wdata),
    .mem_rdata (state_rdata)
  );

  // Partition 0 tables
  logic [1:0]  table_ce;
  logic [1:0]  table_we;
  logic [7:0]  table_addr  [2];
  logic [63:0] table_wdata [2];
  logic [63:0] table_rdata [2];
  logic [3:0]  part0_done;

  wfs_ram_256x64 u_drv_ram (
    .clk        (clk),
    .ce         (1'b0),
    .we         (1'b0),
    .addr       (8'd0),
    .wdata      ('0),
    .rdata      (table_rdata[0]),
    .bist_en    (bist_active),
    .bist_ce    (table_ce[0]),
    .bist_we    (table_we[0]),
    .bist_addr  (table_addr[0]),
    .bist_wdata (table_wdata[0])
  );

  wfs_ram_256x64 u_coef_ram (
    .clk        (clk),
    .ce         (1'b0),
    .we         (1'b0),
    .addr       (8'd0),
    .wdata      ('0),
    .rdata      (table_rdata[1]),
    .bist_en    (bist_active),
    .bist_ce    (table_ce[1]),
    .bist_we    (table_we[1]),
    .bist_addr  (table_addr[1]),
    .bist_wdata (table_wdata[1])
  );

  for (genvar t = 0; t < 2; t++) begin : g_table_bist
    wfs_bist_march #(.ADDR_W(8), .DATA_W(64), .RD_LATENCY(1)) u_bist (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (engine_start),
      .done      (part0_done[t]),
      .fail      (part_fail[t]),
      .mem_ce    (table_ce[t]),
      .mem_we    (table_we[t]),
      .mem_addr  (table_addr[t]),
      .mem_wdata (table_wdata[t]),
      .mem_rdata (table_rdata[t])
    );
  end

  // Partition 0 accumulators
  logic [1:0]  acc_ce;
  logic [1:0]  acc_we;
  logic [6:0]  acc_addr  [2];
  logic [63:0] acc_wdata [2];
  logic [63:0] acc_rdata [2];

  wfs_rf_128x64 u_acc0_rf (
    .clk        (clk),
    .ren        (1'b0),
    .raddr      (7'd0),
    .rdata      (acc_rdata[0]),
    .wen        (1'b0),
    .waddr      (7'd0),
    .wdata      ('0),
    .wmask      ('0),
    .bist_en    (bist_active),
    .bist_ce    (acc_ce[0]),
    .bist_we    (acc_we[0]),
    .bist_addr  (acc_addr[0]),
    .bist_wdata (acc_wdata[0])
  );

  wfs_rf_128x64 u_acc1_rf (
    .clk        (clk),
    .ren        (1'b0),
    .raddr      (7'd0),
    .rdata      (acc_rdata[1]),
    .wen        (1'b0),
    .waddr      (7'd0),
    .wdata      ('0),
    .wmask      ('0),
    .bist_en    (bist_active),
    .bist_ce    (acc_ce[1]),
    .bist_we    (acc_we[1]),
    .bist_addr  (acc_addr[1]),
    .bist_wdata (acc_wdata[1])
  );

  for (genvar a = 0; a < 2; a++) begin : g_acc_bist
    wfs_bist_march #(.ADDR_W(7), .DATA_W(64), .RD_LATENCY(1)) u_bist (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (engine_start),
      .done      (part0_done[2+a]),
      .fail      (part_fail[2+a]),
      .mem_ce    (acc_ce[a]),
      .mem_we    (acc_we[a]),
      .mem_addr  (acc_addr[a]),
      .mem_wdata (acc_wdata[a]),
      .mem_rdata (acc_rdata[a])
    );
  end

  assign part_done[0] = &part0_done;

  // ==========================================================================
  // Stand-ins for the other engines
  // ==========================================================================
  // Each one raises done a fixed time after start and never fails.
  localparam int STUBS = 17;

  logic [STUBS-1:0] stub_done;
  int               stub_count [STUBS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < STUBS; i++) begin
      if (!rst_n) begin
        stub_done[i]  <= 1'b0;
        stub_count[i] <= 0;
      end else if (engine_start) begin
        stub_done[i]  <= 1'b0;
        stub_count[i] <= 700 + 37 * i;
      end else if (stub_count[i] == 1) begin
        stub_done[i]  <= 1'b1;
        stub_count[i] <= 0;
      end else if (stub_count[i] != 0) begin
        stub_count[i] <= stub_count[i] - 1;
      end
    end
  end

  assign top_done[15:2]  = stub_done[13:0];
  assign part_done[3:1]  = stub_done[16:14];
  assign top_fail[15:2]  = '0;
  assign part_fail[15:4] = '0;

  // ==========================================================================
  // Monitors
  // ==========================================================================
  int   start_pulses = 0;
  int   active_rises = 0;
  logic active_q     = 1'b0;
  int   errors       = 0;

  always @(posedge clk) begin
    if (bist_start && rst_pin === 1'b1) begin
      start_pulses <= start_pulses + 1;
    end
    if (bist_active && !active_q && rst_pin === 1'b1) begin
      active_rises <= active_rises + 1;
    end
    active_q <= bist_active;
  end

  // Done may only be reported once every engine has finished a run that
  // began after the last start pulse.
  logic        mbist_done_q = 1'b0;
  logic [20:0] engine_done_q;
  logic [20:0] engine_finished;

  // Judged only after the first reset, since the power-up state is random
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_pin !== 1'b1) begin
      reset_seen <= 1'b1;
    end
    mbist_done_q  <= mbist_done;
    engine_done_q <= {part_done, top_done};
    if (bist_start) begin
      engine_finished <= '0;
    end else begin
      engine_finished <= engine_finished | ({part_done, top_done} & ~engine_done_q);
    end
    if (reset_seen && rst_pin === 1'b1 && mbist_done && !mbist_done_q && !(&engine_finished)) begin
      errors++;
      $error("done reported before every engine finished");
    end
  end

  always @(rst_pin) begin
    #0.01;
    check(rst_n_bypass === rst_pin, "reset not bypassed in test mode");
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // ==========================================================================
  // Expected fail map from the injected fault
  // ==========================================================================
  string macro_names [7] = '{"tb.u_delay0_ram.u_macro", "tb.u_delay1_ram.u_macro", "tb.u_state_ram.u_macro",
                             "tb.u_drv_ram.u_macro", "tb.u_coef_ram.u_macro", "tb.u_acc0_rf.u_macro",
                             "tb.u_acc1_rf.u_macro"};
  int    macro_bits  [7] = '{0, 1, 16, 17, 18, 19, 20};

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic [32:0] expected_map;

  initial begin
    string fault_text;
    expected_map = '0;
    if ($value$plusargs("mem_fault=%s", fault_text) && fault_text.len() > 0) begin
      for (int m = 0; m < 7; m++) begin
        if (contains(macro_names[m], fault_text)) begin
          expected_map[macro_bits[m]] = 1'b1;
        end
      end
      $display("fault '%s', expected fail map %09h", fault_text, expected_map);
    end
  end

  // ==========================================================================
  // 1149.1 sequences
  // ==========================================================================
  // Inputs change on the falling edge, tdo is sampled on the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) begin
      tap_step(1'b0, 1'b0, unused);
      check(unused === 1'b0, "tdo not low in Run-Test/Idle");
    end
  endtask

  task automatic tap_reset();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Passes through Pause-DR halfway, where tdo must be low
  task automatic shift_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
    logic out;
    captured = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == length / 2, value[i], captured[i]);
      if (i == length / 2 && i != length - 1) begin
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        check(out === 1'b0, "tdo not low in Pause-DR");
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
      end
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic read_idcode(input string when);
    logic [63:0] captured;
    shift_dr('0, 32, captured);
    check(captured[31:0] === IDCODE, $sformatf("%s: IDCODE %08h, expected %08h", when, captured[31:0], IDCODE));
  endtask

  // ==========================================================================
  // MBIST access
  // ==========================================================================
  typedef struct packed {
    logic        busy;
    logic [32:0] map;
    logic        fail;
    logic        done;
  } mbist_status_t;

  task automatic mbist_access(input logic start, output mbist_status_t status);
    logic [63:0] captured;
    shift_dr({63'd0, start}, 36, captured);
    status = captured[35:0];
  endtask

  task automatic mbist_wait(output mbist_status_t status);
    int polls = 0;
    do begin
      mbist_access(1'b0, status);
      polls++;
    end while (!status.done && polls < 400);
    check(status.done === 1'b1, "MBIST never reported done");
  endtask

  task automatic mbist_check_result(input mbist_status_t status, input string when);
    check(status.busy === 1'b0, $sformatf("%s: busy with done", when));
    check(status.map === expected_map, $sformatf("%s: fail map %09h, expected %09h", when, status.map, expected_map));
    check(status.fail === (expected_map != '0), $sformatf("%s: fail %b", when, status.fail));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [3:0]    ir_captured;
    logic [63:0]   captured;
    mbist_status_t status;
    int            pulses_before;
    int            rises_before;

    // Resets
    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    repeat (20) @(posedge clk);
    rst_pin = 1'b1;
    repeat (5) @(posedge clk);
    check(!bist_active, "bist_active after reset");
    tap_step(1'b0, 1'b0, captured[0]);

    // IDCODE straight after reset, then through the instruction register
    read_idcode("after trst_n");
    shift_ir(IR_IDCODE, ir_captured);
    check(ir_captured === 4'b0001, $sformatf("IR capture %b", ir_captured));
    read_idcode("IDCODE instruction");
    tap_idle(3);

    // BYPASS and an unused code
    shift_ir(IR_BYPASS, ir_captured);
    shift_dr(64'h1B5, 9, captured);
    check(captured[8:0] === 9'h16A, $sformatf("BYPASS returned %03h", captured[8:0]));
    shift_ir(4'b0101, ir_captured);
    shift_dr(64'h0F3, 9, captured);
    check(captured[8:0] === 9'h1E6, $sformatf("code 0101 returned %03h", captured[8:0]));

    // Status before any run
    shift_ir(IR_MBIST, ir_captured);
    mbist_access(1'b0, status);
    check(status === '0, $sformatf("status before a run %09h", status));
    check(start_pulses == 0, "start without a request");

    // First run, with a second request while busy
    mbist_access(1'b1, status);
    mbist_access(1'b1, status);
    check(status.busy === 1'b1 && status.done === 1'b0, "not busy after start");
    mbist_wait(status);
    mbist_check_result(status, "first run");
    check(start_pulses == 1, $sformatf("%0d start pulses for one run", start_pulses));
    check(bist_active === 1'b1, "bist_active fell after the run");
    tap_idle(20);
    check(start_pulses == 1, "request while busy started another run");

    // Second run with a TAP reset in the middle
    mbist_access(1'b1, status);
    mbist_access(1'b0, status);
    check(status.busy === 1'b1 && status.done === 1'b0, "old result straight after a new start");
    tap_idle(4);
    @(negedge tck);
    #7 trst_n = 1'b0;
    #40 trst_n = 1'b1;
    tap_step(1'b0, 1'b0, captured[0]);
    read_idcode("after trst_n pulse");
    shift_ir(IR_MBIST, ir_captured);
    mbist_wait(status);
    mbist_check_result(status, "run across trst_n");
    check(start_pulses == 2, $sformatf("%0d start pulses after two runs", start_pulses));

    // clk reset over the whole transfer: the request is lost, never replayed
    rises_before = active_rises;
    @(posedge clk);
    rst_pin = 1'b0;
    mbist_access(1'b1, status);
    tap_idle(4);
    @(posedge clk);
    rst_pin = 1'b1;
    tap_idle(10);
    mbist_access(1'b0, status);
    check(status === '0, $sformatf("status after a reset over the transfer %09h", status));
    check(active_rises == rises_before, "run started by a request seen only in reset");
    check(!bist_active, "bist_active survived rst_n");

    // clk reset after the controller took the request, before the TAP saw the acknowledge
    mbist_access(1'b1, status);
    wait (bist_active);
    repeat (2) @(posedge clk);
    rst_pin = 1'b0;
    repeat (16) @(posedge clk);
    rst_pin = 1'b1;
    check(mbist_req === 1'b1, "acknowledge arrived before the reset ended");
    tap_idle(10);
    check(active_rises == rises_before + 1, $sformatf("%0d runs for one request across a reset", active_rises - rises_before));
    check(!bist_active, "run not stopped by rst_n");
    mbist_access(1'b0, status);
    check(status === '0, $sformatf("status after a reset in the transfer %09h", status));

    // Normal run after both
    pulses_before = start_pulses;
    mbist_access(1'b1, status);
    mbist_wait(status);
    mbist_check_result(status, "run after resets");
    check(start_pulses == pulses_before + 1, "run after resets");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
