// ============================================================================
// wfs_tb_tap.sv : IEEE 1149.1 TAP driver and tdo checker
// ============================================================================
`timescale 1ns/1fs

module wfs_tb_tap
  import wfs_tb_pkg::*;
(
  input  logic tck,
  input  logic tdo,
  output logic tms,
  output logic tdi,
  output logic trst_n
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  logic        shifting_at_fall;
  logic        checking;
  realtime     last_fall;
  realtime     exit1_time;
  int          exit1_count;
  realtime     capture_time;
  int          errors;
  logic [31:0] random_state;

  initial begin
    tms              = 1'b1;
    tdi              = 1'b0;
    trst_n           = 1'b1;
    state            = TEST_LOGIC_RESET;
    shifting_at_fall = 1'b0;
    checking         = 1'b0;
    last_fall        = 0.0;
    exit1_time       = 0.0;
    exit1_count      = 0;
    capture_time     = 0.0;
    errors           = 0;
    random_state     = 32'h7A9D_0C31;
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL tap: %s (at %0.3f ns)", message, $realtime);
  endfunction

  function automatic tap_state_t next_state(input tap_state_t current, input logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR        : SHIFT_IR;
      default:          return mode ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  endfunction

  // ==========================================================================
  // State model and tdo checks
  // ==========================================================================
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state(state, tms);
      if (state == CAPTURE_DR) begin
        capture_time = $realtime;
      end
      if (next_state(state, tms) == EXIT1_DR) begin
        exit1_time = $realtime;
        exit1_count++;
      end
    end
  end

  always @(negedge tck) begin
    last_fall = $realtime;
    shifting_at_fall <= trst_n && (state == SHIFT_DR || state == SHIFT_IR);
  end

  // tdo is read on the rising edge, half a period after the falling edge set it
  always @(posedge tck) begin
    if (checking && trst_n) begin
      if ($isunknown(tdo)) begin
        fail($sformatf("tdo unknown in %s", state.name()));
      end else if (!shifting_at_fall && tdo) begin
        fail($sformatf("tdo high in %s", state.name()));
      end
    end
  end

  always @(tdo) begin
    if (checking && trst_n && !(tck == 1'b0 && $realtime - last_fall < 1.0)) begin
      fail("tdo changed away from a falling edge of tck");
    end
  end

  task automatic start_checking();
    checking = 1'b1;
  endtask

  task automatic seed(input logic [31:0] value);
    random_state = next_random(value ^ 32'h5EED_7A90);
  endtask

  // ==========================================================================
  // Cycles
  // ==========================================================================
  task automatic step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic move(input logic mode);
    logic unused;
    step(mode, 1'b0, unused);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) move(1'b0);
  endtask

  // Five cycles with tms high reach Test-Logic-Reset from any state
  task automatic reset_by_tms();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  task automatic random_walk(input int cycles);
    repeat (cycles) begin
      random_state = next_random(random_state);
      move(random_state[7]);
    end
  endtask

  // ==========================================================================
  // Scans, from Run-Test/Idle back to Run-Test/Idle
  // ==========================================================================
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic sampled;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], sampled);
      captured[i] = sampled;
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Shift-IR split by a stay in Pause-IR after the first two bits
  task automatic scan_ir_paused(input logic [3:0] code, input int pause, output logic [3:0] captured);
    logic sampled;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 1 || i == 3, code[i], sampled);
      captured[i] = sampled;
      if (i == 1) begin
        repeat (pause) move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic scan_dr(input int length, input logic [127:0] data, output logic [127:0] captured);
    logic sampled;
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i], sampled);
      captured[i] = sampled;
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Shift-DR split by a stay in Pause-DR after the first split bits
  task automatic scan_dr_paused(input int length, input int split, input int pause,
                                input logic [127:0] data, output logic [127:0] captured);
    logic sampled;
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == split - 1 || i == length - 1, data[i], sampled);
      captured[i] = sampled;
      if (i == split - 1) begin
        repeat (pause) move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Bypass stream checked bit by bit (the IR must hold a bypass code)
  task automatic bypass_stream(input int length);
    logic sampled;
    logic previous;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    previous = 1'b0;
    for (int i = 0; i < length; i++) begin
      random_state = next_random(random_state);
      step(i == length - 1, random_state[3], sampled);
      if (sampled !== previous) begin
        fail($sformatf("bypass bit %0d read %b, expected %b", i, sampled, previous));
      end
      previous = random_state[3];
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Capture-DR and Shift-DR, then stay shifting with tms low
  task automatic enter_shift_dr();
    move(1'b1);
    move(1'b0);
    move(1'b0);
  endtask

  // ==========================================================================
  // trst_n
  // ==========================================================================
  // With activity, tms and tdi toggle at random while the TAP is held in
  // reset. tms is low when trst_n releases, so the first rising edge after
  // the release takes the TAP to Run-Test/Idle.
  task automatic reset_pulse(input real width_ns, input bit activity);
    realtime release_at;
    release_at = $realtime + width_ns;
    trst_n = 1'b0;
    if (activity) begin
      while (last_fall + TCK_PERIOD_NS < release_at) begin
        @(negedge tck);
        if ($realtime + TCK_PERIOD_NS / 2.0 < release_at) begin
          random_state = next_random(random_state);
          tms = random_state[11];
          tdi = random_state[12];
        end
      end
    end
    if (release_at > $realtime) #(release_at - $realtime);
    tms = 1'b0;
    tdi = 1'b0;
    trst_n = 1'b1;
  endtask

  // First access after trst_n: must be called at the release. The first
  // rising edge leaves Test-Logic-Reset, so a TAP still held there misses
  // the sequence and reads zeros.
  task automatic read_dr_from_reset(input int length, output logic [127:0] captured);
    @(posedge tck);
    scan_dr(length, '0, captured);
  endtask

  task automatic scan_ir_from_reset(input logic [3:0] code, output logic [3:0] captured);
    @(posedge tck);
    scan_ir(code, captured);
  endtask

endmodule
