// ============================================================================
// wfs_top.sv : wave field synthesis renderer, top level
// ============================================================================
module wfs_top
  import wfs_pkg::*;
(
  // Clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Object stream, west
  input  logic         obj_valid,
  output logic         obj_ready,
  input  logic [255:0] obj_data,

  // Driver stream, east
  output logic         drv_valid,
  input  logic         drv_ready,
  output logic [255:0] drv_data,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic       rst_sync_n;
  logic       rst;
  logic [3:0] part_rst_n;

  wfs_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  wfs_reset_pipe u_reset_pipe (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .top_rst    (rst),
    .part_rst_n (part_rst_n)
  );

  // ==========================================================================
  // Signals between the units
  // ==========================================================================

  // Run state
  logic        running;
  logic        starting;
  logic        stopped;
  logic [3:0]  start_count;
  logic [13:0] cycle;
  logic [9:0]  frame;
  logic        frm_start;
  logic        frm_bank;
  logic        frm_first;
  logic        block_next;
  logic        held;

  // Decoded packets
  logic [255:0] packet;
  logic         audio_push_next;
  logic         state_push_next;
  logic         audio_push;
  logic         state_push;
  logic         ctrl_valid;
  logic         ctrl_run;
  logic [4:0]   ctrl_phase;
  logic [9:0]   ctrl_frame;
  logic         audio_ok_next;
  logic         state_ok_next;
  logic         late_valid;
  logic [3:0]   late_count;
  logic [7:0]   late_total;
  logic [7:0]   error_total;

  // Initialisation and delay-line writes
  logic          init_active;
  logic [7:0]    init_addr;
  logic          init_done_next;
  logic [7:0]    group_busy;
  logic          wr_go;
  logic          wr_write;
  logic [2:0]    wr_group;
  logic [7:0]    wr_addr_even;
  logic [7:0]    wr_addr_odd;
  logic [191:0]  wr_data_even;
  logic [191:0]  wr_data_odd;
  logic [191:0]  rd_data [16];

  // Partition ports
  logic [3:0]          cfg_valid;
  logic                cfg_table;
  logic [7:0]          cfg_addr;
  logic [63:0]         cfg_data;
  logic [3:0]          src_valid;
  logic [4:0]          src_obj;
  logic [18:0]         src_pos_x;
  logic [18:0]         src_pos_y;
  logic [18:0]         src_pos_z;
  logic [15:0]         src_gain;
  logic [15:0]         src_bulk;
  logic [3:0]          win_req_valid;
  logic [4:0]          win_req_obj   [4];
  logic [9:0]          win_req_delay [4];
  logic [7:0]          win_req_frac  [4];
  logic [3:0]          win_rsp_valid;
  logic [7:0]          win_rsp_frac  [4];
  logic [WIN_BITS-1:0] win_rsp_data  [4];
  logic [3:0]          drn_en;
  logic [6:0]          drn_addr;
  logic [47:0]         drn_data      [4];
  logic [13:0]         drn_clamped   [4];

  // Memory BIST
  logic        bist_active;
  logic        bist_start;
  logic [16:0] top_bist_done;
  logic [16:0] top_bist_fail;
  logic [3:0]  part_bist_done;
  logic [15:0] part_bist_fail;

  // ==========================================================================
  // Frame timebase
  // ==========================================================================

  wfs_timebase u_timebase (
    .clk         (clk),
    .rst         (rst),
    .held        (held),
    .ctrl_valid  (ctrl_valid),
    .ctrl_run    (ctrl_run),
    .ctrl_phase  (ctrl_phase),
    .ctrl_frame  (ctrl_frame),
    .running     (running),
    .starting    (starting),
    .stopped     (stopped),
    .start_count (start_count),
    .cycle       (cycle),
    .frame       (frame),
    .frm_start   (frm_start),
    .frm_bank    (frm_bank),
    .frm_first   (frm_first),
    .block_next  (block_next)
  );

  // ==========================================================================
  // Packet decoder
  // ==========================================================================

  wfs_decoder u_decoder (
    .clk             (clk),
    .rst             (rst),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .obj_valid       (obj_valid),
    .obj_ready       (obj_ready),
    .obj_data        (obj_data),
    .packet          (packet),
    .init_done_next  (init_done_next),
    .held            (held),
    .block_next      (block_next),
    .audio_ok_next   (audio_ok_next),
    .state_ok_next   (state_ok_next),
    .running         (running),
    .stopped         (stopped),
    .frm_start       (frm_start),
    .cycle           (cycle),
    .audio_push_next (audio_push_next),
    .state_push_next (state_push_next),
    .audio_push      (audio_push),
    .state_push      (state_push),
    .ctrl_valid      (ctrl_valid),
    .ctrl_run        (ctrl_run),
    .ctrl_phase      (ctrl_phase),
    .ctrl_frame      (ctrl_frame),
    .cfg_valid       (cfg_valid),
    .cfg_table       (cfg_table),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .late_valid      (late_valid),
    .late_count      (late_count),
    .late_total      (late_total),
    .error_total     (error_total)
  );

  // ==========================================================================
  // Delay-line writer
  // ==========================================================================

  wfs_dl_writer u_writer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .audio_push_next (audio_push_next),
    .audio_push      (audio_push),
    .packet          (packet),
    .frame           (frame),
    .audio_ok_next   (audio_ok_next),
    .late_valid      (late_valid),
    .late_count      (late_count),
    .init_active     (init_active),
    .init_addr       (init_addr),
    .init_done_next  (init_done_next),
    .group_busy      (group_busy),
    .wr_go           (wr_go),
    .wr_write        (wr_write),
    .wr_group        (wr_group),
    .wr_addr_even    (wr_addr_even),
    .wr_addr_odd     (wr_addr_odd),
    .wr_data_even    (wr_data_even),
    .wr_data_odd     (wr_data_odd),
    .rd_data         (rd_data)
  );

  // ==========================================================================
  // Object state and motion
  // ==========================================================================

  wfs_obj_state u_obj_state (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .state_push_next (state_push_next),
    .state_push      (state_push),
    .packet          (packet),
    .state_ok_next   (state_ok_next),
    .running         (running),
    .starting        (starting),
    .stopped         (stopped),
    .start_count     (start_count),
    .cycle           (cycle),
    .init_active     (init_active),
    .init_addr       (init_addr),
    .src_valid       (src_valid),
    .src_obj         (src_obj),
    .src_pos_x       (src_pos_x),
    .src_pos_y       (src_pos_y),
    .src_pos_z       (src_pos_z),
    .src_gain        (src_gain),
    .src_bulk        (src_bulk),
    .bist_active     (bist_active),
    .bist_start      (bist_start),
    .bist_done       (top_bist_done[16]),
    .bist_fail       (top_bist_fail[16])
  );

  // ==========================================================================
  // Memory field
  // ==========================================================================

  wfs_field u_field (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .frame        (frame),
    .req_valid    (win_req_valid),
    .req_obj      (win_req_obj),
    .req_delay    (win_req_delay),
    .req_frac     (win_req_frac),
    .rsp_valid    (win_rsp_valid),
    .rsp_frac     (win_rsp_frac),
    .rsp_data     (win_rsp_data),
    .group_busy   (group_busy),
    .wr_go        (wr_go),
    .wr_write     (wr_write),
    .wr_group     (wr_group),
    .wr_addr_even (wr_addr_even),
    .wr_addr_odd  (wr_addr_odd),
    .wr_data_even (wr_data_even),
    .wr_data_odd  (wr_data_odd),
    .rd_data      (rd_data),
    .init_active  (init_active),
    .init_addr    (init_addr),
    .bist_active  (bist_active),
    .bist_start   (bist_start),
    .bist_done    (top_bist_done[15:0]),
    .bist_fail    (top_bist_fail[15:0])
  );

  // ==========================================================================
  // Output merge
  // ==========================================================================

  wfs_out_merge u_merge (
    .clk         (clk),
    .rst         (rst),
    .rst_sync_n  (rst_sync_n),
    .scan_en     (scan_en),
    .held        (held),
    .frm_start   (frm_start),
    .frm_first   (frm_first),
    .frame       (frame),
    .late_total  (late_total),
    .error_total (error_total),
    .drn_clamped (drn_clamped),
    .drn_en      (drn_en),
    .drn_addr    (drn_addr),
    .drn_data    (drn_data),
    .drv_valid   (drv_valid),
    .drv_ready   (drv_ready),
    .drv_data    (drv_data)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  wfs_part u_part0 (
    .clk           (clk),
    .rst_n         (part_rst_n[0]),
    .frm_start     (frm_start),
    .frm_bank      (frm_bank),
    .src_valid     (src_valid[0]),
    .src_obj       (src_obj),
    .src_pos_x     (src_pos_x),
    .src_pos_y     (src_pos_y),
    .src_pos_z     (src_pos_z),
    .src_gain      (src_gain),
    .src_bulk      (src_bulk),
    .cfg_valid     (cfg_valid[0]),
    .cfg_table     (cfg_table),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .win_req_valid (win_req_valid[0]),
    .win_req_obj   (win_req_obj[0]),
    .win_req_delay (win_req_delay[0]),
    .win_req_frac  (win_req_frac[0]),
    .win_rsp_valid (win_rsp_valid[0]),
    .win_rsp_frac  (win_rsp_frac[0]),
    .win_rsp_data  (win_rsp_data[0]),
    .drn_en        (drn_en[0]),
    .drn_addr      (drn_addr),
    .drn_data      (drn_data[0]),
    .drn_clamped   (drn_clamped[0]),
    .bist_active   (bist_active),
    .bist_start    (bist_start),
    .bist_done     (part_bist_done[0]),
    .bist_fail     (part_bist_fail[3:0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  wfs_part u_part1 (
    .clk           (clk),
    .rst_n         (part_rst_n[1]),
    .frm_start     (frm_start),
    .frm_bank      (frm_bank),
    .src_valid     (src_valid[1]),
    .src_obj       (src_obj),
    .src_pos_x     (src_pos_x),
    .src_pos_y     (src_pos_y),
    .src_pos_z     (src_pos_z),
    .src_gain      (src_gain),
    .src_bulk      (src_bulk),
    .cfg_valid     (cfg_valid[1]),
    .cfg_table     (cfg_table),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .win_req_valid (win_req_valid[1]),
    .win_req_obj   (win_req_obj[1]),
    .win_req_delay (win_req_delay[1]),
    .win_req_frac  (win_req_frac[1]),
    .win_rsp_valid (win_rsp_valid[1]),
    .win_rsp_frac  (win_rsp_frac[1]),
    .win_rsp_data  (win_rsp_data[1]),
    .drn_en        (drn_en[1]),
    .drn_addr      (drn_addr),
    .drn_data      (drn_data[1]),
    .drn_clamped   (drn_clamped[1]),
    .bist_active   (bist_active),
    .bist_start    (bist_start),
    .bist_done     (part_bist_done[1]),
    .bist_fail     (part_bist_fail[7:4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  wfs_part u_part2 (
    .clk           (clk),
    .rst_n         (part_rst_n[2]),
    .frm_start     (frm_start),
    .frm_bank      (frm_bank),
    .src_valid     (src_valid[2]),
    .src_obj       (src_obj),
    .src_pos_x     (src_pos_x),
    .src_pos_y     (src_pos_y),
    .src_pos_z     (src_pos_z),
    .src_gain      (src_gain),
    .src_bulk      (src_bulk),
    .cfg_valid     (cfg_valid[2]),
    .cfg_table     (cfg_table),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .win_req_valid (win_req_valid[2]),
    .win_req_obj   (win_req_obj[2]),
    .win_req_delay (win_req_delay[2]),
    .win_req_frac  (win_req_frac[2]),
    .win_rsp_valid (win_rsp_valid[2]),
    .win_rsp_frac  (win_rsp_frac[2]),
    .win_rsp_data  (win_rsp_data[2]),
    .drn_en        (drn_en[2]),
    .drn_addr      (drn_addr),
    .drn_data      (drn_data[2]),
    .drn_clamped   (drn_clamped[2]),
    .bist_active   (bist_active),
    .bist_start    (bist_start),
    .bist_done     (part_bist_done[2]),
    .bist_fail     (part_bist_fail[11:8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  wfs_part u_part3 (
    .clk           (clk),
    .rst_n         (part_rst_n[3]),
    .frm_start     (frm_start),
    .frm_bank      (frm_bank),
    .src_valid     (src_valid[3]),
    .src_obj       (src_obj),
    .src_pos_x     (src_pos_x),
    .src_pos_y     (src_pos_y),
    .src_pos_z     (src_pos_z),
    .src_gain      (src_gain),
    .src_bulk      (src_bulk),
    .cfg_valid     (cfg_valid[3]),
    .cfg_table     (cfg_table),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .win_req_valid (win_req_valid[3]),
    .win_req_obj   (win_req_obj[3]),
    .win_req_delay (win_req_delay[3]),
    .win_req_frac  (win_req_frac[3]),
    .win_rsp_valid (win_rsp_valid[3]),
    .win_rsp_frac  (win_rsp_frac[3]),
    .win_rsp_data  (win_rsp_data[3]),
    .drn_en        (drn_en[3]),
    .drn_addr      (drn_addr),
    .drn_data      (drn_data[3]),
    .drn_clamped   (drn_clamped[3]),
    .bist_active   (bist_active),
    .bist_start    (bist_start),
    .bist_done     (part_bist_done[3]),
    .bist_fail     (part_bist_fail[15:12]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // ==========================================================================
  // TAP and memory BIST
  // ==========================================================================

  logic        mbist_req;
  logic        mbist_ack;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_fail;
  logic [32:0] mbist_fail_map;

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
    .part_done      (part_bist_done),
    .part_fail      (part_bist_fail),
    .top_done       (top_bist_done),
    .top_fail       (top_bist_fail)
  );

  // The function stays held from the first BIST cycle until the next reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (bist_active) begin
      held <= 1'b1;
    end
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched in layout.
  assign scan_out[19:16] = '0;

endmodule
