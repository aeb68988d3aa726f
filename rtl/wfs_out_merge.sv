// ============================================================================
// wfs_out_merge.sv : driver stream from the partitions' finished banks
// ============================================================================
module wfs_out_merge
  import wfs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         held,

  // Frame strobes and counts of the finished frame
  input  logic         frm_start,
  input  logic         frm_first,
  input  logic [9:0]   frame,
  input  logic [7:0]   late_total,
  input  logic [7:0]   error_total,
  input  logic [13:0]  drn_clamped [4],

  // Drain port of the partitions
  output logic [3:0]   drn_en,
  output logic [6:0]   drn_addr,
  input  logic [47:0]  drn_data [4],

  // Driver stream
  output logic         drv_valid,
  input  logic         drv_ready,
  output logic [255:0] drv_data
);

  logic        gated_clk;
  logic        active;

  // Bank in progress
  logic        bank_active;
  logic [6:0]  beat;
  logic [9:0]  frame_now;
  logic [9:0]  bank_frame;
  logic [15:0] bank_clamped;
  logic [7:0]  bank_late;
  logic [7:0]  bank_errors;
  logic [7:0]  dropped;
  logic [2:0]  start_wait;

  // Drain reads of the beat being formed
  logic        draining;
  logic [1:0]  drain_word;
  logic [1:0]  return_valid;
  logic [1:0]  return_word [2];
  logic [1:0]  beat_part;
  logic        valid_q;

  logic [17:0] clamped_sum;
  logic        taken;
  logic        out_free;
  logic        begin_beat;
  logic        last_word;
  logic [47:0] word_data;

  assign clamped_sum = 18'(drn_clamped[0]) + 18'(drn_clamped[1]) +
                       18'(drn_clamped[2]) + 18'(drn_clamped[3]);

  assign taken      = valid_q && drv_ready;
  assign out_free   = !valid_q || drv_ready;
  assign begin_beat = bank_active && !draining && (return_valid == 2'b00) &&
                      (start_wait == 3'd0) && out_free && !frm_start;
  assign last_word  = return_valid[1] && (return_word[1] == 2'd3);
  assign beat_part  = beat[6:5];
  assign word_data  = drn_data[beat_part];

  // drv_valid falls with the asynchronous reset, as obj_ready does.
  assign drv_valid = valid_q && rst_sync_n;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  assign active = rst || frm_start || bank_active || valid_q || (start_wait != 3'd0) ||
                  (return_valid != 2'b00) || held;

  wfs_clock_gate u_gate (
    .clk     (clk),
    .en      (active),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // ==========================================================================
  // Banks and beats
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bank_active  <= 1'b0;
      beat         <= '0;
      frame_now    <= '0;
      bank_frame   <= '0;
      bank_clamped <= '0;
      bank_late    <= '0;
      bank_errors  <= '0;
      dropped      <= '0;
      start_wait   <= '0;
      draining     <= 1'b0;
      drain_word   <= '0;
      return_valid <= '0;
      return_word  <= '{default: '0};
      drn_en       <= '0;
      drn_addr     <= '0;
      valid_q      <= 1'b0;
      drv_data     <= '0;
    end else if (held) begin
      bank_active  <= 1'b0;
      draining     <= 1'b0;
      return_valid <= '0;
      drn_en       <= '0;
      valid_q      <= 1'b0;
    end else begin

      // Frame start: drop the rest of an unfinished bank, open the new one.
      // A beat on offer stays there until it is taken.
      if (frm_start) begin
        frame_now <= frame;
        draining  <= 1'b0;
        drn_en    <= '0;
        if (bank_active) begin
          dropped <= dropped + 8'd1;
        end
        bank_active  <= !frm_first;
        beat         <= '0;
        start_wait   <= 3'(DRAIN_START - 1);
        bank_frame   <= frame_now;
        bank_late    <= late_total;
        bank_errors  <= error_total;
        bank_clamped <= (clamped_sum > 18'd65535) ? 16'hFFFF : clamped_sum[15:0];
      end else begin
        if (start_wait != 3'd0) begin
          start_wait <= start_wait - 3'd1;
        end

        // Four drain reads, one a cycle
        drn_en <= '0;
        if (begin_beat) begin
          draining   <= 1'b1;
          drain_word <= 2'd0;
          drn_en     <= 4'b0001 << beat_part;
          drn_addr   <= {beat[4:0], 2'd0};
        end else if (draining) begin
          drain_word <= drain_word + 2'd1;
          if (drain_word == 2'd3) begin
            draining <= 1'b0;
          end else begin
            drn_en   <= 4'b0001 << beat_part;
            drn_addr <= {beat[4:0], drain_word + 2'd1};
          end
        end
      end

      // Returning words, two cycles after their read
      return_valid[0] <= (|drn_en) && !frm_start;
      return_word[0]  <= drn_addr[1:0];
      return_valid[1] <= return_valid[0] && !frm_start;
      return_word[1]  <= return_word[0];

      if (taken) begin
        valid_q <= 1'b0;
      end

      if (return_valid[1] && !frm_start) begin

        // Constant slices only. A variable part-select write becomes a
        // negative-offset shift in the synthesized netlist, which the
        // simulator reads wrongly.
        case (return_word[1])
          2'd0:    drv_data[47:0]    <= word_data;
          2'd1:    drv_data[95:48]   <= word_data;
          2'd2:    drv_data[143:96]  <= word_data;
          default: drv_data[191:144] <= word_data;
        endcase

        if (last_word) begin
          valid_q           <= 1'b1;
          drv_data[255]     <= (beat == 7'd0);
          drv_data[254:248] <= beat;
          drv_data[247:238] <= bank_frame;
          drv_data[237:222] <= bank_clamped;
          drv_data[221:214] <= dropped;
          drv_data[213:206] <= bank_late;
          drv_data[205:198] <= bank_errors;
          drv_data[197:192] <= '0;
          beat              <= beat + 7'd1;
          if (beat == 7'd127) begin
            bank_active <= 1'b0;
          end
        end
      end
    end
  end

endmodule
