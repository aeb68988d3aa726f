// ============================================================================
// wfs_bist_march.sv : March C- engine for one single-port memory
// ============================================================================
module wfs_bist_march #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 64,
  parameter int RD_LATENCY = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              done,
  output logic              fail,

  // Memory BIST port
  output logic              mem_ce,
  output logic              mem_we,
  output logic [ADDR_W-1:0] mem_addr,
  output logic [DATA_W-1:0] mem_wdata,
  input  logic [DATA_W-1:0] mem_rdata
);

  localparam logic [ADDR_W-1:0] ADDR_LAST = {ADDR_W{1'b1}};

  // Element order: w0, up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), r0
  localparam logic [2:0] ELEM_LAST = 3'd5;

  logic                  active;
  logic                  running;
  logic [2:0]            element;
  logic                  phase;
  logic [ADDR_W-1:0]     addr;
  logic [RD_LATENCY-1:0] check_valid;
  logic [RD_LATENCY-1:0] check_value;

  // Operation decode
  logic single_op;
  logic descending;
  logic is_write;
  logic read_value;
  logic op_value;
  logic addr_end;
  logic next_descending;

  assign single_op       = (element == 3'd0) || (element == ELEM_LAST);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign is_write        = (element == 3'd0) || (!single_op && phase);
  assign read_value      = (element == 3'd2) || (element == 3'd4);
  assign op_value        = (is_write && element != 3'd0) ? !read_value : read_value;
  assign addr_end        = descending ? (addr == '0) : (addr == ADDR_LAST);

  // Memory port
  assign mem_ce    = running;
  assign mem_we    = running && is_write;
  assign mem_addr  = addr;
  assign mem_wdata = {DATA_W{op_value}};

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      running <= 1'b0;
      element <= 3'd0;
      phase   <= 1'b0;
      addr    <= '0;
      done    <= 1'b0;
    end else if (start) begin
      active  <= 1'b1;
      running <= 1'b1;
      element <= 3'd0;
      phase   <= 1'b0;
      addr    <= '0;
      done    <= 1'b0;
    end else if (running) begin
      if (!single_op && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (addr_end) begin
          addr <= next_descending ? ADDR_LAST : '0;
          if (element == ELEM_LAST) begin
            running <= 1'b0;
          end else begin
            element <= element + 3'd1;
          end
        end else if (descending) begin
          addr <= addr - 1'b1;
        end else begin
          addr <= addr + 1'b1;
        end
      end
    end else if (active && check_valid == '0) begin
      active <= 1'b0;
      done   <= 1'b1;
    end
  end

  // Read check pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check_valid <= '0;
      check_value <= '0;
    end else begin
      check_valid[0] <= running && !is_write;
      check_value[0] <= read_value;
      for (int i = 1; i < RD_LATENCY; i++) begin
        check_valid[i] <= check_valid[i-1];
        check_value[i] <= check_value[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail <= 1'b0;
    end else if (check_valid[RD_LATENCY-1] && mem_rdata != {DATA_W{check_value[RD_LATENCY-1]}}) begin
      fail <= 1'b1;
    end
  end

endmodule
