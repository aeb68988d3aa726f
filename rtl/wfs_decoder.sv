// ============================================================================
// wfs_decoder.sv : object stream decoder and table-write queue
// ============================================================================
module wfs_decoder
  import wfs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // Object stream
  input  logic         obj_valid,
  output logic         obj_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] obj_data,
  // verilator lint_on UNUSEDSIGNAL

  // Acceptance conditions of the next cycle
  input  logic         init_done_next,
  input  logic         held,
  input  logic         block_next,
  input  logic         audio_ok_next,
  input  logic         state_ok_next,

  // Run state
  input  logic         running,
  input  logic         stopped,
  input  logic         frm_start,
  input  logic [13:0]  cycle,

  // Decoded packets
  output logic         audio_push,
  output logic         state_push,
  output logic         ctrl_valid,
  output logic         ctrl_run,
  output logic [4:0]   ctrl_phase,
  output logic [9:0]   ctrl_frame,

  // Table writes to the partitions
  output logic [3:0]   cfg_valid,
  output logic         cfg_table,
  output logic [7:0]   cfg_addr,
  output logic [63:0]  cfg_data,

  // Frame counts
  input  logic         late_valid,
  input  logic [3:0]   late_count,
  output logic [7:0]   late_total,
  output logic [7:0]   error_total
);

  typedef struct packed {
    logic        coef;
    logic [3:0]  targets;
    logic [7:0]  addr;
    logic [63:0] data;
  } table_t;

  logic        ready_q;
  logic        accept;
  logic [3:0]  pkt_type;
  logic        is_audio;
  logic        is_state;
  logic        is_table;
  logic        is_ctrl;
  logic        phase_bad;
  logic        is_error;
  logic        start_now;

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  // obj_ready falls with the asynchronous reset so that no transfer is taken
  // while the clk domain is in reset.
  assign obj_ready = ready_q && rst_sync_n;
  assign accept    = obj_valid && obj_ready;

  assign pkt_type  = obj_data[255:252];
  assign phase_bad = (obj_data[244:240] > 5'(PATTERN_LEN - 1));
  assign is_audio  = (pkt_type == PKT_AUDIO);
  assign is_state  = (pkt_type == PKT_STATE);
  assign is_table  = (pkt_type == PKT_DRV) || (pkt_type == PKT_COEF);
  assign is_ctrl   = (pkt_type == PKT_ALIGN) && !phase_bad;
  assign is_error  = (pkt_type > PKT_ALIGN) || ((pkt_type == PKT_ALIGN) && phase_bad);

  assign audio_push = accept && is_audio;
  assign state_push = accept && is_state;

  // A start packet closes the stream for the cycles before the first frame.
  assign start_now = accept && is_ctrl && obj_data[248] && stopped;

  // ==========================================================================
  // Table-write queue
  // ==========================================================================

  table_t     stored [TABLE_DEPTH];
  logic [2:0] wr_ptr;
  logic [2:0] rd_ptr;
  logic [3:0] count;
  logic [3:0] count_d;
  logic       table_push;
  logic       table_pop;
  logic       drain_window;
  table_t     entry_in;
  table_t     head;
  logic [3:0] targets;

  assign table_push = accept && is_table;

  // Coefficient writes with the broadcast bit reach all four partitions.
  always_comb begin
    targets = 4'b0001 << obj_data[241:240];
    if ((pkt_type == PKT_COEF) && obj_data[243]) begin
      targets = 4'b1111;
    end
  end

  // The queue registers have no reset of their own. Every gate is open in
  // reset and they load a cleared entry.
  assign entry_in = rst ? '0 : '{coef: (pkt_type == PKT_COEF), targets: targets,
                                 addr: obj_data[239:232], data: obj_data[63:0]};

  // Drained at once while no frame runs, else in the update window.
  assign drain_window = !running ||
                        ((cycle >= 14'(CFG_DRAIN - 1)) && (cycle < 14'(CFG_DRAIN + TABLE_DEPTH - 1)));
  assign table_pop    = (count != 4'd0) && drain_window;

  assign head    = stored[rd_ptr];
  assign count_d = count + 4'(table_push) - 4'(table_pop);

  for (genvar e = 0; e < TABLE_DEPTH; e++) begin : g_entry
    logic   entry_clk;
    table_t entry;

    wfs_clock_gate u_gate (
      .clk     (clk),
      .en      (rst || (table_push && (wr_ptr == 3'(e)))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_in;
    end

    assign stored[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      count <= count_d;
      if (table_push) begin
        wr_ptr <= wr_ptr + 3'd1;
      end
      if (table_pop) begin
        rd_ptr <= rd_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= '0;
      cfg_table <= 1'b0;
      cfg_addr  <= '0;
      cfg_data  <= '0;
    end else begin
      cfg_valid <= table_pop ? head.targets : 4'b0000;
      if (table_pop) begin
        cfg_table <= head.coef;
        cfg_addr  <= head.addr;
        cfg_data  <= head.data;
      end
    end
  end

  // ==========================================================================
  // Control packet
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_valid <= 1'b0;
      ctrl_run   <= 1'b0;
      ctrl_phase <= '0;
      ctrl_frame <= '0;
    end else begin
      ctrl_valid <= accept && is_ctrl;
      if (accept && is_ctrl) begin
        ctrl_run   <= obj_data[248];
        ctrl_phase <= obj_data[244:240];
        ctrl_frame <= obj_data[233:224];
      end
    end
  end

  // ==========================================================================
  // Frame counts
  // ==========================================================================

  // Both counts restart in cycle 0. Late samples arrive two cycles after the
  // beat, which the end window leaves room for.
  logic [8:0] late_sum;
  logic [8:0] error_sum;

  assign late_sum  = {1'b0, frm_start ? 8'd0 : late_total} + 9'(late_valid ? late_count : 4'd0);
  assign error_sum = {1'b0, frm_start ? 8'd0 : error_total} + 9'(accept && is_error);

  always_ff @(posedge clk) begin
    if (rst) begin
      late_total  <= '0;
      error_total <= '0;
    end else begin
      late_total  <= late_sum[8] ? 8'd255 : late_sum[7:0];
      error_total <= error_sum[8] ? 8'd255 : error_sum[7:0];
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  logic table_ok_next;

  assign table_ok_next = (count_d < 4'(TABLE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_done_next && !held && !block_next && !start_now &&
                 audio_ok_next && table_ok_next && state_ok_next;
    end
  end

endmodule
