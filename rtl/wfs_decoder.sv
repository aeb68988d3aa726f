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
  input  logic [255:0] obj_data,

  // Accepted packet, one cycle after the transfer
  output logic [255:0] packet,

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
  output logic         audio_push_next,
  output logic         state_push_next,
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
  logic [3:0]  port_type;
  logic        port_phase_bad;
  logic        port_audio;
  logic        port_state;
  logic        port_table;
  logic        port_ctrl;
  logic        port_error;
  logic        start_now;

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  // obj_ready falls with the asynchronous reset so that no transfer is taken
  // while the clk domain is in reset.
  assign obj_ready = ready_q && rst_sync_n;
  assign accept    = obj_valid && obj_ready;

  // Only the type, phase and run bits are decoded at the pins, for the ready
  // lookahead and the push strobes. The rest waits in the input register.
  assign port_type      = obj_data[255:252];
  assign port_phase_bad = (obj_data[244:240] > 5'(PATTERN_LEN - 1));
  assign port_audio     = accept && (port_type == PKT_AUDIO);
  assign port_state     = accept && (port_type == PKT_STATE);
  assign port_table     = accept && ((port_type == PKT_DRV) || (port_type == PKT_COEF));
  assign port_ctrl      = accept && (port_type == PKT_ALIGN) && !port_phase_bad;
  assign port_error     = accept && ((port_type > PKT_ALIGN) || ((port_type == PKT_ALIGN) && port_phase_bad));

  assign audio_push_next = port_audio;
  assign state_push_next = port_state;

  // A start packet closes the stream for the cycles before the first frame.
  assign start_now = port_ctrl && obj_data[248] && stopped;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic input_clk;
  logic table_push;
  logic error_seen;

  wfs_clock_gate u_input_gate (
    .clk     (clk),
    .en      (rst || accept),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (rst) begin
      packet <= '0;
    end else begin
      packet <= obj_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      audio_push <= 1'b0;
      state_push <= 1'b0;
      table_push <= 1'b0;
      ctrl_valid <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      audio_push <= port_audio;
      state_push <= port_state;
      table_push <= port_table;
      ctrl_valid <= port_ctrl;
      error_seen <= port_error;
    end
  end

  assign ctrl_run   = packet[248];
  assign ctrl_phase = packet[244:240];
  assign ctrl_frame = packet[233:224];

  // ==========================================================================
  // Table-write queue
  // ==========================================================================

  table_t     stored [TABLE_DEPTH];
  logic [2:0] wr_ptr;
  logic [2:0] rd_ptr;
  logic [3:0] count;
  logic [3:0] count_d;
  logic       table_pop;
  logic       drain_window;
  table_t     entry_in;
  table_t     head;
  logic [3:0] targets;

  // Coefficient writes with the broadcast bit reach all four partitions.
  always_comb begin
    targets = 4'b0001 << packet[241:240];
    if ((packet[255:252] == PKT_COEF) && packet[243]) begin
      targets = 4'b1111;
    end
  end

  // The queue registers have no reset of their own. Every gate is open in
  // reset and they load a cleared entry.
  assign entry_in = rst ? '0 : '{coef: (packet[255:252] == PKT_COEF), targets: targets,
                                 addr: packet[239:232], data: packet[63:0]};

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
  // Frame counts
  // ==========================================================================

  // Both counts restart in cycle 0. Late samples arrive three cycles after
  // the beat is accepted, which the end window leaves room for.
  logic [8:0] late_sum;
  logic [8:0] error_sum;

  assign late_sum  = {1'b0, frm_start ? 8'd0 : late_total} + 9'(late_valid ? late_count : 4'd0);
  assign error_sum = {1'b0, frm_start ? 8'd0 : error_total} + 9'(error_seen);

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

  // The queue must also hold the write waiting in the input register.
  logic table_ok_next;

  assign table_ok_next = ((count_d + 4'(port_table)) < 4'(TABLE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_done_next && !held && !block_next && !start_now &&
                 audio_ok_next && table_ok_next && state_ok_next;
    end
  end

endmodule
