// ============================================================================
// wfs_sram_models_tb.sv : random check of the SRAM models
// ============================================================================
module tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Models
  // ==========================================================================
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [255:0] wd;
  logic [255:0] rd_wide;
  logic [255:0] rd_state;
  logic [63:0]  rd_table;

  fakeram7_256x256 u_delay (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd_wide)
  );

  fakeram7_64x256 u_state (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr[5:0]),
    .wd_in   (wd),
    .rd_out  (rd_state)
  );

  fakeram_256x64 u_table (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd[63:0]),
    .rd_out  (rd_table)
  );

  logic        ren;
  logic [6:0]  raddr;
  logic [63:0] rdata;
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic [63:0] wmask;

  fakeregfile_128x64 u_acc (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  // ==========================================================================
  // Reference
  // ==========================================================================
  // Addresses stay in a small window, so that reads often meet the word
  // written in the same cycle. Only bits written so far are compared.
  logic [255:0] ram_ref     [8];
  logic [255:0] ram_known   [8];
  logic [255:0] ram_expect;
  logic [255:0] ram_expect_known;
  logic [63:0]  rf_ref      [8];
  logic [63:0]  rf_known    [8];
  logic [63:0]  rf_expect;
  logic [63:0]  rf_expect_known;

  function automatic logic [255:0] random_word();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic compare(input logic [255:0] got, input logic [255:0] expected, input logic [255:0] known,
                         input string what, input int cycle);
    if (((got ^ expected) & known) != '0) begin
      errors++;
      $error("cycle %0d: %s read %h, expected %h", cycle, what, got & known, expected & known);
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  initial begin
    for (int i = 0; i < 8; i++) begin
      ram_known[i] = '0;
      rf_known[i]  = '0;
    end
    ram_expect_known = '0;
    rf_expect_known  = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      ce    = ($urandom % 4) != 0;
      we    = 1'($urandom % 2);
      addr  = 8'($urandom % 8);
      wd    = random_word();
      ren   = ($urandom % 4) != 0;
      raddr = 7'($urandom % 8);
      wen   = 1'($urandom % 2);
      waddr = 7'($urandom % 8);
      wdata = 64'(random_word());
      wmask = 64'(random_word());

      @(posedge clk);
      if (ce) begin
        ram_expect       = ram_ref[addr[2:0]];
        ram_expect_known = ram_known[addr[2:0]];
        if (we) begin
          ram_ref[addr[2:0]]   = wd;
          ram_known[addr[2:0]] = '1;
        end
      end
      if (ren) begin
        rf_expect       = rf_ref[raddr[2:0]];
        rf_expect_known = rf_known[raddr[2:0]];
      end
      if (wen) begin
        rf_ref[waddr[2:0]]   = (rf_ref[waddr[2:0]] & ~wmask) | (wdata & wmask);
        rf_known[waddr[2:0]] = rf_known[waddr[2:0]] | wmask;
      end

      #0.1;
      compare(rd_wide, ram_expect, ram_expect_known, "fakeram7_256x256", cycle);
      compare(rd_state, ram_expect, ram_expect_known, "fakeram7_64x256", cycle);
      compare(256'(rd_table), ram_expect, 256'(ram_expect_known[63:0]), "fakeram_256x64", cycle);
      compare(256'(rdata), 256'(rf_expect), 256'(rf_expect_known), "fakeregfile_128x64", cycle);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
