// ============================================================================
// wfs_merge_half.sv : writer's read select of one half of the field
// ============================================================================
// Two neighbouring columns of the field (columns 0 and 1 in the west half,
// 2 and 3 in the east half). Each column is selected where it stands, and
// the half's result is the only bus that travels on towards the writer.
// Group g of row N is group c, and group c + 4 stands under it in row S.
module wfs_merge_half (
  // One-hot group select of the half: {south b, south a, north b, north a}
  input  logic [3:0]   sel,
  // Read data of the half's groups, in the order of sel
  input  logic [191:0] rd_even [4],
  input  logic [191:0] rd_odd  [4],
  output logic [191:0] half_even,
  output logic [191:0] half_odd
);

  logic [191:0] col_even [2];
  logic [191:0] col_odd  [2];

  for (genvar c = 0; c < 2; c++) begin : g_column
    wfs_column_select u_column (
      .sel_north  (sel[c]),
      .sel_south  (sel[c + 2]),
      .north_even (rd_even[c]),
      .north_odd  (rd_odd[c]),
      .south_even (rd_even[c + 2]),
      .south_odd  (rd_odd[c + 2]),
      .col_even   (col_even[c]),
      .col_odd    (col_odd[c])
    );
  end

  assign half_even = col_even[0] | col_even[1];
  assign half_odd  = col_odd[0]  | col_odd[1];

endmodule
