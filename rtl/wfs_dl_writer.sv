// ============================================================================
// wfs_dl_writer.sv : delay-line writer with beat buffer
// ============================================================================
module wfs_dl_writer
  import wfs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Audio beats from the decoder
  input  logic         audio_push_next,
  input  logic         audio_push,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] packet,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [9:0]   frame,
  output logic         audio_ok_next,
  output logic         late_valid,
  output logic [3:0]   late_count,

  // Initialisation
  output logic         init_active,
  output logic [7:0]   init_addr,
  output logic         init_done_next,

  // Delay macro access
  input  logic [7:0]   group_busy,
  output logic         wr_go,
  output logic         wr_write,
  output logic [2:0]   wr_group,
  output logic [7:0]   wr_addr_even,
  output logic [7:0]   wr_addr_odd,
  output logic [191:0] wr_data_even,
  output logic [191:0] wr_data_odd,
  input  logic [191:0] rd_data [16]
);

  typedef struct packed {
    logic [2:0]   group;
    logic [7:0]   addr_even;
    logic [7:0]   addr_odd;
    logic [7:0]   mask_even;
    logic [7:0]   mask_odd;
    logic [191:0] lanes;
  } beat_t;

  // ==========================================================================
  // Initialisation
  // ==========================================================================

  logic       init_clk;
  logic [8:0] init_count;

  assign init_active    = (init_count < 9'(INIT_CYCLES));
  assign init_addr      = init_count[7:0];
  assign init_done_next = !rst && (init_count >= 9'(INIT_CYCLES - 1));

  wfs_clock_gate u_init_gate (
    .clk     (clk),
    .en      (rst || init_active),
    .test_en (scan_en),
    .gclk    (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (rst) begin
      init_count <= '0;
    end else begin
      init_count <= init_count + 9'd1;
    end
  end

  // ==========================================================================
  // Beat preparation
  // ==========================================================================

  logic [4:0]  object;
  logic [9:0]  first;
  logic [9:0]  offset;
  logic [7:0]  written;
  logic [2:0]  shift;
  logic [6:0]  row_first;
  logic [7:0]  lane_written;
  logic [7:0]  lane_low;
  logic [7:0]  mask_first;
  logic [7:0]  mask_next;
  logic [5:0]  pair_even;
  logic [5:0]  pair_odd;
  logic [3:0]  dropped;
  beat_t       beat_in;
  beat_t       beat_clean;

  assign object = packet[244:240];
  assign first  = packet[233:224];
  assign shift  = first[2:0];

  // Sample k is written iff 1 <= (first + k - frame) mod 1024 <= 8, which is
  // 8 <= offset + k <= 15 with offset = (first - frame + 7) mod 1024.
  assign offset = first - frame + 10'd7;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      written[k] = (offset < 10'd16) && (offset[3:0] >= 4'(8 - k)) && (offset[3:0] <= 4'(15 - k));
    end
  end

  // The late count is formed from the registered mask, off the input path
  logic       counting;
  logic [7:0] written_q;

  always_comb begin
    dropped = 4'd0;
    for (int k = 0; k < 8; k++) begin
      dropped = dropped + 4'(!written_q[k]);
    end
  end

  // Rotate the samples onto their lanes
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] k;
      k                           = 3'(lane) - shift;
      beat_in.lanes[24*lane +: 24] = packet[24*k +: 24];
      lane_written[lane]          = written[k];
      lane_low[lane]              = (3'(lane) >= shift);
    end
  end

  assign row_first  = first[9:3];
  assign mask_first = lane_written & lane_low;
  assign mask_next  = lane_written & ~lane_low;
  assign pair_even  = row_first[0] ? row_first[6:1] + 6'd1 : row_first[6:1];
  assign pair_odd   = row_first[6:1];

  assign beat_in.group     = object[4:2];
  assign beat_in.addr_even = {object[1:0], pair_even};
  assign beat_in.addr_odd  = {object[1:0], pair_odd};
  assign beat_in.mask_even = row_first[0] ? mask_next : mask_first;
  assign beat_in.mask_odd  = row_first[0] ? mask_first : mask_next;

  // The buffer registers have no reset of their own. Every gate is open in
  // reset and they load this cleared beat.
  assign beat_clean = rst ? '0 : beat_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      counting   <= 1'b0;
      written_q  <= '0;
      late_valid <= 1'b0;
      late_count <= '0;
    end else begin
      counting   <= audio_push;
      written_q  <= written;
      late_valid <= counting;
      late_count <= dropped;
    end
  end

  // ==========================================================================
  // Beat buffer
  // ==========================================================================

  beat_t       stored [AUDIO_DEPTH];
  beat_t       head;
  logic        bypass;
  logic [2:0]  read_group;
  logic [2:0]  wr_ptr;
  logic [2:0]  rd_ptr;
  logic [3:0]  count;
  logic [3:0]  count_d;
  logic        pop;

  for (genvar e = 0; e < AUDIO_DEPTH; e++) begin : g_entry
    logic  entry_clk;
    beat_t entry;

    wfs_clock_gate u_gate (
      .clk     (clk),
      .en      (rst || (audio_push && (wr_ptr == 3'(e)))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat_clean;
    end

    assign stored[e] = entry;
  end

  assign head          = stored[rd_ptr];
  assign count_d       = count + 4'(audio_push) - 4'(pop);

  // The beat in the decoder's input register counts as buffered.
  assign audio_ok_next = ((count_d + 4'(audio_push_next)) < 4'(AUDIO_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      count <= count_d;
      if (audio_push) begin
        wr_ptr <= wr_ptr + 3'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Read, merge, write
  // ==========================================================================

  localparam logic [1:0] PH_READ  = 2'd0;
  localparam logic [1:0] PH_MERGE = 2'd1;
  localparam logic [1:0] PH_WRITE = 2'd2;

  logic [1:0]   phase;
  logic         want;
  logic         merge_clk;
  logic [191:0] old_even;
  logic [191:0] old_odd;

  // A beat that finds the buffer empty is read in the cycle in which it is
  // stored, with the addresses taken from the input register, so the input
  // register costs the writer no cycle. Merge and write use the stored copy.
  assign bypass     = (count == 4'd0);
  assign read_group = bypass ? beat_in.group : head.group;

  // Window reads own the group whenever the request register addresses it.
  assign want     = (phase == PH_WRITE) ||
                    ((phase == PH_READ) && ((count != 4'd0) || audio_push) && !init_active);
  assign wr_go    = want && !group_busy[read_group];
  assign wr_write = (phase == PH_WRITE);
  assign pop      = wr_go && wr_write;

  assign wr_group     = read_group;
  assign wr_addr_even = bypass ? beat_in.addr_even : head.addr_even;
  assign wr_addr_odd  = bypass ? beat_in.addr_odd  : head.addr_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PH_READ;
    end else begin
      unique case (phase)
        PH_READ: begin
          if (wr_go) begin
            phase <= PH_MERGE;
          end
        end
        PH_MERGE: begin
          phase <= PH_WRITE;
        end
        PH_WRITE: begin
          if (wr_go) begin
            phase <= PH_READ;
          end
        end
        default: begin
          phase <= PH_READ;
        end
      endcase
    end
  end

  // The head beat's group selects the read data of one macro pair. The
  // select is built by field column, where the macros stand: a column's two
  // groups (c in row N, c + 4 in row S) first, then the two columns of each
  // half of the field, so that only the halves' results meet here. Half h
  // holds columns 2h and 2h + 1; its inputs are in the order of
  // wfs_merge_half's select.
  logic [7:0]   at_group;
  logic [3:0]   half_sel  [2];
  logic [191:0] half_rd_even [2][4];
  logic [191:0] half_rd_odd  [2][4];
  logic [191:0] half_even [2];
  logic [191:0] half_odd  [2];

  assign at_group = 8'd1 << head.group;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar i = 0; i < 4; i++) begin : g_input
      localparam int GROUP = 2 * h + (i % 2) + 4 * (i / 2);
      assign half_sel[h][i]     = at_group[GROUP];
      assign half_rd_even[h][i] = rd_data[2 * GROUP];
      assign half_rd_odd[h][i]  = rd_data[2 * GROUP + 1];
    end

    wfs_merge_half u_merge (
      .sel       (half_sel[h]),
      .rd_even   (half_rd_even[h]),
      .rd_odd    (half_rd_odd[h]),
      .half_even (half_even[h]),
      .half_odd  (half_odd[h])
    );
  end

  assign old_even = half_even[0] | half_even[1];
  assign old_odd  = half_odd[0]  | half_odd[1];

  wfs_clock_gate u_merge_gate (
    .clk     (clk),
    .en      (rst || (phase == PH_MERGE)),
    .test_en (scan_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      wr_data_even <= '0;
      wr_data_odd  <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        wr_data_even[24*lane +: 24] <= head.mask_even[lane] ? head.lanes[24*lane +: 24] : old_even[24*lane +: 24];
        wr_data_odd[24*lane +: 24]  <= head.mask_odd[lane]  ? head.lanes[24*lane +: 24] : old_odd[24*lane +: 24];
      end
    end
  end

endmodule
