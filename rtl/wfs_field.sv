// ============================================================================
// wfs_field.sv : delay-line memory field and window path
// ============================================================================
module wfs_field
  import wfs_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [9:0]          frame,

  // Window requests, edge 0
  input  logic [3:0]          req_valid,
  input  logic [4:0]          req_obj   [4],
  input  logic [9:0]          req_delay [4],
  input  logic [7:0]          req_frac  [4],

  // Window responses, captured by the partitions at edge 7
  output logic [3:0]          rsp_valid,
  output logic [7:0]          rsp_frac  [4],
  output logic [WIN_BITS-1:0] rsp_data  [4],

  // Writer and initialisation
  output logic [7:0]          group_busy,
  input  logic                wr_go,
  input  logic                wr_write,
  input  logic [2:0]          wr_group,
  input  logic [7:0]          wr_addr_even,
  input  logic [7:0]          wr_addr_odd,
  input  logic [191:0]        wr_data_even,
  input  logic [191:0]        wr_data_odd,
  output logic [191:0]        rd_data   [16],
  input  logic                init_active,
  input  logic [7:0]          init_addr,

  // Memory BIST
  input  logic                bist_active,
  input  logic                bist_start,
  output logic [15:0]         bist_done,
  output logic [15:0]         bist_fail
);

  // ==========================================================================
  // Edge 1: request and rotation register
  // ==========================================================================

  logic [3:0] valid1;
  logic [2:0] group1     [4];
  logic [7:0] addr_even1 [4];
  logic [7:0] addr_odd1  [4];
  logic [3:0] sel1       [4];
  logic [7:0] frac1      [4];

  // The window covers rows Q/8 and Q/8 - 1, one in each macro of the group.
  // The even macro then holds row pair Q/16 and the odd one pair (Q - 8)/16.
  for (genvar p = 0; p < 4; p++) begin : g_edge1
    logic [9:0] newest;
    logic [5:0] odd_pair;

    assign newest   = frame - req_delay[p];
    assign odd_pair = 6'((frame - req_delay[p] - 10'd8) >> 4);

    always_ff @(posedge clk) begin
      if (rst) begin
        valid1[p]     <= 1'b0;
        group1[p]     <= '0;
        addr_even1[p] <= '0;
        addr_odd1[p]  <= '0;
        sel1[p]       <= '0;
        frac1[p]      <= '0;
      end else begin
        valid1[p]     <= req_valid[p];
        group1[p]     <= req_obj[p][4:2];
        addr_even1[p] <= {req_obj[p][1:0], newest[9:4]};
        addr_odd1[p]  <= {req_obj[p][1:0], odd_pair};
        sel1[p]       <= newest[3:0];
        frac1[p]      <= req_frac[p];
      end
    end
  end

  // ==========================================================================
  // Bank select, edge 1 to the macro pins
  // ==========================================================================

  logic [3:0] hit        [8];
  logic [7:0] read_even  [8];
  logic [7:0] read_odd   [8];
  logic [3:0] read_sel   [8];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      read_even[g] = '0;
      read_odd[g]  = '0;
      read_sel[g]  = '0;
      for (int p = 0; p < 4; p++) begin
        hit[g][p] = valid1[p] && (group1[p] == 3'(g));
        if (hit[g][p]) begin
          read_even[g] = read_even[g] | addr_even1[p];
          read_odd[g]  = read_odd[g]  | addr_odd1[p];
          read_sel[g]  = read_sel[g]  | sel1[p];
        end
      end
      group_busy[g] = |hit[g];
    end
  end

  // ==========================================================================
  // BIST select
  // ==========================================================================

  // bist_active is static through a run, so it is copied down a register
  // tree, one copy for the field, then one for each group and each write
  // data bus. The wrappers switch two cycles after the controller, well
  // inside its lead on bist_start.
  logic       bist_field;
  logic [1:0] bist_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_field <= 1'b0;
      bist_data  <= '0;
    end else begin
      bist_field <= bist_active;
      bist_data  <= {2{bist_field}};
    end
  end

  // ==========================================================================
  // Write data
  // ==========================================================================

  // The sixteen BIST engines start together and run the same sequence, so
  // the engine of group 0 gives the background for every macro of a parity.
  // Each engine writes one background value into every bit of its macro.
  logic         bist_bg_even [8];
  logic         bist_bg_odd  [8];
  logic [255:0] wdata_even;
  logic [255:0] wdata_odd;

  assign wdata_even = bist_data[0] ? {256{bist_bg_even[0]}} : {64'd0, wr_data_even};
  assign wdata_odd  = bist_data[1] ? {256{bist_bg_odd[0]}}  : {64'd0, wr_data_odd};

  // ==========================================================================
  // Groups: macros, row alignment, edge 3
  // ==========================================================================

  logic [WIN_BITS-1:0] window [8];

  for (genvar g = 0; g < 8; g++) begin : g_group
    wfs_field_group u_group (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .read           (group_busy[g]),
      .read_addr_even (read_even[g]),
      .read_addr_odd  (read_odd[g]),
      .read_sel       (read_sel[g]),
      .wr_here        (wr_go && (wr_group == 3'(g))),
      .wr_write       (wr_write),
      .wr_addr_even   (wr_addr_even),
      .wr_addr_odd    (wr_addr_odd),
      .wdata_even     (wdata_even),
      .wdata_odd      (wdata_odd),
      .init_active    (init_active),
      .init_addr      (init_addr),
      .window         (window[g]),
      .rd_even        (rd_data[2*g]),
      .rd_odd         (rd_data[2*g+1]),
      .bist_active    (bist_field),
      .bist_start     (bist_start),
      .bist_done      (bist_done[2*g +: 2]),
      .bist_fail      (bist_fail[2*g +: 2]),
      .bist_bg_even   (bist_bg_even[g]),
      .bist_bg_odd    (bist_bg_odd[g])
    );
  end

  // ==========================================================================
  // Edges 2 to 6: request tags, crossbar, movable stages
  // ==========================================================================

  logic [3:0]          valid2;
  logic [2:0]          group2 [4];
  logic [7:0]          frac2  [4];
  logic [3:0]          valid3;
  logic [2:0]          group3 [4];
  logic [7:0]          frac3  [4];
  logic [3:0]          valid4;
  logic [7:0]          frac4  [4];
  logic [WIN_BITS-1:0] data4  [4];
  logic [3:0]          valid5;
  logic [7:0]          frac5  [4];
  logic [WIN_BITS-1:0] data5  [4];

  // Data and fraction from edge 4 on have no reset of their own. They flush
  // from the cleared edge-3 registers within the minimum reset length.
  for (genvar p = 0; p < 4; p++) begin : g_return
    always_ff @(posedge clk) begin
      if (rst) begin
        valid2[p]    <= 1'b0;
        group2[p]    <= '0;
        frac2[p]     <= '0;
        valid3[p]    <= 1'b0;
        group3[p]    <= '0;
        frac3[p]     <= '0;
        valid4[p]    <= 1'b0;
        valid5[p]    <= 1'b0;
        rsp_valid[p] <= 1'b0;
      end else begin
        valid2[p]    <= valid1[p];
        group2[p]    <= group1[p];
        frac2[p]     <= frac1[p];
        valid3[p]    <= valid2[p];
        group3[p]    <= group2[p];
        frac3[p]     <= frac2[p];
        valid4[p]    <= valid3[p];
        valid5[p]    <= valid4[p];
        rsp_valid[p] <= valid5[p];
      end
    end

    always_ff @(posedge clk) begin
      frac4[p]    <= frac3[p];
      data4[p]    <= window[group3[p]];
      frac5[p]    <= frac4[p];
      data5[p]    <= data4[p];
      rsp_frac[p] <= frac5[p];
      rsp_data[p] <= data5[p];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // Checks start after the first reset, since the power-up state is random.
  bit reset_seen = 1'b0;

  logic [3:0] trace_valid [6];
  logic [7:0] trace_frac  [6][4];

  always_ff @(posedge clk) begin
    if (rst !== 1'b0) begin
      reset_seen <= 1'b1;
      for (int e = 0; e < 6; e++) begin
        trace_valid[e] <= '0;
      end
    end else if (reset_seen) begin
      trace_valid[0] <= req_valid;
      for (int p = 0; p < 4; p++) begin
        trace_frac[0][p] <= req_frac[p];
      end
      for (int e = 1; e < 6; e++) begin
        trace_valid[e] <= trace_valid[e-1];
        trace_frac[e]  <= trace_frac[e-1];
      end

      for (int g = 1; g < 8; g++) begin
        assert (!bist_active || (bist_bg_even[g] == bist_bg_even[0] && bist_bg_odd[g] == bist_bg_even[0]))
          else $error("BIST engine of group %0d is out of step", g);
      end

      for (int g = 0; g < 8; g++) begin
        assert ($countones(hit[g]) <= 1)
          else $error("two window requests address group %0d in one cycle", g);
      end

      for (int p = 0; p < 4; p++) begin
        assert (rsp_valid[p] == trace_valid[5][p])
          else $error("window response of partition %0d is not 7 cycles after its request", p);
        assert (!rsp_valid[p] || (rsp_frac[p] == trace_frac[5][p]))
          else $error("window response of partition %0d returns the wrong fraction", p);
      end
    end
  end
`endif

endmodule
