// ============================================================================
// wfs_mbist_ctrl.sv : memory BIST controller on clk
// ============================================================================
module wfs_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // TAP, start handshake and status
  input  logic        mbist_req,
  output logic        mbist_ack,
  output logic        mbist_busy,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [32:0] mbist_fail_map,

  // Engines
  output logic        bist_active,
  output logic        bist_start,
  input  logic [3:0]  part_done,
  input  logic [15:0] part_fail,
  input  logic [16:0] top_done,
  input  logic [16:0] top_fail
);

  // bist_start follows bist_active by LEAD_CYCLES, so that every macro
  // multiplexer has switched to its engine before the first access. The
  // select reaches the wrappers through at most two register stages, and the
  // first access comes two cycles after bist_start.
  localparam int LEAD_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    CLEAR,
    RUN,
    REPORT,
    FINISH
  } ctrl_state_t;

  ctrl_state_t state;
  logic [1:0]  lead_count;

  // ==========================================================================
  // Start request
  // ==========================================================================
  logic req_sync;
  logic req_seen;
  logic req_rise;

  wfs_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (mbist_req),
    .q   (req_sync)
  );

  // Follows the request through reset as well, so a request that was taken
  // before a reset does not look new after it.
  always_ff @(posedge clk) begin
    req_seen  <= req_sync;
    mbist_ack <= req_seen;
  end

  assign req_rise = req_sync && !req_seen;

  // ==========================================================================
  // Engine results
  // ==========================================================================
  logic [20:0] done_in;
  logic [32:0] fail_in;
  logic        all_done;
  logic        any_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_in <= '0;
      fail_in <= '0;
    end else begin
      done_in <= {part_done, top_done};
      fail_in <= {part_fail, top_fail};
    end
  end

  assign all_done = &done_in;
  assign any_done = |done_in;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      lead_count     <= '0;
      bist_active    <= 1'b0;
      bist_start     <= 1'b0;
      mbist_busy     <= 1'b0;
      mbist_done     <= 1'b0;
      mbist_fail     <= 1'b0;
      mbist_fail_map <= '0;
    end else begin
      bist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (req_rise) begin
            bist_active <= 1'b1;
            mbist_busy  <= 1'b1;
            mbist_done  <= 1'b0;
            lead_count  <= '0;
            state       <= LEAD;
          end
        end

        LEAD: begin
          lead_count <= lead_count + 2'd1;
          if (lead_count == 2'(LEAD_CYCLES - 1)) begin
            bist_start <= 1'b1;
            state      <= CLEAR;
          end
        end

        // Wait for every engine to drop the done of an earlier run
        CLEAR: begin
          if (!any_done) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (all_done) begin
            mbist_fail_map <= fail_in;
            mbist_fail     <= |fail_in;
            state          <= REPORT;
          end
        end

        // Done rises one cycle after the map and busy falls one cycle after
        // done, so the TAP never samples a new done with an old map.
        REPORT: begin
          mbist_done <= 1'b1;
          state      <= FINISH;
        end

        FINISH: begin
          mbist_busy <= 1'b0;
          state      <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
