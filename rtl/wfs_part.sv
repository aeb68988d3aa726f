// ============================================================================
// wfs_part.sv : renderer partition, 256 drivers
// ============================================================================
module wfs_part
  import wfs_pkg::*;
(
  // Clock and reset
  input  logic                clk,
  input  logic                rst_n,

  // Frame strobes
  input  logic                frm_start,
  input  logic                frm_bank,

  // Object parameters of the next slot
  input  logic                src_valid,
  input  logic [4:0]          src_obj,
  input  logic [18:0]         src_pos_x,
  input  logic [18:0]         src_pos_y,
  input  logic [18:0]         src_pos_z,
  input  logic [15:0]         src_gain,
  input  logic [15:0]         src_bulk,

  // Table writes
  input  logic                cfg_valid,
  input  logic                cfg_table,
  input  logic [7:0]          cfg_addr,
  input  logic [63:0]         cfg_data,

  // Window request
  output logic                win_req_valid,
  output logic [4:0]          win_req_obj,
  output logic [9:0]          win_req_delay,
  output logic [7:0]          win_req_frac,

  // Window response
  input  logic                win_rsp_valid,
  input  logic [7:0]          win_rsp_frac,
  input  logic [WIN_BITS-1:0] win_rsp_data,

  // Drain
  input  logic                drn_en,
  input  logic [6:0]          drn_addr,
  output logic [47:0]         drn_data,
  output logic [13:0]         drn_clamped,

  // Memory BIST
  input  logic                bist_active,
  input  logic                bist_start,
  output logic                bist_done,
  output logic [3:0]          bist_fail,

  // Scan
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  // Cycle 0 of a frame carries frm_start. Pair n reads the driver table in
  // cycle n + 1, is on win_req in cycle n + 30, reads the coefficient table
  // in cycle n + 35 and writes its accumulator in cycle n + 42.
  localparam int PIPE_END   = PAIR_CYCLES + 48;
  localparam int FRAC_DEPTH = 5;
  localparam int GAIN_DEPTH = 10;

  // ==========================================================================
  // Reset and clock gates
  // ==========================================================================
  logic rst_q_n;
  logic bist_hold;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // bist_active is static during a run, so it is taken through a register
  // before its wide fan-out to the wrappers. A held partition starts no
  // frame and takes no table write.
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      bist_hold <= 1'b0;
    end else begin
      bist_hold <= bist_active;
    end
  end

  logic        frame_run;
  logic [13:0] frame_cycle;
  logic        pipe_on;
  logic        pipe_clk;
  logic        source_clk;
  logic        object_clk;
  logic        config_clk;
  logic        drain_clk;
  logic        slot_start;
  logic        drain_pending;

  assign pipe_on = frame_run && (frame_cycle < 14'(PIPE_END));

  wfs_clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (pipe_on || !rst_q_n),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  wfs_clock_gate u_source_gate (
    .clk     (clk),
    .en      (src_valid || !rst_q_n),
    .test_en (scan_en),
    .gclk    (source_clk)
  );

  wfs_clock_gate u_object_gate (
    .clk     (clk),
    .en      (slot_start || !rst_q_n),
    .test_en (scan_en),
    .gclk    (object_clk)
  );

  wfs_clock_gate u_config_gate (
    .clk     (clk),
    .en      (cfg_valid || !rst_q_n),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  wfs_clock_gate u_drain_gate (
    .clk     (clk),
    .en      (drain_pending || !rst_q_n),
    .test_en (scan_en),
    .gclk    (drain_clk)
  );

  // ==========================================================================
  // Frame counter and pair issue
  // ==========================================================================
  logic       frame_accept;
  logic       bank;
  logic       issue_valid;
  logic [7:0] issue_driver;

  assign frame_accept = frm_start && !bist_hold;

  // The counter stops once the clamped count is out. frame_cycle is n - 1
  // in cycle n of the frame.
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      frame_run   <= 1'b0;
      frame_cycle <= '0;
      bank        <= 1'b0;
    end else if (frame_accept) begin
      frame_run   <= 1'b1;
      frame_cycle <= '0;
      bank        <= frm_bank;
    end else if (frame_run) begin
      frame_cycle <= frame_cycle + 14'd1;
      if (frame_cycle == 14'(CLAMP_LATCH - 2)) begin
        frame_run <= 1'b0;
      end
    end
  end

  assign issue_valid  = frame_run && !frame_cycle[13];
  assign issue_driver = frame_cycle[7:0];
  assign slot_start   = issue_valid && (issue_driver == 8'd0);

  // ==========================================================================
  // Object of the next slot, object of the current slot
  // ==========================================================================
  logic [4:0]  source_obj;
  logic [18:0] source_x;
  logic [18:0] source_y;
  logic [18:0] source_z;
  logic [15:0] source_gain;
  logic [15:0] source_bulk;

  always_ff @(posedge source_clk) begin
    if (!rst_q_n) begin
      source_obj  <= '0;
      source_x    <= '0;
      source_y    <= '0;
      source_z    <= '0;
      source_gain <= '0;
      source_bulk <= '0;
    end else begin
      source_obj  <= src_obj;
      source_x    <= src_pos_x;
      source_y    <= src_pos_y;
      source_z    <= src_pos_z;
      source_gain <= src_gain;
      source_bulk <= src_bulk;
    end
  end

  logic [4:0]  object_index;
  logic [18:0] object_x;
  logic [18:0] object_y;
  logic [18:0] object_z;
  logic [15:0] object_gain;
  logic [15:0] object_bulk;

  always_ff @(posedge object_clk) begin
    if (!rst_q_n) begin
      object_index <= '0;
      object_x     <= '0;
      object_y     <= '0;
      object_z     <= '0;
      object_gain  <= '0;
      object_bulk  <= '0;
    end else begin
      object_index <= source_obj;
      object_x     <= source_x;
      object_y     <= source_y;
      object_z     <= source_z;
      object_gain  <= source_gain;
      object_bulk  <= source_bulk;
    end
  end

  // ==========================================================================
  // Table writes
  // ==========================================================================
  logic        config_write;
  logic        config_table;
  logic [7:0]  config_addr;
  logic [63:0] config_data;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      config_write <= 1'b0;
    end else begin
      config_write <= cfg_valid && !bist_hold;
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_q_n) begin
      config_table <= 1'b0;
      config_addr  <= '0;
      config_data  <= '0;
    end else begin
      config_table <= cfg_table;
      config_addr  <= cfg_addr;
      config_data  <= cfg_data;
    end
  end

  // ==========================================================================
  // Driver table and geometry
  // ==========================================================================
  logic [1:0]       bist_table_ce;
  logic [1:0]       bist_table_we;
  logic [1:0][7:0]  bist_table_addr;
  logic [1:0][63:0] bist_table_wdata;
  logic [1:0][63:0] table_rdata;
  logic             driver_write;
  logic             coef_write;

  assign driver_write = config_write && !config_table;
  assign coef_write   = config_write && config_table;

  wfs_ram_256x64 u_driver_table (
    .clk        (clk),
    .ce         (issue_valid || driver_write),
    .we         (driver_write),
    .addr       (driver_write ? config_addr : issue_driver),
    .wdata      (config_data),
    .rdata      (table_rdata[0]),
    .bist_en    (bist_hold),
    .bist_ce    (bist_table_ce[0]),
    .bist_we    (bist_table_we[0]),
    .bist_addr  (bist_table_addr[0]),
    .bist_wdata (bist_table_wdata[0])
  );

  logic geometry_valid;
  logic geometry_first;

  always_ff @(posedge pipe_clk) begin
    if (!rst_q_n) begin
      geometry_valid <= 1'b0;
      geometry_first <= 1'b0;
    end else begin
      geometry_valid <= issue_valid;
      geometry_first <= slot_start;
    end
  end

  logic [15:0] request_gain;
  logic        request_clamped;
  logic        request_live;

  wfs_geometry u_geometry (
    .clk         (pipe_clk),
    .rst_n       (rst_q_n),
    .in_valid    (geometry_valid),
    .in_first    (geometry_first),
    .in_driver   (table_rdata[0]),
    .obj_index   (object_index),
    .obj_x       (object_x),
    .obj_y       (object_y),
    .obj_z       (object_z),
    .obj_gain    (object_gain),
    .obj_bulk    (object_bulk),
    .out_valid   (win_req_valid),
    .out_obj     (win_req_obj),
    .out_delay   (win_req_delay),
    .out_frac    (win_req_frac),
    .out_gain    (request_gain),
    .out_clamped (request_clamped),
    .out_live    (request_live)
  );

  // ==========================================================================
  // Clamped-pair count
  // ==========================================================================
  logic [13:0] clamp_count;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      clamp_count <= '0;
    end else if (frame_accept) begin
      clamp_count <= '0;
    end else if (win_req_valid && request_clamped && request_live) begin
      clamp_count <= clamp_count + 14'd1;
    end
  end

  // Loaded at the end of cycle CLAMP_LATCH - 1, so the count shows from
  // cycle CLAMP_LATCH
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      drn_clamped <= '0;
    end else if (frame_run && (frame_cycle == 14'(CLAMP_LATCH - 2))) begin
      drn_clamped <= clamp_count;
    end
  end

  // ==========================================================================
  // Side data across the window round trip
  // ==========================================================================
  logic       coef_valid;
  logic [7:0] coef_frac;
  logic       sum_valid;
  logic [15:0] sum_gain;

  wfs_pipe_delay #(.WIDTH(9), .DEPTH(FRAC_DEPTH)) u_frac (
    .clk   (pipe_clk),
    .rst_n (rst_q_n),
    .in    ({win_req_valid, win_req_frac}),
    .out   ({coef_valid, coef_frac})
  );

  wfs_pipe_delay #(.WIDTH(1), .DEPTH(GAIN_DEPTH - FRAC_DEPTH)) u_valid (
    .clk   (pipe_clk),
    .rst_n (rst_q_n),
    .in    (coef_valid),
    .out   (sum_valid)
  );

  wfs_pipe_delay #(.WIDTH(16), .DEPTH(GAIN_DEPTH)) u_gain_delay (
    .clk   (pipe_clk),
    .rst_n (rst_q_n),
    .in    (request_gain),
    .out   (sum_gain)
  );

  // ==========================================================================
  // Coefficient table and window
  // ==========================================================================
  wfs_ram_256x64 u_coef_table (
    .clk        (clk),
    .ce         (coef_valid || coef_write),
    .we         (coef_write),
    .addr       (coef_write ? config_addr : coef_frac),
    .wdata      (config_data),
    .rdata      (table_rdata[1]),
    .bist_en    (bist_hold),
    .bist_ce    (bist_table_ce[1]),
    .bist_we    (bist_table_we[1]),
    .bist_addr  (bist_table_addr[1]),
    .bist_wdata (bist_table_wdata[1])
  );

  logic [WIN_BITS-1:0] window;
  logic [63:0]         coef;

  always_ff @(posedge pipe_clk) begin
    if (!rst_q_n) begin
      window <= '0;
      coef   <= '0;
    end else begin
      window <= win_rsp_data;
      coef   <= table_rdata[1];
    end
  end

  // ==========================================================================
  // Interpolation, gain, accumulation
  // ==========================================================================
  logic [23:0] sample;
  logic [24:0] scaled;

  wfs_interp u_interp (
    .clk    (pipe_clk),
    .rst_n  (rst_q_n),
    .window (window),
    .coef   (coef),
    .sample (sample)
  );

  wfs_gain u_gain (
    .clk    (pipe_clk),
    .rst_n  (rst_q_n),
    .sample (sample),
    .gain   (sum_gain),
    .scaled (scaled)
  );

  logic [1:0]       bank_ren;
  logic [1:0][6:0]  bank_raddr;
  logic [1:0][63:0] bank_rdata;
  logic [1:0]       bank_wen;
  logic [6:0]       bank_waddr;
  logic [63:0]      bank_wdata;
  logic [63:0]      bank_wmask;
  logic             drain_bank;

  // In cycle 0 the bank register still names the old frame, so the drain
  // takes its bank from frm_bank there.
  assign drain_bank = frm_start ? !frm_bank : !bank;

  wfs_accum u_accum (
    .clk           (clk),
    .pipe_clk      (pipe_clk),
    .drain_clk     (drain_clk),
    .rst_n         (rst_q_n),
    .bank          (bank),
    .read_valid    (sum_valid),
    .scaled        (scaled),
    .drain_en      (drn_en),
    .drain_addr    (drn_addr),
    .drain_bank    (drain_bank),
    .drain_pending (drain_pending),
    .drain_data    (drn_data),
    .ren           (bank_ren),
    .raddr         (bank_raddr),
    .rdata         (bank_rdata),
    .wen           (bank_wen),
    .waddr         (bank_waddr),
    .wdata         (bank_wdata),
    .wmask         (bank_wmask)
  );

  logic [1:0]       bist_bank_ce;
  logic [1:0]       bist_bank_we;
  logic [1:0][6:0]  bist_bank_addr;
  logic [1:0][63:0] bist_bank_wdata;

  for (genvar b = 0; b < 2; b++) begin : accumulator
    wfs_rf_128x64 u_bank (
      .clk        (clk),
      .ren        (bank_ren[b]),
      .raddr      (bank_raddr[b]),
      .rdata      (bank_rdata[b]),
      .wen        (bank_wen[b]),
      .waddr      (bank_waddr),
      .wdata      (bank_wdata),
      .wmask      (bank_wmask),
      .bist_en    (bist_hold),
      .bist_ce    (bist_bank_ce[b]),
      .bist_we    (bist_bank_we[b]),
      .bist_addr  (bist_bank_addr[b]),
      .bist_wdata (bist_bank_wdata[b])
    );
  end

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  wfs_part_bist u_bist (
    .clk         (clk),
    .rst_n       (rst_q_n),
    .scan_en     (scan_en),
    .active      (bist_hold),
    .start       (bist_start),
    .done        (bist_done),
    .fail        (bist_fail),
    .table_ce    (bist_table_ce),
    .table_we    (bist_table_we),
    .table_addr  (bist_table_addr),
    .table_wdata (bist_table_wdata),
    .table_rdata (table_rdata),
    .bank_ce     (bist_bank_ce),
    .bank_we     (bist_bank_we),
    .bank_addr   (bist_bank_addr),
    .bank_wdata  (bist_bank_wdata),
    .bank_rdata  (bank_rdata)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Checks
  // ==========================================================================
`ifndef SYNTHESIS
  // Checks start after the first reset that has held for the window's
  // length, since the power-up state is random: a reset register that powers
  // up low for a cycle or two would otherwise arm them while the window path
  // still holds its power-up values.
  bit          reset_seen = 1'b0;
  int unsigned reset_run = 0;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      reset_run <= reset_run + 1;
      if (reset_run >= 6) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_run <= 0;
    end
  end

  // The request register loads at edge 0 and the top samples it at edge 1.
  // The response is sampled by the input register at edge 7.
  property round_trip;
    @(posedge clk) disable iff (!rst_q_n || !reset_seen)
      win_rsp_valid == $past(win_req_valid, 6);
  endproperty

  property frac_echo;
    @(posedge clk) disable iff (!rst_q_n || !reset_seen)
      win_rsp_valid |-> win_rsp_frac == $past(win_req_frac, 6);
  endproperty

  property table_write_idle;
    @(posedge clk) disable iff (!rst_q_n || !reset_seen)
      config_write |-> !issue_valid && !coef_valid;
  endproperty

  assert property (round_trip) else $error("win_rsp_valid is not 7 cycles after its request");
  assert property (frac_echo) else $error("win_rsp_frac differs from its request");
  assert property (table_write_idle) else $error("table write while a pair reads the tables");
`endif

endmodule
