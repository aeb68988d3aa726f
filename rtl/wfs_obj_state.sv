// ============================================================================
// wfs_obj_state.sv : object state macro, pending updates, slot parameters
// ============================================================================
module wfs_obj_state
  import wfs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // State updates from the decoder
  input  logic         state_push_next,
  input  logic         state_push,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] packet,
  // verilator lint_on UNUSEDSIGNAL
  output logic         state_ok_next,

  // Run state and schedule
  input  logic         running,
  input  logic         starting,
  input  logic         stopped,
  input  logic [3:0]   start_count,
  input  logic [13:0]  cycle,
  input  logic         init_active,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   init_addr,
  // verilator lint_on UNUSEDSIGNAL

  // Object parameters of the next slot
  output logic [3:0]   src_valid,
  output logic [4:0]   src_obj,
  output logic [18:0]  src_pos_x,
  output logic [18:0]  src_pos_y,
  output logic [18:0]  src_pos_z,
  output logic [15:0]  src_gain,
  output logic [15:0]  src_bulk,

  // Memory BIST
  input  logic         bist_active,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  typedef struct packed {
    logic         direct;
    logic [4:0]   object;
    logic [175:0] payload;
  } update_t;

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  // Slot s + 1 of partition p is read at 256s + SRC_READ + SRC_SPACING p, and
  // slot 0 of all four at PRELOAD_START (or early in the start delay).
  logic        read_d;
  logic [4:0]  read_obj_d;
  logic [1:0]  read_part_d;
  logic        read_q;
  logic [4:0]  read_obj_q;
  logic [1:0]  read_part_q;
  logic [4:0]  slot;
  logic [7:0]  offset;
  logic        motion_go;

  assign slot   = cycle[12:8];
  assign offset = cycle[7:0];

  always_comb begin
    read_d      = 1'b0;
    read_obj_d  = '0;
    read_part_d = '0;
    for (int p = 0; p < 4; p++) begin
      if (running && !cycle[13] && (slot != 5'd31) &&
          (offset == 8'(SRC_READ - 1 + SRC_SPACING * p))) begin
        read_d      = 1'b1;
        read_obj_d  = slot + 5'd1 + 5'(8 * p);
        read_part_d = 2'(p);
      end
      if ((running && (cycle == 14'(PRELOAD_START - 1 + p))) ||
          (starting && (start_count == 4'(START_DELAY - 2 - p)))) begin
        read_d      = 1'b1;
        read_obj_d  = 5'(8 * p);
        read_part_d = 2'(p);
      end
    end
  end

  assign motion_go = running && (cycle == 14'(MOTION_START));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q      <= 1'b0;
      read_obj_q  <= '0;
      read_part_q <= '0;
    end else begin
      read_q      <= read_d;
      read_obj_q  <= read_obj_d;
      read_part_q <= read_part_d;
    end
  end

  // ==========================================================================
  // Update staging
  // ==========================================================================

  // Two stages hold updates over cycles in which the macro is busy. The stream
  // only stops when both are full ahead of a scheduled read.
  update_t update_in;
  update_t stage1;
  update_t stage1_view;
  update_t stage2;
  logic    full1;
  logic    full2;
  logic    full1_d;
  logic    full2_d;
  logic    busy;
  logic    port_free;
  logic    write2;
  logic    write1;
  logic    move;
  logic    stage1_clk;
  logic    stage2_clk;

  logic         motion_ce;
  logic         motion_we;
  logic [5:0]   motion_addr;
  obj_entry_t   motion_wdata;

  // Stage 1 counts as full from the cycle after acceptance, while the update
  // is still in the decoder's input register, and is taken from there in that
  // cycle, so the input register costs the staging no cycle.
  assign update_in   = '{direct: stopped, object: packet[244:240], payload: packet[175:0]};
  assign stage1_view = state_push ? update_in : stage1;

  assign busy      = init_active || motion_ce || read_q;
  assign port_free = !busy;
  assign write2    = full2 && port_free;
  assign write1    = full1 && !full2 && port_free;
  assign move      = full1 && !write1 && (!full2 || write2);
  assign full2_d   = (full2 && !write2) || move;
  assign full1_d   = (full1 && !write1 && !move) || state_push_next;

  assign state_ok_next = !(read_d && full1_d && full2_d);

  wfs_clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (rst || state_push),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  wfs_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (rst || move),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (rst) begin
      stage1 <= '0;
    end else begin
      stage1 <= update_in;
    end
  end

  always_ff @(posedge stage2_clk) begin
    if (rst) begin
      stage2 <= '0;
    end else begin
      stage2 <= stage1_view;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full1 <= 1'b0;
      full2 <= 1'b0;
    end else begin
      full1 <= full1_d;
      full2 <= full2_d;
    end
  end

`ifndef SYNTHESIS
  // Checks start after the first reset, since the power-up state is random.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst !== 1'b0) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!state_push_next || !full1 || write1 || move)
        else $error("state update staging overflow");
    end
  end
`endif

  // ==========================================================================
  // Macro port
  // ==========================================================================

  update_t      update_out;
  obj_entry_t   direct_entry;
  logic         mem_ce;
  logic         mem_we;
  logic [5:0]   mem_addr;
  logic [255:0] mem_wdata;
  logic [255:0] mem_rdata;

  assign update_out = write2 ? stage2 : stage1_view;

  // Stopped renderer: the update is the current state, at rest and audible.
  always_comb begin
    direct_entry       = '0;
    direct_entry.bulk  = update_out.payload[175:160];
    direct_entry.gain  = update_out.payload[159:144];
    direct_entry.vel_z = update_out.payload[143:128];
    direct_entry.vel_y = update_out.payload[127:112];
    direct_entry.vel_x = update_out.payload[111:96];
    direct_entry.tgt_z = update_out.payload[90:64];
    direct_entry.tgt_y = update_out.payload[58:32];
    direct_entry.tgt_x = update_out.payload[26:0];
    direct_entry.pos_z = update_out.payload[90:64];
    direct_entry.pos_y = update_out.payload[58:32];
    direct_entry.pos_x = update_out.payload[26:0];
  end

  always_comb begin
    mem_ce    = 1'b0;
    mem_we    = 1'b0;
    mem_addr  = '0;
    mem_wdata = '0;
    if (init_active) begin
      mem_ce   = 1'b1;
      mem_we   = 1'b1;
      mem_addr = init_addr[5:0];
    end else if (motion_ce) begin
      mem_ce    = 1'b1;
      mem_we    = motion_we;
      mem_addr  = motion_addr;
      mem_wdata = motion_wdata;
    end else if (read_q) begin
      mem_ce   = 1'b1;
      mem_addr = {1'b0, read_obj_q};
    end else if (write1 || write2) begin
      mem_ce    = 1'b1;
      mem_we    = 1'b1;
      mem_addr  = {!update_out.direct, update_out.object};
      mem_wdata = update_out.direct ? direct_entry : {80'd0, update_out.payload};
    end
  end

  logic         bist_ce;
  logic         bist_we;
  logic [5:0]   bist_addr;
  logic [255:0] bist_wdata;
  logic         bist_select;

  // Own copy of the BIST select for the wrapper's multiplexers
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_select <= 1'b0;
    end else begin
      bist_select <= bist_active;
    end
  end

  wfs_ram_64x256 u_ram (
    .clk        (clk),
    .ce         (mem_ce),
    .we         (mem_we),
    .addr       (mem_addr),
    .wdata      (mem_wdata),
    .rdata      (mem_rdata),
    .bist_en    (bist_select),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  wfs_bist_march #(
    .ADDR_W     (6),
    .DATA_W     (256),
    .RD_LATENCY (1)
  ) u_bist (
    .clk       (clk),
    .rst_n     (!rst),
    .start     (bist_start),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_addr),
    .mem_wdata (bist_wdata),
    .mem_rdata (mem_rdata)
  );

  // ==========================================================================
  // Pending flags
  // ==========================================================================

  logic [31:0] pend;
  logic [31:0] pend_bulk;
  logic        flag_write;
  logic [4:0]  flag_obj;
  logic        flag_pend;
  logic        flag_pend_bulk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend      <= '0;
      pend_bulk <= '0;
    end else begin
      if (flag_write) begin
        pend[flag_obj]      <= flag_pend;
        pend_bulk[flag_obj] <= flag_pend_bulk;
      end
      if (write1 || write2) begin
        pend[update_out.object]      <= !update_out.direct;
        pend_bulk[update_out.object] <= !update_out.direct;
      end
    end
  end

  // ==========================================================================
  // Motion
  // ==========================================================================

  wfs_motion u_motion (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .go             (motion_go),
    .port_ce        (motion_ce),
    .port_we        (motion_we),
    .port_addr      (motion_addr),
    .port_wdata     (motion_wdata),
    .rdata          (mem_rdata),
    .pend           (pend),
    .pend_bulk      (pend_bulk),
    .flag_write     (flag_write),
    .flag_obj       (flag_obj),
    .flag_pend      (flag_pend),
    .flag_pend_bulk (flag_pend_bulk)
  );

  // ==========================================================================
  // Slot parameters
  // ==========================================================================

  // verilator lint_off UNUSEDSIGNAL
  obj_entry_t read_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic       capture;
  logic [4:0] capture_obj;
  logic [1:0] capture_part;
  logic       src_clk;

  assign read_entry = obj_entry_t'(mem_rdata);

  always_ff @(posedge clk) begin
    if (rst) begin
      capture      <= 1'b0;
      capture_obj  <= '0;
      capture_part <= '0;
      src_valid    <= '0;
    end else begin
      capture      <= read_q;
      capture_obj  <= read_obj_q;
      capture_part <= read_part_q;
      src_valid    <= capture ? (4'b0001 << capture_part) : 4'b0000;
    end
  end

  wfs_clock_gate u_src_gate (
    .clk     (clk),
    .en      (rst || capture),
    .test_en (scan_en),
    .gclk    (src_clk)
  );

  always_ff @(posedge src_clk) begin
    if (rst) begin
      src_obj   <= '0;
      src_pos_x <= '0;
      src_pos_y <= '0;
      src_pos_z <= '0;
      src_gain  <= '0;
      src_bulk  <= '0;
    end else begin
      src_obj   <= capture_obj;
      src_pos_x <= read_entry.pos_x[26:8];
      src_pos_y <= read_entry.pos_y[26:8];
      src_pos_z <= read_entry.pos_z[26:8];
      src_gain  <= (read_entry.hold == 10'd0) ? read_entry.gain : 16'd0;
      src_bulk  <= read_entry.bulk;
    end
  end

endmodule
