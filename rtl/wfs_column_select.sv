// ============================================================================
// wfs_column_select.sv : writer's read select of one field column
// ============================================================================
// A field column holds two delay macro pairs, one in each row (group g in
// row N and group g + 4 in row S). The writer's merge select takes each
// column's read data here, where the column stands, so that only one bus a
// column leaves it. At most one select is high.
module wfs_column_select (
  input  logic         sel_north,
  input  logic         sel_south,
  input  logic [191:0] north_even,
  input  logic [191:0] north_odd,
  input  logic [191:0] south_even,
  input  logic [191:0] south_odd,
  output logic [191:0] col_even,
  output logic [191:0] col_odd
);

  assign col_even = ({192{sel_north}} & north_even) | ({192{sel_south}} & south_even);
  assign col_odd  = ({192{sel_north}} & north_odd)  | ({192{sel_south}} & south_odd);

endmodule
