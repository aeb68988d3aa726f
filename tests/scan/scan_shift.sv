// ============================================================================
// scan_shift.sv : scan chain shift driver and checker
// ============================================================================
`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS     = 4,
  parameter int MAX_LENGTH = 4096
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int STEADY = 64;
  localparam int CYCLES = 6 * MAX_LENGTH;

  // ==========================================================================
  // Expected chains
  // ==========================================================================
  string table_path;
  int    expected_length [CHAINS];
  int    expected_inversions [CHAINS];
  int    longest;
  int    errors;

  task automatic read_table();
    int file;
    int index;
    int length;
    int inversions;
    int found [CHAINS];
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("BENCH FAIL no chain table (+chains=FILE)");
      $finish;
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("BENCH FAIL chain table %s unreadable", table_path);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) found[k] = 0;
    while ($fscanf(file, "%d %d %d\n", index, length, inversions) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        expected_length[index]     = length;
        expected_inversions[index] = inversions;
        found[index]++;
      end
    end
    $fclose(file);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (found[k] != 1 || expected_length[k] < 1 || 2 * expected_length[k] > MAX_LENGTH) begin
        $display("BENCH FAIL chain %0d listed %0d times in %s, or out of range", k, found[k], table_path);
        $finish;
      end
      if (expected_length[k] > longest) longest = expected_length[k];
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain gets its own xorshift sequence after a single marker bit, so
  // a chain that carries another's data is told apart by its pattern.
  logic stimulus [CHAINS][CYCLES];
  logic response [CHAINS][CYCLES];
  int   flush_cycles;
  int   pattern_bits;
  int   total_cycles;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h9E37_79B9 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // The flush and the wait for the marker each allow for a chain twice as
  // long as the longest expected, so that a joined chain is still measured.
  task automatic build_patterns();
    logic [31:0] state;
    flush_cycles = 2 * longest + STEADY;
    pattern_bits = longest + 64;
    total_cycles = flush_cycles + 1 + pattern_bits + 2 * longest + STEADY;
    for (int k = 0; k < CHAINS; k++) begin
      state = next_random(32'h5CA7_0000 + 32'(k) * 32'h0101_0101);
      for (int n = 0; n < total_cycles; n++) begin
        stimulus[k][n] = 1'b0;
        if (n == flush_cycles) begin
          stimulus[k][n] = 1'b1;
        end else if (n > flush_cycles && n <= flush_cycles + pattern_bits) begin
          state          = next_random(state);
          stimulus[k][n] = state[0];
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Data is sampled and driven at the falling edge, half a period away from
  // the shift edge, so response[n] holds what stimulus[n - length] became.
  task automatic shift();
    for (int n = 0; n < total_cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        response[k][n] = scan_out[k];
        scan_in[k]     = stimulus[k][n];
      end
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  function automatic int pattern_errors(input int chain, input int source, input int arrival, input logic level);
    int count;
    count = 0;
    for (int i = 1; i <= pattern_bits; i++) begin
      if (response[chain][arrival + i] !== (stimulus[source][flush_cycles + i] ^ level)) count++;
    end
    return count;
  endfunction

  function automatic void fail(input int chain, input string message);
    errors++;
    $display("BENCH FAIL chain %0d: %s", chain, message);
  endfunction

  task automatic check_chain(input int chain);
    logic  level;
    int    arrival;
    int    length;
    int    wrong;
    int    carried;
    string polarity;

    // The flush leaves every stage known, so the output settles at the
    // value that a 0 takes through the chain.
    level = response[chain][flush_cycles - 1];
    if ($isunknown(level)) begin
      fail(chain, "output unknown after the flush of 0");
      return;
    end
    for (int n = flush_cycles - STEADY; n < flush_cycles; n++) begin
      if (response[chain][n] !== level) begin
        fail(chain, $sformatf("output not steady %0d cycles into the flush of 0", n));
        return;
      end
    end
    polarity = level ? "inverted" : "true";

    arrival = -1;
    for (int n = flush_cycles; n < total_cycles - pattern_bits - 1; n++) begin
      if (response[chain][n] !== level) begin
        arrival = n;
        break;
      end
    end
    if (arrival < 0) begin
      fail(chain, $sformatf("no marker out within %0d cycles, output held at %b", total_cycles - flush_cycles, level));
      return;
    end
    length = arrival - flush_cycles;

    wrong   = pattern_errors(chain, chain, arrival, level);
    carried = -1;
    if (wrong != 0) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (k != chain && pattern_errors(chain, k, arrival, level) == 0) carried = k;
      end
    end

    $display("chain %2d  length %5d  expected %5d  polarity %s  expected %s  pattern %0d of %0d bits right",
             chain, length, expected_length[chain], level ? "inverted" : "true    ",
             (expected_inversions[chain] % 2) ? "inverted" : "true    ", pattern_bits - wrong, pattern_bits);

    if (length != expected_length[chain]) begin
      fail(chain, $sformatf("length %0d, expected %0d", length, expected_length[chain]));
    end
    if (level != 1'(expected_inversions[chain] % 2)) begin
      fail(chain, $sformatf("polarity %s, expected %0d inversions", polarity, expected_inversions[chain]));
    end
    if (carried >= 0) begin
      fail(chain, $sformatf("carries the pattern of chain %0d", carried));
    end else if (wrong != 0) begin
      fail(chain, $sformatf("%0d of %0d pattern bits wrong", wrong, pattern_bits));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    scan_in = '0;
    errors  = 0;
    read_table();
    build_patterns();
    $display("scan: %0d chains, longest %0d, flush %0d cycles, pattern %0d bits, %0d cycles in all",
             CHAINS, longest, flush_cycles, pattern_bits, total_cycles);
    shift();
    for (int k = 0; k < CHAINS; k++) check_chain(k);
    $display("scan: %0d chains checked, %0d faults, %0.1f us shifted", CHAINS, errors, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d faults", errors);
    end
    $finish;
  end

endmodule
