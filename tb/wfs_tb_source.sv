// ============================================================================
// wfs_tb_source.sv : object stream driver from a stimulus file
// ============================================================================
`timescale 1ns/1fs

module wfs_tb_source
  import wfs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         probe,
  input  longint       cycle,
  input  logic         obj_ready,
  output logic         obj_valid,
  output logic [255:0] obj_data
);

  localparam int STIM_MAX = 65536;

  // Type 15 is a decode error, so a probe taken by mistake changes no state
  localparam logic [255:0] PROBE_PACKET = {4'hF, 252'h0};

  logic [319:0] stim [0:STIM_MAX];
  int           count;
  int           next_packet;
  bit           loaded;
  bit           deadline_reported;
  logic         probe_on_offer;
  longint       last_deadline;
  int           errors;

  initial begin
    obj_valid         = 1'b0;
    obj_data          = '0;
    count             = 0;
    next_packet       = 0;
    loaded            = 1'b0;
    deadline_reported = 1'b0;
    probe_on_offer    = 1'b0;
    last_deadline     = 0;
    errors            = 0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL object stream: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic bit done();
    return loaded && next_packet >= count;
  endfunction

  function automatic longint earliest_of(input int index);
    return longint'(stim[index + 1][319:288]);
  endfunction

  function automatic longint deadline_of(input int index);
    return longint'(stim[index + 1][287:256]);
  endfunction

  // A data line holds a hex digit first, after any blanks
  function automatic bit data_line(input string line);
    for (int i = 0; i < line.len(); i++) begin
      byte c;
      c = line.getc(i);
      if (c == " " || c == "\t" || c == "\r") continue;
      return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Stimulus file
  // ==========================================================================
  task automatic load(input string path, output bit ok);
    int    fd;
    int    lines;
    string line;
    ok                = 1'b0;
    loaded            = 1'b0;
    count             = 0;
    next_packet       = 0;
    deadline_reported = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("stimulus file %s is missing", path));
      return;
    end
    lines = 0;
    while ($fgets(line, fd) > 0) begin
      if (data_line(line)) lines++;
    end
    $fclose(fd);
    if (lines == 0) begin
      fail($sformatf("stimulus file %s is empty", path));
      return;
    end
    if (lines > STIM_MAX + 1) begin
      fail($sformatf("stimulus file %s holds %0d lines, the testbench takes %0d", path, lines, STIM_MAX + 1));
      return;
    end
    $readmemh(path, stim, 0, lines - 1);
    count = int'(stim[0][31:0]);
    if (count != lines - 1 || count == 0) begin
      fail($sformatf("stimulus file %s declares %0d entries and holds %0d", path, count, lines - 1));
      return;
    end
    last_deadline = 0;
    for (int i = 0; i < count; i++) begin
      if ($isunknown(stim[i + 1]) || earliest_of(i) > deadline_of(i) || (i > 0 && earliest_of(i) < earliest_of(i - 1))) begin
        fail($sformatf("stimulus file %s entry %0d is malformed", path, i));
        return;
      end
      if (deadline_of(i) > last_deadline) last_deadline = deadline_of(i);
    end
    $display("object stream: %0d packets from %s, last deadline %0d", count, path, last_deadline);
    loaded = 1'b1;
    ok     = 1'b1;
  endtask

  // ==========================================================================
  // Packets from the testbench itself
  // ==========================================================================
  function automatic void clear_packets();
    count             = 0;
    next_packet       = 0;
    last_deadline     = 0;
    deadline_reported = 1'b0;
    stim[0]           = '0;
    loaded            = 1'b1;
  endfunction

  function automatic void add_packet(input longint earliest, input longint deadline, input logic [255:0] data);
    if (count >= STIM_MAX || (count > 0 && earliest < earliest_of(count - 1))) begin
      fail($sformatf("packet %0d cannot be added at cycle %0d", count, earliest));
      return;
    end
    stim[count + 1] = {32'(earliest), 32'(deadline), data};
    count++;
    stim[0] = 320'(count);
    if (deadline > last_deadline) last_deadline = deadline;
  endfunction

  // ==========================================================================
  // Offer, acceptance and deadlines
  // ==========================================================================
  always @(posedge clk) begin
    longint upcoming;
    if (obj_valid === 1'b1 && obj_ready === 1'b1 && rst_n === 1'b1) begin
      if (probe_on_offer) begin
        fail("a packet offered in reset or initialisation was accepted");
      end else if (enable && loaded && next_packet < count) begin
        if (cycle < earliest_of(next_packet)) begin
          fail($sformatf("packet %0d accepted before its earliest cycle %0d", next_packet, earliest_of(next_packet)));
        end
        next_packet++;
        deadline_reported = 1'b0;
      end
    end

    if (enable && loaded && rst_n === 1'b1 && next_packet < count && cycle >= 0 && cycle >= deadline_of(next_packet) && !deadline_reported) begin
      fail($sformatf("packet %0d (type %0d) not accepted by its deadline %0d", next_packet, stim[next_packet + 1][255:252], deadline_of(next_packet)));
      deadline_reported = 1'b1;
    end

    // Before cycle 0 is known the next cycle may be cycle 0, so packets due
    // at 0 are offered early. obj_ready is low until then by definition.
    upcoming = (cycle < 0) ? 0 : cycle + 1;
    if (probe) begin
      obj_valid      <= 1'b1;
      obj_data       <= PROBE_PACKET;
      probe_on_offer <= 1'b1;
    end else if (enable && loaded && next_packet < count && earliest_of(next_packet) <= upcoming) begin
      obj_valid      <= 1'b1;
      obj_data       <= stim[next_packet + 1][255:0];
      probe_on_offer <= 1'b0;
    end else begin
      obj_valid      <= 1'b0;
      probe_on_offer <= 1'b0;
    end
  end

endmodule
