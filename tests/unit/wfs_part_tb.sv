// ============================================================================
// wfs_part_tb.sv : partition frames, drain and BIST against a reference
// ============================================================================
module wfs_part_tb;
  import wfs_pkg::*;
  import wfs_pair_ref_pkg::*;

  localparam int FRAME_CYCLES = FRAME_SHORT;
  localparam int FRAMES       = 3;
  localparam int SLOTS        = PAIR_CYCLES / 256;
  localparam int ROUND_TRIP   = 7;
  localparam int SLOT0_SEND   = 8360;
  localparam int TABLE_WRITE  = 8320;
  localparam int TABLE_WRITES = 24;
  localparam int IDLE_CHECK   = 8240;

  // ==========================================================================
  // Device
  // ==========================================================================
  logic                clk = 1'b0;
  logic                rst_n;
  logic                frm_start;
  logic                frm_bank;
  logic                src_valid;
  logic [4:0]          src_obj;
  logic [18:0]         src_pos_x;
  logic [18:0]         src_pos_y;
  logic [18:0]         src_pos_z;
  logic [15:0]         src_gain;
  logic [15:0]         src_bulk;
  logic                cfg_valid;
  logic                cfg_table;
  logic [7:0]          cfg_addr;
  logic [63:0]         cfg_data;
  logic                win_req_valid;
  logic [4:0]          win_req_obj;
  logic [9:0]          win_req_delay;
  logic [7:0]          win_req_frac;
  logic                win_rsp_valid;
  logic [7:0]          win_rsp_frac;
  logic [WIN_BITS-1:0] win_rsp_data;
  logic                drn_en;
  logic [6:0]          drn_addr;
  logic [47:0]         drn_data;
  logic [13:0]         drn_clamped;
  logic                bist_active;
  logic                bist_start;
  logic                bist_done;
  logic [3:0]          bist_fail;
  logic [3:0]          scan_out;

  always #5 clk = ~clk;

  wfs_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .frm_start     (frm_start),
    .frm_bank      (frm_bank),
    .src_valid     (src_valid),
    .src_obj       (src_obj),
    .src_pos_x     (src_pos_x),
    .src_pos_y     (src_pos_y),
    .src_pos_z     (src_pos_z),
    .src_gain      (src_gain),
    .src_bulk      (src_bulk),
    .cfg_valid     (cfg_valid),
    .cfg_table     (cfg_table),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .win_req_valid (win_req_valid),
    .win_req_obj   (win_req_obj),
    .win_req_delay (win_req_delay),
    .win_req_frac  (win_req_frac),
    .win_rsp_valid (win_rsp_valid),
    .win_rsp_frac  (win_rsp_frac),
    .win_rsp_data  (win_rsp_data),
    .drn_en        (drn_en),
    .drn_addr      (drn_addr),
    .drn_data      (drn_data),
    .drn_clamped   (drn_clamped),
    .bist_active   (bist_active),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'b0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Scenario
  // ==========================================================================
  logic [63:0] driver_table [FRAMES][256];
  logic [63:0] coef_table   [FRAMES][256];
  object_t     objects      [FRAMES+1][SLOTS];
  longint      sums         [FRAMES][256];
  int          clamp_counts [FRAMES];
  int          frame_number;
  int          errors;
  int          checked;
  int          ordinary;
  int          saturated;

  // Audio of an object at a delay-line position, with full-scale values mixed in
  function automatic logic [23:0] audio(int obj, int position);
    logic [31:0] h;
    h = 32'(obj) * 32'h9e37_79b1 ^ 32'(position) * 32'h85eb_ca77;
    h = h ^ (h >> 15);
    h = h * 32'h2c1b_3c6d;
    h = h ^ (h >> 12);
    if (h[31:28] == 4'h0) begin
      return 24'h7f_ffff;
    end
    if (h[31:28] == 4'h1) begin
      return 24'h80_0000;
    end
    return h[23:0];
  endfunction

  function automatic logic [WIN_BITS-1:0] window_of(int frame, int obj, int delay);
    logic [WIN_BITS-1:0] window;
    for (int k = 0; k < TAPS; k++) begin
      window[24*k +: 24] = audio(obj, (frame - delay - k) & 1023);
    end
    return window;
  endfunction

  // Small coefficients on most phases, full-scale ones on a few to saturate
  function automatic logic [63:0] random_coef(int phase);
    logic [63:0] word;
    for (int k = 0; k < 4; k++) begin
      if (phase % 16 == 5) begin
        word[16*k +: 16] = 16'h7fff;
      end else if (phase % 16 == 9) begin
        word[16*k +: 16] = 16'h8000;
      end else if (phase % 4 == 1) begin
        word[16*k +: 16] = 16'($urandom());
      end else begin
        word[16*k +: 16] = 16'(int'($urandom_range(16384)) - 4096);
      end
    end
    return word;
  endfunction

  // Drivers on a line along x at y = 0, one sample apart
  function automatic logic [63:0] driver_entry(int d);
    int x;
    int y;
    int z;
    x = (d - 128) * 16 + int'($urandom_range(8));
    y = int'($urandom_range(32)) - 16;
    z = int'($urandom_range(64)) - 32;
    return {16'($urandom_range(65535)), 16'(z), 16'(y), 16'(x)};
  endfunction

  // Objects behind the wall, some clamped, some muted, a few at full gain
  function automatic object_t random_object(int slot);
    object_t obj;
    int      kind;
    kind      = int'($urandom_range(9));
    obj.index = 5'(slot);
    obj.x     = 19'(int'($urandom_range(8192)) - 4096);
    obj.y     = 19'(-int'($urandom_range(12000)) - 16);
    obj.z     = 19'(int'($urandom_range(1024)) - 512);
    obj.gain  = (kind == 0) ? 16'd0 : (kind == 1) ? 16'hffff : 16'($urandom());
    obj.bulk  = (kind == 2) ? 16'($urandom_range(1500)) : 16'($urandom_range(60));
    if (kind == 3) begin
      obj.y = 19'(-int'($urandom_range(262000)));
    end
    if (kind == 4) begin
      obj.x    = 19'(int'($urandom_range(256)) - 128);
      obj.y    = 19'(int'($urandom_range(200)) - 100);
      obj.bulk = 16'd0;
    end
    return obj;
  endfunction

  task automatic build_reference(int frame);
    geometry_t pair;
    longint    value;
    clamp_counts[frame] = 0;
    for (int d = 0; d < 256; d++) begin
      sums[frame][d] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int d = 0; d < 256; d++) begin
        pair  = geometry(objects[frame][s], driver_table[frame][d]);
        value = contribution(window_of(frame, s, int'(pair.delay)), coef_table[frame][pair.frac], pair.gain);
        sums[frame][d] = sums[frame][d] + value;
        if (pair.clamped && pair.live) begin
          clamp_counts[frame]++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Window responder, the top's seven-edge path
  // ==========================================================================
  typedef struct packed {
    logic                valid;
    logic [7:0]          frac;
    logic [WIN_BITS-1:0] data;
  } response_t;

  response_t response [ROUND_TRIP-1];

  always @(posedge clk) begin
    response[0].valid <= win_req_valid;
    response[0].frac  <= win_req_frac;
    response[0].data  <= window_of(frame_number, int'(win_req_obj), int'(win_req_delay));
    for (int k = 1; k < ROUND_TRIP - 1; k++) begin
      response[k] <= response[k-1];
    end
  end

  assign win_rsp_valid = response[ROUND_TRIP-2].valid;
  assign win_rsp_frac  = response[ROUND_TRIP-2].frac;
  assign win_rsp_data  = response[ROUND_TRIP-2].data;

  // ==========================================================================
  // Stimulus helpers, driven like registers of the top
  // ==========================================================================
  task automatic send_object(object_t obj);
    src_valid <= 1'b1;
    src_obj   <= obj.index;
    src_pos_x <= obj.x;
    src_pos_y <= obj.y;
    src_pos_z <= obj.z;
    src_gain  <= obj.gain;
    src_bulk  <= obj.bulk;
  endtask

  task automatic send_table(logic which, int addr, logic [63:0] data);
    cfg_valid <= 1'b1;
    cfg_table <= which;
    cfg_addr  <= 8'(addr);
    cfg_data  <= data;
  endtask

  // Inputs change just after the edge, as from registers of the top
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic quiet();
    src_valid  <= 1'b0;
    cfg_valid  <= 1'b0;
    frm_start  <= 1'b0;
    drn_en     <= 1'b0;
    bist_start <= 1'b0;
  endtask

  // A drain read in cycle n is checked in cycle n + 2
  task automatic check_drain(int frame, int word);
    longint low;
    longint high;
    low  = saturate24(sums[frame][2*word]);
    high = saturate24(sums[frame][2*word+1]);
    checked++;
    if (low != sums[frame][2*word]) begin
      saturated++;
    end else if (low != 0) begin
      ordinary++;
    end
    if (drn_data !== {24'(high), 24'(low)}) begin
      errors++;
      if (errors <= 10) begin
        $error("frame %0d word %0d: drn_data %h, want %h", frame, word, drn_data, {24'(high), 24'(low)});
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string fault;
    logic  faulty;

    faulty = $value$plusargs("mem_fault=%s", fault);
    errors    = 0;
    checked   = 0;
    ordinary  = 0;
    saturated = 0;
    frame_number = 0;
    rst_n       = 1'b0;
    frm_start   = 1'b0;
    frm_bank    = 1'b0;
    src_valid   = 1'b0;
    src_obj     = '0;
    src_pos_x   = '0;
    src_pos_y   = '0;
    src_pos_z   = '0;
    src_gain    = '0;
    src_bulk    = '0;
    cfg_valid   = 1'b0;
    cfg_table   = 1'b0;
    cfg_addr    = '0;
    cfg_data    = '0;
    drn_en      = 1'b0;
    drn_addr    = '0;
    bist_active = 1'b0;
    bist_start  = 1'b0;

    // Scenario and reference
    for (int d = 0; d < 256; d++) begin
      driver_table[0][d] = driver_entry(d);
      coef_table[0][d]   = random_coef(d);
    end
    for (int f = 1; f < FRAMES; f++) begin
      driver_table[f] = driver_table[f-1];
      coef_table[f]   = coef_table[f-1];
      for (int i = 0; i < TABLE_WRITES; i++) begin
        driver_table[f][i * 11 % 256] = driver_entry(int'($urandom_range(255)));
        coef_table[f][i * 13 % 256]   = random_coef(int'($urandom_range(255)));
      end
    end
    for (int f = 0; f <= FRAMES; f++) begin
      for (int s = 0; s < SLOTS; s++) begin
        objects[f][s] = random_object(s);
      end
    end
    for (int f = 0; f < FRAMES; f++) begin
      build_reference(f);
    end

    repeat (20) next_cycle();
    rst_n <= 1'b1;
    repeat (4) next_cycle();

    // Outputs known after reset
    checked++;
    if ($isunknown({win_req_valid, win_req_obj, win_req_delay, win_req_frac, drn_data, drn_clamped,
                    bist_done, bist_fail, scan_out})) begin
      errors++;
      $error("an output is unknown after reset");
    end

    if (!faulty) begin
      // Tables while stopped, one write a cycle
      for (int d = 0; d < 256; d++) begin
        send_table(1'b0, d, driver_table[0][d]);
        next_cycle();
        send_table(1'b1, d, coef_table[0][d]);
        next_cycle();
      end
      quiet();
      next_cycle();
      send_object(objects[0][0]);
      next_cycle();
      quiet();
      repeat (10) next_cycle();

      // Frames, with the drain of the previous frame from cycle 0
      for (int f = 0; f <= FRAMES; f++) begin
        for (int n = 0; n < FRAME_CYCLES; n++) begin
          quiet();
          if (n == 0) begin
            frm_start    <= 1'b1;
            frm_bank     <= f[0];
            frame_number  = f;
          end
          if (f > 0 && n < 128) begin
            drn_en   <= 1'b1;
            drn_addr <= 7'(n);
          end
          if (n % 256 == 64 && n < PAIR_CYCLES - 256) begin
            send_object(objects[f][n / 256 + 1]);
          end
          if (n == SLOT0_SEND && f < FRAMES) begin
            send_object(objects[f+1][0]);
          end
          if (f + 1 < FRAMES && n >= TABLE_WRITE && n < TABLE_WRITE + 2 * TABLE_WRITES) begin
            int i;
            i = (n - TABLE_WRITE) / 2;
            if (n % 2 == 0) begin
              send_table(1'b0, i * 11 % 256, driver_table[f+1][i * 11 % 256]);
            end else begin
              send_table(1'b1, i * 13 % 256, coef_table[f+1][i * 13 % 256]);
            end
          end
          next_cycle();
          if (f > 0 && n >= 1 && n < 129) begin
            check_drain(f - 1, n - 1);
          end
          if (n >= IDLE_CHECK && n < TABLE_WRITE) begin
            checked++;
            if (dut.u_driver_table.ce || dut.u_coef_table.ce || dut.bank_wen != 2'b00 ||
                dut.bank_ren != 2'b00 || win_req_valid) begin
              errors++;
              $error("frame %0d cycle %0d: a macro enable or win_req_valid is high after the pairs", f, n + 1);
            end
          end
          if (f < FRAMES && n == CLAMP_LATCH - 1) begin
            checked++;
            if (drn_clamped !== 14'(clamp_counts[f])) begin
              errors++;
              $error("frame %0d: drn_clamped %0d, want %0d", f, drn_clamped, clamp_counts[f]);
            end
          end
          if (f > 0 && n == CLAMP_LATCH - 2) begin
            checked++;
            if (drn_clamped !== 14'(clamp_counts[f-1])) begin
              errors++;
              $error("frame %0d: drn_clamped changed before cycle %0d", f, CLAMP_LATCH);
            end
          end
        end
      end
      quiet();
      repeat (300) next_cycle();
    end

    // Memory BIST, the function held
    bist_active <= 1'b1;
    repeat (4) next_cycle();
    bist_start <= 1'b1;
    next_cycle();
    bist_start <= 1'b0;
    fork
      begin
        wait (bist_done === 1'b1);
      end
      begin
        repeat (20000) @(posedge clk);
      end
    join_any
    disable fork;
    next_cycle();
    begin
      logic [3:0] want;
      want = '0;
      if (faulty) begin
        want[0] = (fault == "u_driver_table");
        want[1] = (fault == "u_coef_table");
        want[2] = (fault == "accumulator[0]");
        want[3] = (fault == "accumulator[1]");
      end
      checked++;
      if (bist_done !== 1'b1 || bist_fail !== want) begin
        errors++;
        $error("BIST: done %b fail %b, want done 1 fail %b", bist_done, bist_fail, want);
      end
    end

    $display("partition: %0d checks, %0d errors, %0d plain and %0d saturated sums, clamped pairs %0d %0d %0d",
             checked, errors, ordinary, saturated, clamp_counts[0], clamp_counts[1], clamp_counts[2]);
    if (errors != 0 || checked == 0 || scan_out !== 4'b0 || (!faulty && (ordinary == 0 || saturated == 0))) begin
      $fatal(1, "BENCH FAIL partition");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
