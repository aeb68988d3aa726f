// ============================================================================
// wfs_motion.sv : per-frame promotion and motion of object state
// ============================================================================
module wfs_motion
  import wfs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         go,

  // State macro port
  output logic         port_ce,
  output logic         port_we,
  output logic [5:0]   port_addr,
  output obj_entry_t   port_wdata,
  input  logic [255:0] rdata,

  // Pending flags
  input  logic [31:0]  pend,
  input  logic [31:0]  pend_bulk,
  output logic         flag_write,
  output logic [4:0]   flag_obj,
  output logic         flag_pend,
  output logic         flag_pend_bulk
);

  // Work register of one object
  typedef struct packed {
    logic        old_mute;
    logic [9:0]  hold;
    logic [15:0] bulk;
    logic [15:0] gain;
    logic [15:0] vel_z;
    logic [15:0] vel_y;
    logic [15:0] vel_x;
    logic [26:0] tgt_z;
    logic [26:0] tgt_y;
    logic [26:0] tgt_x;
    logic [26:0] pos_z;
    logic [26:0] pos_y;
    logic [26:0] pos_x;
  } work_t;

  logic       active;
  logic       gated_clk;
  logic [4:0] object;
  logic [2:0] step;
  work_t      work;
  work_t      work_d;
  // verilator lint_off UNUSEDSIGNAL
  obj_entry_t current;
  // verilator lint_on UNUSEDSIGNAL
  logic       has_pend;
  logic       has_pend_bulk;

  assign current       = obj_entry_t'(rdata);
  assign has_pend      = pend[object];
  assign has_pend_bulk = pend_bulk[object];

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic logic [26:0] advance(input logic [26:0] target, input logic [15:0] velocity);
    logic [27:0] sum;
    sum = {target[26], target} + {{12{velocity[15]}}, velocity};
    if (sum[27] != sum[26]) begin
      advance = sum[27] ? {1'b1, 26'd0} : {1'b0, {26{1'b1}}};
    end else begin
      advance = sum[26:0];
    end
  endfunction

  // Direction of the clamped step, from t - p
  function automatic logic [1:0] direction(input logic [26:0] position, input logic [26:0] target);
    logic [27:0] diff;
    logic [27:0] limit;
    limit = 28'(STEP_LIMIT);
    diff  = {target[26], target} - {position[26], position};
    direction[1] = !diff[27] && (diff > limit);
    direction[0] = diff[27] && (diff < -limit);
  endfunction

  // p + clamp(t - p, -256, 256), from the registered direction
  function automatic logic [26:0] approach(input logic [26:0] position, input logic [26:0] target,
                                           input logic [1:0] dir);
    if (dir[1]) begin
      approach = position + 27'(STEP_LIMIT);
    end else if (dir[0]) begin
      approach = position - 27'(STEP_LIMIT);
    end else begin
      approach = target;
    end
  endfunction

  // Pending entry in the layout of the state update packet
  logic [26:0] pend_pos_x;
  logic [26:0] pend_pos_y;
  logic [26:0] pend_pos_z;
  logic [15:0] pend_vel_x;
  logic [15:0] pend_vel_y;
  logic [15:0] pend_vel_z;
  logic [15:0] pend_gain;
  logic [15:0] pend_bulk_value;

  assign pend_pos_x      = rdata[26:0];
  assign pend_pos_y      = rdata[58:32];
  assign pend_pos_z      = rdata[90:64];
  assign pend_vel_x      = rdata[111:96];
  assign pend_vel_y      = rdata[127:112];
  assign pend_vel_z      = rdata[143:128];
  assign pend_gain       = rdata[159:144];
  assign pend_bulk_value = rdata[175:160];

  logic       new_mute;
  logic       jump_d;
  logic       jump;
  logic [1:0] dir_d [3];
  logic [1:0] dir   [3];

  assign new_mute = (work.hold != 10'd0) || (work.gain == 16'd0);
  assign jump_d   = work.old_mute || new_mute;
  assign dir_d[0] = direction(work.pos_x, work.tgt_x);
  assign dir_d[1] = direction(work.pos_y, work.tgt_y);
  assign dir_d[2] = direction(work.pos_z, work.tgt_z);

  always_comb begin
    work_d         = work;
    flag_write     = 1'b0;
    flag_pend      = has_pend;
    flag_pend_bulk = has_pend_bulk;

    unique case (step)
      // Mute state before the step, hold countdown, target advance
      3'd1: begin
        work_d.old_mute = (current.hold != 10'd0) || (current.gain == 16'd0);
        work_d.hold     = (current.hold != 10'd0) ? current.hold - 10'd1 : 10'd0;
        work_d.bulk     = current.bulk;
        work_d.gain     = current.gain;
        work_d.vel_x    = current.vel_x;
        work_d.vel_y    = current.vel_y;
        work_d.vel_z    = current.vel_z;
        work_d.tgt_x    = advance(current.tgt_x, current.vel_x);
        work_d.tgt_y    = advance(current.tgt_y, current.vel_y);
        work_d.tgt_z    = advance(current.tgt_z, current.vel_z);
        work_d.pos_x    = current.pos_x;
        work_d.pos_y    = current.pos_y;
        work_d.pos_z    = current.pos_z;
      end

      // Promotion of the pending entry
      3'd2: begin
        flag_write = 1'b1;
        if (has_pend) begin
          work_d.tgt_x = pend_pos_x;
          work_d.tgt_y = pend_pos_y;
          work_d.tgt_z = pend_pos_z;
          work_d.vel_x = pend_vel_x;
          work_d.vel_y = pend_vel_y;
          work_d.vel_z = pend_vel_z;
          work_d.gain  = pend_gain;
          flag_pend    = 1'b0;
        end
        if (has_pend_bulk) begin
          if (pend_bulk_value == work.bulk) begin
            flag_pend_bulk = 1'b0;
          end else if (work.old_mute) begin
            work_d.bulk    = pend_bulk_value;
            work_d.hold    = 10'(HOLD_FRAMES);
            flag_pend_bulk = 1'b0;
          end
        end
      end

      default: begin
      end
    endcase
  end

  assign flag_obj = object;

  // ==========================================================================
  // Sequence, five cycles an object
  // ==========================================================================

  assign port_ce   = active && ((step == 3'd0) || (step == 3'd4) ||
                                ((step == 3'd1) && (has_pend || has_pend_bulk)));
  assign port_we   = active && (step == 3'd4);
  assign port_addr = (step == 3'd1) ? {1'b1, object} : {1'b0, object};

  always_comb begin
    port_wdata       = '0;
    port_wdata.hold  = work.hold;
    port_wdata.bulk  = work.bulk;
    port_wdata.gain  = work.gain;
    port_wdata.vel_x = work.vel_x;
    port_wdata.vel_y = work.vel_y;
    port_wdata.vel_z = work.vel_z;
    port_wdata.tgt_x = work.tgt_x;
    port_wdata.tgt_y = work.tgt_y;
    port_wdata.tgt_z = work.tgt_z;
    port_wdata.pos_x = jump ? work.tgt_x : approach(work.pos_x, work.tgt_x, dir[0]);
    port_wdata.pos_y = jump ? work.tgt_y : approach(work.pos_y, work.tgt_y, dir[1]);
    port_wdata.pos_z = jump ? work.tgt_z : approach(work.pos_z, work.tgt_z, dir[2]);
  end

  wfs_clock_gate u_gate (
    .clk     (clk),
    .en      (rst || go || active),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // Step 3 registers the mute jump and the step directions, and the write
  // in step 4 forms the new position from them.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active <= 1'b0;
      object <= '0;
      step   <= '0;
      work   <= '0;
      jump   <= 1'b0;
      dir    <= '{default: '0};
    end else begin
      work <= work_d;
      if (step == 3'd3) begin
        jump <= jump_d;
        dir  <= dir_d;
      end
      if (!active) begin
        active <= go;
        object <= '0;
        step   <= '0;
      end else if (step == 3'(MOTION_STEPS - 1)) begin
        step   <= '0;
        object <= object + 5'd1;
        active <= (object != 5'd31);
      end else begin
        step <= step + 3'd1;
      end
    end
  end

endmodule
