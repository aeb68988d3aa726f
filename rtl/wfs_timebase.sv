// ============================================================================
// wfs_timebase.sv : frame counters, run state and frame strobes
// ============================================================================
module wfs_timebase
  import wfs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        held,

  // Control packet from the decoder
  input  logic        ctrl_valid,
  input  logic        ctrl_run,
  input  logic [4:0]  ctrl_phase,
  input  logic [9:0]  ctrl_frame,

  // Run state
  output logic        running,
  output logic        starting,
  output logic        stopped,
  output logic [3:0]  start_count,
  output logic [13:0] cycle,
  output logic [9:0]  frame,

  // Frame strobes
  output logic        frm_start,
  output logic        frm_bank,
  output logic        frm_first,

  // Acceptance windows of the next cycle
  output logic        block_next
);

  localparam logic [1:0] ST_STOPPED  = 2'd0;
  localparam logic [1:0] ST_STARTING = 2'd1;
  localparam logic [1:0] ST_RUNNING  = 2'd2;

  logic [1:0]  state;
  logic [1:0]  state_d;
  logic [13:0] cycle_d;
  logic [4:0]  phase;
  logic [4:0]  phase_d;
  logic [9:0]  frame_d;
  logic [3:0]  count_d;
  logic        bank_d;
  logic        frm_start_d;
  logic        frm_first_d;

  // Control packet held until the frame ends
  logic        pend_valid;
  logic        pend_run;
  logic [4:0]  pend_phase;
  logic [9:0]  pend_frame;
  logic        pend_valid_d;

  logic        last_cycle;
  logic [31:0] long_frame;
  logic [13:0] frame_last;
  logic [13:0] end_first_d;
  logic        upd_d;
  logic        end_d;

  assign running  = (state == ST_RUNNING);
  assign starting = (state == ST_STARTING);
  assign stopped  = (state == ST_STOPPED);

  // Phases 24 to 31 never occur, the mask is widened only to index it safely
  assign long_frame = {8'd0, LONG_MASK};
  assign frame_last = 14'(FRAME_SHORT - 1) + 14'(long_frame[phase]);
  assign last_cycle = (cycle == frame_last);

  // ==========================================================================
  // Next state
  // ==========================================================================

  always_comb begin
    state_d      = state;
    cycle_d      = cycle;
    phase_d      = phase;
    frame_d      = frame;
    count_d      = start_count;
    bank_d       = frm_bank;
    frm_start_d  = 1'b0;
    frm_first_d  = 1'b0;
    pend_valid_d = pend_valid;

    unique case (state)
      ST_STOPPED: begin
        if (ctrl_valid && ctrl_run) begin
          state_d = ST_STARTING;
          count_d = 4'(START_DELAY - 2);
        end
      end

      ST_STARTING: begin
        count_d = start_count - 4'd1;
        // The bank restarts at 0 with every run and then alternates, so that
        // an alignment to an odd frame number never gives two frames one bank.
        if (start_count == 4'd1) begin
          state_d      = ST_RUNNING;
          cycle_d      = '0;
          frame_d      = pend_frame;
          phase_d      = pend_phase;
          bank_d       = 1'b0;
          frm_start_d  = 1'b1;
          frm_first_d  = 1'b1;
        end
      end

      ST_RUNNING: begin
        if (ctrl_valid) begin
          pend_valid_d = 1'b1;
        end
        cycle_d = cycle + 14'd1;
        if (last_cycle) begin
          pend_valid_d = 1'b0;
          if (pend_valid && !pend_run) begin
            state_d = ST_STOPPED;
            cycle_d = '0;
          end else begin
            cycle_d     = '0;
            bank_d      = !frm_bank;
            frm_start_d = 1'b1;
            if (pend_valid) begin
              frame_d = pend_frame;
              phase_d = pend_phase;
            end else begin
              frame_d = frame + 10'd1;
              phase_d = (phase == 5'(PATTERN_LEN - 1)) ? 5'd0 : phase + 5'd1;
            end
          end
        end
      end

      default: begin
        state_d = ST_STOPPED;
      end
    endcase

    if (held) begin
      state_d      = ST_STOPPED;
      frm_start_d  = 1'b0;
      frm_first_d  = 1'b0;
      pend_valid_d = 1'b0;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= ST_STOPPED;
      cycle       <= '0;
      phase       <= '0;
      frame       <= 10'd1023;
      start_count <= '0;
      frm_bank    <= 1'b0;
      frm_start   <= 1'b0;
      frm_first   <= 1'b0;
      pend_valid  <= 1'b0;
      pend_run    <= 1'b0;
      pend_phase  <= '0;
      pend_frame  <= '0;
    end else begin
      state       <= state_d;
      cycle       <= cycle_d;
      phase       <= phase_d;
      frame       <= frame_d;
      start_count <= count_d;
      frm_bank    <= bank_d;
      frm_start   <= frm_start_d;
      frm_first   <= frm_first_d;
      pend_valid  <= pend_valid_d;
      if (ctrl_valid && !starting) begin
        pend_run   <= ctrl_run;
        pend_phase <= ctrl_phase;
        pend_frame <= ctrl_frame;
      end
    end
  end

  // ==========================================================================
  // Acceptance windows
  // ==========================================================================

  // The end window opens 64 cycles before the end of the frame that the next
  // cycle belongs to, so it follows the phase of the next cycle.
  assign end_first_d = 14'(FRAME_SHORT - END_WINDOW) + 14'(long_frame[phase_d]);
  assign upd_d       = (cycle_d >= 14'(UPD_START)) && (cycle_d < 14'(UPD_END));
  assign end_d       = (cycle_d >= end_first_d);

  assign block_next = (state_d == ST_STARTING) ||
                      ((state_d == ST_RUNNING) && (upd_d || end_d));

endmodule
