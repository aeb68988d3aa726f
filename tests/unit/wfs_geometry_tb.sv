// ============================================================================
// wfs_geometry_tb.sv : geometry pipe against the pair arithmetic
// ============================================================================
module wfs_geometry_tb;
  import wfs_pkg::*;
  import wfs_pair_ref_pkg::*;

  localparam int SLOT_PAIRS  = 32;
  localparam int RANDOM_SLOTS = 600;

  // ==========================================================================
  // Device
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic        in_first;
  logic [63:0] in_driver;
  logic [4:0]  obj_index;
  logic [18:0] obj_x;
  logic [18:0] obj_y;
  logic [18:0] obj_z;
  logic [15:0] obj_gain;
  logic [15:0] obj_bulk;
  logic        out_valid;
  logic [4:0]  out_obj;
  logic [9:0]  out_delay;
  logic [7:0]  out_frac;
  logic [15:0] out_gain;
  logic        out_clamped;
  logic        out_live;

  always #5 clk = ~clk;

  wfs_geometry dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_driver   (in_driver),
    .obj_index   (obj_index),
    .obj_x       (obj_x),
    .obj_y       (obj_y),
    .obj_z       (obj_z),
    .obj_gain    (obj_gain),
    .obj_bulk    (obj_bulk),
    .out_valid   (out_valid),
    .out_obj     (out_obj),
    .out_delay   (out_delay),
    .out_frac    (out_frac),
    .out_gain    (out_gain),
    .out_clamped (out_clamped),
    .out_live    (out_live)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  geometry_t expected [$];
  int      checked;
  int      errors;
  int      saturated;
  int      clamped_pairs;
  int      zero_distance;

  function automatic logic [63:0] entry_of(int x, int y, int z, int taper);
    return {16'(taper), 16'(z), 16'(y), 16'(x)};
  endfunction

  function automatic logic [63:0] random_entry();
    return {$urandom(), $urandom()};
  endfunction

  // Driver entry near the object, so that delays land inside the line
  function automatic logic [63:0] near_entry(object_t obj, int spread);
    int x;
    int y;
    int z;
    x = int'(obj.x) + int'($urandom_range(2 * spread)) - spread;
    y = int'(obj.y) + int'($urandom_range(2 * spread)) - spread;
    z = int'(obj.z) + int'($urandom_range(2 * spread)) - spread;
    if (x > 32767) x = 32767;
    if (x < -32768) x = -32768;
    if (y > 32767) y = 32767;
    if (y < -32768) y = -32768;
    if (z > 32767) z = 32767;
    if (z < -32768) z = -32768;
    return entry_of(x, y, z, int'($urandom_range(65535)));
  endfunction

  task automatic send_pair(object_t obj, logic first, logic [63:0] entry);
    @(negedge clk);
    in_valid  = 1'b1;
    in_first  = first;
    in_driver = entry;
    obj_index = obj.index;
    obj_x     = obj.x;
    obj_y     = obj.y;
    obj_z     = obj.z;
    obj_gain  = obj.gain;
    obj_bulk  = obj.bulk;
    expected.push_back(geometry(obj, entry));
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      in_valid  = 1'b0;
      in_first  = 1'b0;
      in_driver = random_entry();
    end
  endtask

  // One slot: the listed entries first, random ones after
  task automatic run_slot(object_t obj, logic [63:0] entries [$], int spread);
    for (int i = 0; i < SLOT_PAIRS; i++) begin
      if (i < entries.size()) begin
        send_pair(obj, i == 0, entries[i]);
      end else if (spread > 0) begin
        send_pair(obj, i == 0, near_entry(obj, spread));
      end else begin
        send_pair(obj, i == 0, random_entry());
      end
    end
  endtask

  function automatic object_t make_object(int x, int y, int z, int gain, int bulk);
    object_t obj;
    obj.index = 5'($urandom_range(31));
    obj.x     = 19'(x);
    obj.y     = 19'(y);
    obj.z     = 19'(z);
    obj.gain  = 16'(gain);
    obj.bulk  = 16'(bulk);
    return obj;
  endfunction

  function automatic object_t random_object();
    object_t obj;
    int      kind;
    kind = int'($urandom_range(3));
    obj.index = 5'($urandom_range(31));
    obj.gain  = ($urandom_range(7) == 0) ? 16'd0 : 16'($urandom());
    if (kind == 0) begin
      obj.x    = 19'($urandom());
      obj.y    = 19'($urandom());
      obj.z    = 19'($urandom());
      obj.bulk = 16'($urandom());
    end else begin
      obj.x    = 19'(int'($urandom_range(65535)) - 32768);
      obj.y    = 19'(int'($urandom_range(65535)) - 32768);
      obj.z    = 19'(int'($urandom_range(65535)) - 32768);
      obj.bulk = 16'($urandom_range(kind == 1 ? 1200 : 40));
    end
    return obj;
  endfunction

  // ==========================================================================
  // Check
  // ==========================================================================
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      geometry_t want;
      if (expected.size() == 0) begin
        $error("output without a pair");
        errors++;
      end else begin
        want = expected.pop_front();
        checked++;
        if (want.gain == 16'hffff) saturated++;
        if (want.clamped) clamped_pairs++;
        if (want.distance_sq == 0) zero_distance++;
        if (out_obj !== want.obj || out_delay !== want.delay || out_frac !== want.frac ||
            out_gain !== want.gain || out_clamped !== want.clamped || out_live !== want.live) begin
          errors++;
          if (errors <= 20) begin
            $error("pair %0d: got obj %0d D %0d phi %0d G %0d clamp %0b live %0b, want obj %0d D %0d phi %0d G %0d clamp %0b live %0b (s %0d dy %0d)",
                   checked, out_obj, out_delay, out_frac, out_gain, out_clamped, out_live,
                   want.obj, want.delay, want.frac, want.gain, want.clamped, want.live,
                   want.distance_sq, want.dy);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    object_t     obj;
    logic [63:0] list [$];

    rst_n     = 1'b0;
    in_valid  = 1'b0;
    in_first  = 1'b0;
    in_driver = '0;
    obj_index = '0;
    obj_x     = '0;
    obj_y     = '0;
    obj_z     = '0;
    obj_gain  = '0;
    obj_bulk  = '0;
    checked   = 0;
    errors    = 0;
    saturated = 0;
    clamped_pairs = 0;
    zero_distance = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Zero distance, dy at and around zero, saturating falloff
    obj = make_object(100, 200, -300, 65535, 0);
    list = '{entry_of(100, 200, -300, 65535), entry_of(100, 201, -300, 65535),
             entry_of(100, 199, -300, 65535), entry_of(101, 200, -300, 65535),
             entry_of(100, 200 + 2048, -300, 65535), entry_of(100, 200 + 2049, -300, 65535),
             entry_of(100, 200 + 2047, -300, 65535), entry_of(100 + 1024, 200 + 1024, -300, 65535),
             entry_of(100 + 1024, 200 + 1024, -299, 65535), entry_of(100 + 1023, 200 + 1024, -300, 65535),
             entry_of(100, 232, -300, 32768), entry_of(100, 232, -300, 1),
             entry_of(100, 200 + 16, -300, 65535), entry_of(-32768, -32768, -32768, 65535)};
    run_slot(obj, list, 0);

    // Integer delay at -1, 0, DMAX and DMAX + 1 on exact distances
    for (int m = 0; m < 4; m++) begin
      int samples;
      samples = (m < 2) ? 100 : DMAX + 1;
      obj = make_object(0, 0, 0, 40000, (m == 0) ? samples + 1 : (m == 1) ? samples :
                                         (m == 2) ? 1 : 0);
      list = '{entry_of(16 * samples, 0, 0, 65535), entry_of(0, 16 * samples, 0, 65535),
               entry_of(0, 0, -16 * samples, 65535), entry_of(16 * samples + 1, 0, 0, 65535),
               entry_of(16 * samples - 1, 0, 0, 65535)};
      run_slot(obj, list, 0);
    end

    // Largest distances
    obj = make_object(-262144, -262144, -262144, 65535, 0);
    list = '{entry_of(32767, 32767, 32767, 65535), entry_of(-32768, -32768, -32768, 65535)};
    run_slot(obj, list, 0);
    obj = make_object(262143, 262143, 262143, 65535, 65535);
    list = '{entry_of(-32768, -32768, -32768, 65535), entry_of(32767, 32767, 32767, 65535)};
    run_slot(obj, list, 0);
    obj = make_object(0, -262144, 0, 65535, 16000);
    list = '{entry_of(0, 32767, 0, 65535), entry_of(-32768, 32767, 32767, 65535)};
    run_slot(obj, list, 0);

    // Muted object
    obj = make_object(0, -2000, 0, 0, 0);
    list.delete();
    run_slot(obj, list, 3000);

    // Random slots, some with gaps between pairs
    for (int i = 0; i < RANDOM_SLOTS; i++) begin
      obj = random_object();
      list.delete();
      run_slot(obj, list, ($urandom_range(3) == 0) ? 0 : int'($urandom_range(20000)) + 1);
      if ($urandom_range(7) == 0) begin
        idle_cycles(int'($urandom_range(40)));
      end
    end

    idle_cycles(40);

    $display("geometry: %0d pairs checked, %0d errors, %0d saturated, %0d clamped, %0d at zero distance",
             checked, errors, saturated, clamped_pairs, zero_distance);
    if (errors != 0 || expected.size() != 0 || checked == 0 || saturated == 0 || clamped_pairs == 0 ||
        zero_distance == 0) begin
      $fatal(1, "BENCH FAIL geometry");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
