// ============================================================================
// wfs_reset_pipe.sv : reset pipeline to the top and the partitions
// ============================================================================
module wfs_reset_pipe (
  input  logic       clk,
  input  logic       rst_sync_n,
  output logic       top_rst,
  output logic [3:0] part_rst_n
);

  logic stage_n;

  always_ff @(posedge clk) begin
    stage_n    <= rst_sync_n;
    top_rst    <= !stage_n;
    part_rst_n <= {4{stage_n}};
  end

endmodule
