// ============================================================================
// wfs_accum.sv : accumulator banks, read-add-write and drain
// ============================================================================
module wfs_accum (
  input  logic        clk,
  input  logic        pipe_clk,
  input  logic        drain_clk,
  input  logic        rst_n,

  // Bank of the current frame
  input  logic        bank,

  // Pair read, two cycles ahead of its sum
  input  logic        read_valid,
  input  logic [24:0] scaled,

  // Drain
  input  logic        drain_en,
  input  logic [6:0]  drain_addr,
  input  logic        drain_bank,
  output logic        drain_pending,
  output logic [47:0] drain_data,

  // Bank ports
  output logic [1:0]       ren,
  output logic [1:0][6:0]  raddr,
  input  logic [1:0][63:0] rdata,
  output logic [1:0]       wen,
  output logic [6:0]       waddr,
  output logic [63:0]      wdata,
  output logic [63:0]      wmask
);

  // ==========================================================================
  // Pair index
  // ==========================================================================
  // Pairs arrive in one unbroken run a frame, so a count of valid cycles
  // gives the driver and the slot.
  logic [12:0] pair;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      pair <= '0;
    end else if (read_valid) begin
      pair <= pair + 13'd1;
    end else begin
      pair <= '0;
    end
  end

  // ==========================================================================
  // Read, then hold the driver's half
  // ==========================================================================
  logic       held_valid;
  logic [7:0] held_driver;
  logic       held_first;
  logic       held_bank;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      held_driver <= '0;
      held_first  <= 1'b0;
      held_bank   <= 1'b0;
    end else begin
      held_valid  <= read_valid;
      held_driver <= pair[7:0];
      held_first  <= (pair[12:8] == 5'd0);
      held_bank   <= bank;
    end
  end

  logic [63:0] bank_word;
  logic [31:0] partial;
  logic        sum_valid;
  logic [7:0]  sum_driver;
  logic        sum_first;
  logic        sum_bank;

  assign bank_word = rdata[held_bank];

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      partial    <= '0;
      sum_valid  <= 1'b0;
      sum_driver <= '0;
      sum_first  <= 1'b0;
      sum_bank   <= 1'b0;
    end else begin
      partial    <= held_driver[0] ? bank_word[63:32] : bank_word[31:0];
      sum_valid  <= held_valid;
      sum_driver <= held_driver;
      sum_first  <= held_first;
      sum_bank   <= held_bank;
    end
  end

  // ==========================================================================
  // Add and write back
  // ==========================================================================
  logic [31:0] sum;

  // Slot 0 skips the read and writes its own value, so banks need no
  // clearing between frames.
  assign sum   = (sum_first ? 32'd0 : partial) + {{7{scaled[24]}}, scaled};
  assign waddr = sum_driver[7:1];
  assign wdata = {sum, sum};
  assign wmask = sum_driver[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // ==========================================================================
  // Drain
  // ==========================================================================
  logic drain_from;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
      drain_from    <= 1'b0;
    end else begin
      drain_pending <= drain_en;
      drain_from    <= drain_bank;
    end
  end

  function automatic logic [23:0] saturate(logic [31:0] value);
    if (value[31:23] == 9'h000 || value[31:23] == 9'h1ff) begin
      return value[23:0];
    end
    return {value[31], {23{~value[31]}}};
  endfunction

  logic [63:0] drain_word;

  assign drain_word = rdata[drain_from];

  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      drain_data <= '0;
    end else begin
      drain_data <= {saturate(drain_word[63:32]), saturate(drain_word[31:0])};
    end
  end

  // ==========================================================================
  // Bank ports
  // ==========================================================================
  // The drain always reads the bank that is not accumulating, so the two
  // users of one read port never meet.
  for (genvar b = 0; b < 2; b++) begin : port
    logic pipe_here;
    logic drain_here;

    assign pipe_here  = read_valid && (pair[12:8] != 5'd0) && (bank == b);
    assign drain_here = drain_en && (drain_bank == b);
    assign ren[b]     = pipe_here || drain_here;
    assign raddr[b]   = drain_here ? drain_addr : pair[7:1];
    assign wen[b]     = sum_valid && (sum_bank == b);
  end

endmodule
