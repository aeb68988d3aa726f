// ============================================================================
// wfs_tap.sv : IEEE 1149.1 test access port
// ============================================================================
module wfs_tap
  import wfs_pkg::*;
(
  // Test port
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MBIST controller, clk domain
  output logic        mbist_req,
  input  logic        mbist_ack,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [32:0] mbist_fail_map
);

  // ==========================================================================
  // Controller states
  // ==========================================================================
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  localparam int DR_BITS = 36;

  tap_state_t         state;
  tap_state_t         state_next;
  logic [3:0]         ir;
  logic [3:0]         ir_shift;
  logic [DR_BITS-1:0] dr;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // ==========================================================================
  // MBIST status from the clk domain
  // ==========================================================================
  logic ack_sync;
  logic busy_sync;
  logic done_sync;
  logic fail_sync;

  wfs_sync #(.WIDTH(1)) u_ack_sync (
    .clk (tck),
    .d   (mbist_ack),
    .q   (ack_sync)
  );

  wfs_sync #(.WIDTH(3)) u_status_sync (
    .clk (tck),
    .d   ({mbist_busy, mbist_done, mbist_fail}),
    .q   ({busy_sync, done_sync, fail_sync})
  );

  // A start still in flight reads as busy and not done, so that a capture
  // right after a start never shows the previous run's result. The fail map
  // is held data, sampled only while the synchronised done is high.
  logic        start_pending;
  logic        status_busy;
  logic        status_done;
  logic        status_fail;
  logic [32:0] status_map;

  assign status_busy = busy_sync || start_pending;
  assign status_done = done_sync && !start_pending;
  assign status_fail = status_done && fail_sync;
  assign status_map  = status_done ? mbist_fail_map : '0;

  // ==========================================================================
  // Data registers
  // ==========================================================================
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr <= {4'b0000, IDCODE};
        IR_MBIST:  dr <= {status_busy, status_map, status_fail, status_done};
        default:   dr <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr <= {4'b0000, tdi, dr[31:1]};
        IR_MBIST:  dr <= {tdi, dr[DR_BITS-1:1]};
        default:   dr <= {{(DR_BITS-1){1'b0}}, tdi};
      endcase
    end
  end

  // ==========================================================================
  // Start handshake
  // ==========================================================================
  // Four-phase: the request rises only after the previous acknowledge has
  // fallen, so the controller sees exactly one rising edge per request.
  logic start_request;
  logic req_taken;

  assign start_request = (state == UPDATE_DR) && (ir == IR_MBIST) && dr[0];
  assign req_taken     = mbist_req && ack_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pending <= 1'b0;
    end else if (start_request) begin
      start_pending <= 1'b1;
    end else if (req_taken) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_req <= 1'b0;
    end else if (req_taken) begin
      mbist_req <= 1'b0;
    end else if (start_pending && !ack_sync) begin
      mbist_req <= 1'b1;
    end
  end

  // ==========================================================================
  // Test data out, falling edge
  // ==========================================================================
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
