// ============================================================================
// wfs_tb.sv : self-checking top-level testbench of the renderer
// ============================================================================
`timescale 1ns/1fs

module wfs_tb;
  import wfs_tb_pkg::*;

  localparam int  INIT_LIMIT      = 5000;
  localparam int  ERROR_LIMIT     = 30;
  localparam int  SEGMENTS_MAX    = 16;
  localparam int  POWER_ON_CYCLES = 32;
  localparam int  HOLD_LIMIT      = 200;
  localparam int  MBIST_POLLS     = 400;
  localparam int  MBIST_SPREAD    = 130;
  localparam int  DONE_SYNC_TCK   = 3;
  localparam int  TRANSFER_FIRST      = -4;
  localparam int  TRANSFER_MARGIN     = 4;
  localparam real TCK_PHASE_NS    = 7.3137;
  localparam int  OBJECTS         = 32;
  localparam int  SAMPLE_HIGH     = (1 << 23) - 1;
  localparam int  SAMPLE_LOW      = -(1 << 23);
  localparam int  RAIL_GAP        = 1 << 19;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string       test_name;
  string       case_root;
  string       fault_text;
  int          fault_bit;
  int          fault_count;
  string       low_text;
  string       couple_text;
  logic [32:0] planted_map;
  int          seed;
  real         period_ns;
  bit          options_read = 1'b0;
  logic [31:0] random_state;

  function automatic void read_options();
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941176;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mem_fault=%s", fault_text)) fault_text = "";
    if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = -1;
    if (!$value$plusargs("fault_count=%d", fault_count)) fault_count = 1;
    if (!$value$plusargs("mem_fault0=%s", low_text)) low_text = "";
    if (!$value$plusargs("mem_couple=%s", couple_text)) couple_text = "";
    if (!$value$plusargs("fault_map=%h", planted_map)) planted_map = '0;
    random_state = next_random(32'(seed) * 32'h9E37_79B1 + 32'h1234_5679);
    options_read = 1'b1;
  endfunction

  // The workload and its bad variants run as a power virus
  function automatic bit virus_run();
    return test_name == "workload" || (test_name.len() > 6 && test_name.substr(0, 5) == "virus_");
  endfunction

  function automatic int random_below(input int limit);
    random_state = next_random(random_state);
    return (limit <= 1) ? 0 : int'(random_state % 32'(limit));
  endfunction

  // ==========================================================================
  // Clocks and the design
  // ==========================================================================
  logic         clk       = 1'b0;
  logic         tck       = 1'b0;
  logic         rst_n     = 1'b1;
  logic         obj_valid;
  logic         obj_ready;
  logic [255:0] obj_data;
  logic         drv_valid;
  logic         drv_ready;
  logic [255:0] drv_data;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in   = '0;
  logic [19:0]  scan_out;

  initial begin
    read_options();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // tck starts at an offset that shares no ratio with the clk period
  initial begin
    #(TCK_PHASE_NS);
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  wfs_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .obj_valid (obj_valid),
    .obj_ready (obj_ready),
    .obj_data  (obj_data),
    .drv_valid (drv_valid),
    .drv_ready (drv_ready),
    .drv_data  (drv_data),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Stream ends and TAP
  // ==========================================================================
  logic   source_enable = 1'b0;
  logic   sink_enable   = 1'b0;
  logic   probe         = 1'b0;
  logic   hold          = 1'b0;
  int     stall_percent = 0;
  longint cycle_now;

  // Frame timebase, describing the cycle in progress
  logic   segment_known  = 1'b0;
  longint segment_cycle  = 0;
  logic   running        = 1'b0;
  int     frame_index    = -1;
  int     frame_cycle    = 0;
  int     current_length = FRAME_SHORT;
  int     frame_phase    = 0;
  int     frame_number   = POSITIONS - 1;
  logic   bank_due       = 1'b0;
  longint start_at       = -1;
  int     start_number   = 0;
  int     start_phase    = 0;
  longint start_packet   = -1;
  logic   decided        = 1'b0;
  logic   decided_run    = 1'b0;
  int     decided_number = 0;
  int     decided_phase  = 0;

  // Cycle 0 of a segment is the first cycle after reset with obj_ready high
  assign cycle_now = segment_known ? segment_cycle : ((rst_n === 1'b1 && obj_ready === 1'b1) ? 64'sd0 : -64'sd1);

  wfs_tb_source u_source (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (source_enable),
    .probe     (probe),
    .cycle     (cycle_now),
    .obj_ready (obj_ready),
    .obj_valid (obj_valid),
    .obj_data  (obj_data)
  );

  wfs_tb_sink u_sink (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (sink_enable),
    .hold          (hold),
    .stall_percent (stall_percent),
    .cycle         (cycle_now),
    .running       (running),
    .frame_index   (frame_index),
    .frame_cycle   (frame_cycle),
    .frame_phase   (frame_phase),
    .bank_due      (bank_due),
    .drv_valid     (drv_valid),
    .drv_data      (drv_data),
    .drv_ready     (drv_ready)
  );

  wfs_tb_tap u_tap (
    .tck    (tck),
    .tdo    (tdo),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n)
  );

  // ==========================================================================
  // Errors and the verdict
  // ==========================================================================
  int     errors = 0;
  longint edges  = 0;
  longint edge_limit = 64'd3_000_000;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle_now);
  endfunction

  function automatic int total_errors();
    return errors + u_source.errors + u_sink.errors + u_tap.errors;
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic finish_bench();
    $display("reset: initialisation length checked after %0d releases of rst_n", init_checks);
    if (init_checks == 0) fail("obj_ready never rose, so the initialisation length was not checked");
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  endtask

  // Watchdog and error limit
  always @(posedge clk) begin
    if (total_errors() > ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", total_errors());
      $finish;
    end
    if (edges > edge_limit) begin
      $display("BENCH FAIL watchdog: %s still running after %0d clk cycles", test_name, edges);
      $finish;
    end
  end

  // ==========================================================================
  // Cycle monitor: reset, windows, timebase and latency
  // ==========================================================================
  int   reset_edges      = 0;
  int   release_edges    = 0;
  int   init_cycles      = INIT_LIMIT;
  int   init_expected    = 0;
  int   init_checks      = 0;
  bit   power_on_done    = 1'b0;
  bit   reset_reported   = 1'b0;
  bit   unknown_reported = 1'b0;
  bit   hold_reported    = 1'b0;
  bit   early_reported   = 1'b0;
  int   window_reported  = -1;
  bit   mbist_hold       = 1'b0;
  bit   ready_watch      = 1'b0;
  bit   ready_fell       = 1'b0;
  int   just_in_time [POSITIONS];
  int   latency_min      = 1 << 30;
  int   latency_max      = -1;
  int   latency_count    = 0;
  int   sample_min [OBJECTS];
  int   sample_max [OBJECTS];
  int   audio_beats [OBJECTS];
  real  virus_from_ns    = -1.0;
  real  virus_to_ns      = -1.0;

  initial begin
    for (int q = 0; q < POSITIONS; q++) just_in_time[q] = -1;
    for (int obj = 0; obj < OBJECTS; obj++) begin
      sample_min[obj]  = SAMPLE_HIGH;
      sample_max[obj]  = SAMPLE_LOW;
      audio_beats[obj] = 0;
    end
  end

  always @(posedge clk) begin
    longint     c;
    logic [3:0] kind;
    int         position;
    int         latency;
    int         obj;
    int         sample;
    longint     next_start;
    int         next_start_number;
    int         next_start_phase;
    longint     next_start_packet;
    logic       next_decided;
    logic       next_run;
    int         next_number;
    int         next_phase;

    c = cycle_now;
    edges++;

    if (rst_n !== 1'b1) begin
      reset_edges++;
      release_edges = 0;

      // Both streams are held from the assertion, except in the power-on reset
      if (reset_edges > (power_on_done ? 0 : 3) && !reset_reported && (obj_ready !== 1'b0 || drv_valid !== 1'b0)) begin
        fail($sformatf("obj_ready %b drv_valid %b while rst_n is asserted", obj_ready, drv_valid));
        reset_reported = 1'b1;
      end
      if (reset_edges == 1) begin
        for (int q = 0; q < POSITIONS; q++) just_in_time[q] = -1;
      end
      window_reported = -1;
      early_reported  = 1'b0;
      segment_known  <= 1'b0;
      running        <= 1'b0;
      frame_index    <= -1;
      frame_cycle    <= 0;
      frame_number   <= POSITIONS - 1;
      frame_phase    <= 0;
      bank_due       <= 1'b0;
      start_at       <= -1;
      start_packet   <= -1;
      decided        <= 1'b0;
    end else begin
      reset_edges    = 0;
      reset_reported = 1'b0;
      release_edges++;

      // Unknowns on outputs
      if (power_on_done && !unknown_reported && ($isunknown(obj_ready) || $isunknown(drv_valid) || $isunknown(scan_out))) begin
        fail($sformatf("obj_ready %b drv_valid %b scan_out %b after reset", obj_ready, drv_valid, scan_out));
        unknown_reported = 1'b1;
      end

      // obj_ready windows of a running frame
      if (running && obj_ready === 1'b1 && window_reported != frame_index) begin
        if (frame_cycle >= UPDATE_START && frame_cycle < UPDATE_END) begin
          fail($sformatf("obj_ready high at cycle %0d of frame %0d, in the update window", frame_cycle, frame_index));
          window_reported = frame_index;
        end else if (frame_cycle >= current_length - END_WINDOW) begin
          fail($sformatf("obj_ready high at cycle %0d of frame %0d (length %0d), in the end window",
                         frame_cycle, frame_index, current_length));
          window_reported = frame_index;
        end
      end
      if (start_packet >= 0 && c > start_packet && c < start_packet + START_DELAY && obj_ready === 1'b1) begin
        fail($sformatf("obj_ready high %0d cycles after the start packet", c - start_packet));
      end
      if (mbist_hold && !hold_reported && (obj_ready !== 1'b0 || drv_valid !== 1'b0)) begin
        fail($sformatf("obj_ready %b drv_valid %b after an MBIST start", obj_ready, drv_valid));
        hold_reported = 1'b1;
      end
      if (ready_watch && obj_ready !== 1'b1) begin
        ready_fell = 1'b1;
      end
      if (frame_index < 0 && !running && drv_valid === 1'b1 && !early_reported) begin
        fail("drv_valid high before any frame has run");
        early_reported = 1'b1;
      end

      // Control and audio packets taken in this cycle
      next_start        = start_at;
      next_start_number = start_number;
      next_start_phase  = start_phase;
      next_start_packet = start_packet;
      next_decided      = decided;
      next_run          = decided_run;
      next_number       = decided_number;
      next_phase        = decided_phase;
      if (obj_valid === 1'b1 && obj_ready === 1'b1) begin
        kind = obj_data[255:252];
        if (kind == TYPE_CONTROL && obj_data[244:240] <= 5'd23) begin
          if (running) begin
            next_decided = 1'b1;
            next_run     = obj_data[248];
            next_number  = int'(obj_data[233:224]);
            next_phase   = int'(obj_data[244:240]);
          end else if (obj_data[248] && start_at < 0) begin
            next_start        = c + START_DELAY;
            next_start_number = int'(obj_data[233:224]);
            next_start_phase  = int'(obj_data[244:240]);
            next_start_packet = c;
          end
        end
        if (kind == TYPE_AUDIO && running) begin
          position = int'(obj_data[233:224]);
          if (((position - frame_number) & (POSITIONS - 1)) == 1) begin
            just_in_time[position] = frame_index;
          end
        end

        // Sample range of each object
        if (kind == TYPE_AUDIO) begin
          obj = int'(obj_data[244:240]);
          audio_beats[obj]++;
          for (int k = 0; k < 8; k++) begin
            sample = int'($signed(obj_data[24 * k +: 24]));
            if (sample < sample_min[obj]) sample_min[obj] = sample;
            if (sample > sample_max[obj]) sample_max[obj] = sample;
          end
        end
      end

      // Power window, from the start of frame 1 to the end of the last expected frame
      if (running && frame_cycle == 0) begin
        if (frame_index == 1 && virus_from_ns < 0.0) virus_from_ns = $realtime - period_ns;
        if (frame_index == u_sink.frames && virus_to_ns < 0.0) virus_to_ns = $realtime - period_ns;
      end

      // Latency, at the first beat of the bank that holds a just-in-time beat
      if (drv_valid === 1'b1 && drv_ready === 1'b1 && drv_data[255] === 1'b1) begin
        position = int'(drv_data[247:238]);
        if (just_in_time[position] >= 0) begin
          latency = frame_index - just_in_time[position];
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          latency_count++;
          just_in_time[position] = -1;
        end
      end

      // Cycle count of the segment
      if (segment_known) begin
        segment_cycle <= segment_cycle + 1;
      end else if (c == 0) begin
        segment_known <= 1'b1;
        segment_cycle <= 1;

        // obj_ready is sampled before each edge, so the one it rises after is counted too
        init_expected = INIT_EDGES + 1 - ((test_mode === 1'b1) ? SYNC_STAGES : 0);
        if (release_edges != init_expected) begin
          fail($sformatf("obj_ready rose after edge %0d from the release of rst_n (test_mode %b), expected edge %0d",
                         release_edges - 1, test_mode, init_expected - 1));
        end
        init_cycles = release_edges;
        init_checks++;
      end

      // Timebase for the next cycle
      start_at       <= next_start;
      start_number   <= next_start_number;
      start_phase    <= next_start_phase;
      start_packet   <= next_start_packet;
      decided        <= next_decided;
      decided_run    <= next_run;
      decided_number <= next_number;
      decided_phase  <= next_phase;
      if (!running && next_start >= 0 && c + 1 == next_start) begin
        running        <= 1'b1;
        frame_index    <= frame_index + 1;
        frame_cycle    <= 0;
        frame_number   <= next_start_number;
        frame_phase    <= next_start_phase;
        current_length <= frame_length(next_start_phase);
        bank_due       <= 1'b0;
        start_at       <= -1;
      end else if (running && frame_cycle + 1 == current_length) begin
        decided <= 1'b0;
        if (next_decided && !next_run) begin
          running <= 1'b0;
        end else begin
          frame_index    <= frame_index + 1;
          frame_cycle    <= 0;
          frame_number   <= next_decided ? next_number : (frame_number + 1) % POSITIONS;
          frame_phase    <= next_decided ? next_phase : (frame_phase + 1) % PATTERN_LEN;
          current_length <= frame_length(next_decided ? next_phase : (frame_phase + 1) % PATTERN_LEN);
          bank_due       <= 1'b1;
        end
      end else if (running) begin
        frame_cycle <= frame_cycle + 1;
      end
    end
  end

  // ==========================================================================
  // Segments
  // ==========================================================================
  string segment_dir [SEGMENTS_MAX];
  int    segments;
  bit    branch_ok;
  logic [127:0] branch_status;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void find_segments();
    string base;
    base     = {case_root, "/", test_name};
    segments = 0;
    if (file_exists({base, "/stim.mem"})) begin
      segment_dir[0] = base;
      segments       = 1;
    end else begin
      while (segments < SEGMENTS_MAX && file_exists($sformatf("%s/%0d/stim.mem", base, segments))) begin
        segment_dir[segments] = $sformatf("%s/%0d", base, segments);
        segments++;
      end
    end
    if (segments == 0) begin
      fail($sformatf("no case files under %s (stim.mem, or <k>/stim.mem for segments)", base));
    end
  endfunction

  task automatic open_segment(input int index, output bit ok);
    bit source_ok;
    bit sink_ok;
    u_source.load({segment_dir[index], "/stim.mem"}, source_ok);
    u_sink.load({segment_dir[index], "/expect.mem"}, sink_ok);
    ok = source_ok && sink_ok;
  endtask

  task automatic wait_ready(input int limit, output bit ok);
    int waited;
    waited = 0;
    ok     = 1'b1;
    while (!segment_known) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        ok = 1'b0;
        return;
      end
    end
  endtask

  task automatic wait_cycle_zero(output bit ok);
    wait_ready(INIT_LIMIT, ok);
    if (!ok) fail($sformatf("obj_ready still low %0d cycles after reset", INIT_LIMIT));
  endtask

  task automatic finish_segment(output bit ok);
    longint budget;
    ok     = 1'b1;
    budget = u_source.last_deadline + longint'(u_sink.frames + 4) * FRAME_LONG + 20000;
    while (!(u_source.done() && u_sink.resolved >= u_sink.frames)) begin
      @(posedge clk);
      if (cycle_now > budget) begin
        fail($sformatf("segment unfinished at cycle %0d: %0d of %0d packets taken, %0d of %0d frames resolved",
                       cycle_now, u_source.next_packet, u_source.count, u_sink.resolved, u_sink.frames));
        ok = 1'b0;
        return;
      end
    end
  endtask

  // Waits until beat `beat` of rendered frame `bank` (or anything later) has been taken
  task automatic wait_for_beat(input int bank, input int beat, output bit ok);
    longint budget;
    ok     = 1'b1;
    budget = u_source.last_deadline + longint'(bank + 4) * FRAME_LONG + 20000;
    while (!(u_sink.current_bank > bank || (u_sink.current_bank == bank && u_sink.next_beat > beat))) begin
      @(posedge clk);
      if (cycle_now > budget) begin
        fail($sformatf("beat %0d of frame %0d never left", beat, bank));
        ok = 1'b0;
        return;
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // rst_n for the minimum length from now. The next segment is loaded while
  // the probe packet is on offer, so no packet of the old one can be taken.
  // test_mode is static, so it takes test_mode_next only inside the reset.
  logic test_mode_next = 1'b0;

  task automatic clk_reset(input int next_segment, output bit ok);
    realtime release_at;
    release_at    = $realtime + RST_CYCLES * period_ns;
    source_enable = 1'b0;
    sink_enable   = 1'b0;
    mbist_hold    = 1'b0;
    ready_watch   = 1'b0;
    probe         = 1'b1;
    rst_n         = 1'b0;

    // Both streams fall with rst_n, without waiting for an edge
    #(0.1 * period_ns);
    if (obj_ready !== 1'b0 || drv_valid !== 1'b0) begin
      fail($sformatf("obj_ready %b drv_valid %b just after rst_n fell (test_mode %b)", obj_ready, drv_valid, test_mode));
    end
    repeat (2) @(posedge clk);
    test_mode = test_mode_next;
    ok = 1'b1;
    if (next_segment >= 0) open_segment(next_segment, ok);
    wait_until(release_at);
    rst_n         = 1'b1;
    source_enable = ok && next_segment >= 0;
    sink_enable   = ok && next_segment >= 0;
    repeat (4) @(posedge clk);
    probe = 1'b0;
  endtask

  // trst_n for one tck period from now, then IDCODE in the first tck cycle after it
  task automatic tap_reset(input bit activity);
    logic [127:0] captured;
    u_tap.reset_pulse(TCK_PERIOD_NS, activity);
    u_tap.read_dr_from_reset(32, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE read %h in the first access after trst_n", captured[31:0]));
    end
  endtask

  task automatic power_on(input int first_segment, output bit ok);
    logic [127:0] captured;
    fork
      begin
        probe = 1'b1;
        #(0.3 * period_ns);
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        branch_ok = 1'b1;
        if (first_segment >= 0) open_segment(first_segment, branch_ok);
        repeat (POWER_ON_CYCLES) @(posedge clk);
        #(0.3 * period_ns);
        rst_n         = 1'b1;
        power_on_done = 1'b1;
        source_enable = branch_ok && first_segment >= 0;
        sink_enable   = branch_ok && first_segment >= 0;
        repeat (4) @(posedge clk);
        probe = 1'b0;
      end
      begin
        #(0.5);
        u_tap.reset_pulse(2.0 * TCK_PERIOD_NS, 1'b0);
        u_tap.start_checking();
        u_tap.read_dr_from_reset(32, captured);
        if (captured[31:0] !== IDCODE) begin
          fail($sformatf("IDCODE read %h after the power-on trst_n", captured[31:0]));
        end
      end
    join
    ok = branch_ok;
  endtask

  // ==========================================================================
  // MBIST through the TAP
  // ==========================================================================
  function automatic void check_idle(input logic [127:0] status, input string when);
    if (status[35:0] !== 36'd0) begin
      fail($sformatf("MBIST register %h %s, expected busy, done and fail clear", status[35:0], when));
    end
  endfunction

  // Update-DR with bit 0 set; returns the clk edge count at the update
  realtime update_time = 0.0;

  task automatic mbist_start(output longint update_edge);
    int exits_seen;
    exits_seen = u_tap.exit1_count;
    fork
      u_tap.scan_dr(MBIST_BITS, 128'd1, branch_status);
      begin
        wait (u_tap.exit1_count != exits_seen);
        wait_until(u_tap.exit1_time + 1.5 * TCK_PERIOD_NS);
        update_edge = edges;
        update_time = $realtime;
      end
    join
  endtask

  // The function must be held within HOLD_LIMIT cycles of the update
  task automatic expect_hold();
    int waited;
    waited = 0;
    while (obj_ready !== 1'b0 && waited < HOLD_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (obj_ready !== 1'b0) begin
      fail($sformatf("obj_ready still high %0d cycles after an MBIST start", HOLD_LIMIT));
    end
    mbist_hold    = 1'b1;
    hold_reported = 1'b0;
  endtask

  // Full reads until done; bit 0 of each update is zero
  task automatic mbist_wait(output logic [127:0] status, output int polls);
    polls = 0;
    do begin
      u_tap.scan_dr(MBIST_BITS, '0, status);
      polls++;
      if (status[0] !== 1'b1 && (status[35] !== 1'b1 || status[34:1] !== '0)) begin
        fail($sformatf("MBIST register %h during a run, expected busy with fail bits clear", status[35:0]));
        return;
      end
    end while (status[0] !== 1'b1 && polls < MBIST_POLLS);
    if (status[0] !== 1'b1) begin
      fail($sformatf("MBIST not done after %0d reads", polls));
    end else if (status[35] !== 1'b0) begin
      fail($sformatf("MBIST register %h reads busy with done", status[35:0]));
    end
  endtask

  // One-bit reads of done, six tck cycles each. The update then loads the
  // captured fail bit into bit 0, which is zero while a passing run goes on.
  // The captures around the rise of done bound the run in clk cycles.
  task automatic mbist_wait_done(input longint update_edge, output longint run_cycles,
                                 output int not_done_at, output int done_at);
    logic [127:0] captured;
    int           polls;
    polls       = 0;
    not_done_at = 0;
    done_at     = 0;
    do begin
      u_tap.scan_dr(1, '0, captured);
      polls++;
      if (captured[0] !== 1'b1) not_done_at = int'((u_tap.capture_time - update_time) / period_ns);
    end while (captured[0] !== 1'b1 && polls < MBIST_POLLS);
    run_cycles = edges - update_edge;
    done_at    = int'((u_tap.capture_time - update_time) / period_ns);
    if (captured[0] !== 1'b1) begin
      fail($sformatf("MBIST not done after %0d reads", polls));
    end
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      random_state       = next_random(random_state);
      word[32 * i +: 32] = random_state;
    end
    return word;
  endfunction

  // The initialisation clears the delay macros and the state macro, so
  // nonzero words are written into each of them before a run, where a March
  // element that failed to write would read them back. Row 0 of each group
  // is written while stopped at frame 1023, and row 1 in the first frame of
  // a run started at frame 7.
  task automatic fill_memories();
    int           group_order [8];
    longint       at;
    int           index;
    int           waited;
    logic [255:0] word;
    u_source.clear_packets();
    at    = cycle_now + 1;
    index = 0;

    // Odd groups first, because they are free in the first block of a frame
    group_order = '{1, 3, 5, 7, 0, 2, 4, 6};

    // Object states
    for (int obj = 0; obj < 32; obj += 9) begin
      word          = random_word();
      word[255:176] = '0;
      word[255:252] = TYPE_STATE;
      word[244:240] = 5'(obj);
      u_source.add_packet(at + index, at + index + 100, word);
      index++;
    end

    // One beat per group in row 0, then a start, then one per group in row 1
    for (int row = 0; row < 2; row++) begin
      if (row == 1) begin
        word          = '0;
        word[255:252] = TYPE_CONTROL;
        word[248]     = 1'b1;
        word[233:224] = 10'd7;
        u_source.add_packet(at + index, at + index + 200, word);
        index++;
      end
      for (int i = 0; i < 8; i++) begin
        word          = random_word() | {64'h0, {8{24'h000001}}};
        word[255:192] = '0;
        word[255:252] = TYPE_AUDIO;
        word[244:240] = 5'(4 * group_order[i] + i % 4);
        word[233:224] = 10'(8 * row);
        u_source.add_packet(at + index, at + index + 2000, word);
        index++;
      end
    end

    source_enable = 1'b1;
    waited        = 0;
    while (!u_source.done() && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (!u_source.done()) fail("packets that fill the memories were not taken");
    repeat (2500) @(posedge clk);
    source_enable = 1'b0;
  endtask

  function automatic void check_result(input logic [127:0] status, input logic [32:0] expected_map);
    if (status[0] !== 1'b1 || status[35] !== 1'b0) begin
      fail($sformatf("MBIST register %h, expected done and not busy", status[35:0]));
    end else if (status[34:2] !== expected_map || status[1] !== (expected_map != 0)) begin
      fail($sformatf("MBIST fail map %h fail %b, expected map %h", status[34:2], status[1], expected_map));
    end
  endfunction

  // Both peaks of every object's audio must lie within RAIL_GAP of the rails
  function automatic void virus_report();
    int high_min;
    int low_max;
    high_min = SAMPLE_HIGH;
    low_max  = SAMPLE_LOW;
    for (int obj = 0; obj < OBJECTS; obj++) begin
      $display("virus: object %0d, %0d audio beats, samples %0d to %0d", obj, audio_beats[obj], sample_min[obj],
               sample_max[obj]);
      if (audio_beats[obj] == 0) begin
        fail($sformatf("object %0d received no audio", obj));
      end else if (sample_max[obj] < SAMPLE_HIGH - RAIL_GAP || sample_min[obj] > SAMPLE_LOW + RAIL_GAP) begin
        fail($sformatf("object %0d peaks at %0d and %0d, more than %0d from a rail of full scale", obj,
                       sample_min[obj], sample_max[obj], RAIL_GAP));
      end
      if (sample_max[obj] < high_min) high_min = sample_max[obj];
      if (sample_min[obj] > low_max) low_max = sample_min[obj];
    end
    $display("FIGURE virus_sample_high_min %0d", high_min);
    $display("FIGURE virus_sample_low_max %0d", low_max);
    if (virus_from_ns < 0.0 || virus_to_ns < 0.0) begin
      fail("the run ended before its last expected frame, so the power window was not measured");
    end else begin
      $display("FIGURE virus_from_ns %0.1f", virus_from_ns);
      $display("FIGURE virus_to_ns %0.1f", virus_to_ns);
    end
  endfunction

  // ==========================================================================
  // Tests with case files and no resets
  // ==========================================================================
  task automatic step_ready_to_beat(input int bank, input int beat);
    int guard;
    guard = 0;
    while (u_sink.current_bank == bank && u_sink.next_beat < beat && guard < 4 * BEATS) begin
      #(0.25 * period_ns);
      hold = 1'b0;
      @(posedge clk);
      #(0.25 * period_ns);
      hold = 1'b1;
      repeat (2) @(posedge clk);
      guard++;
    end
  endtask

  // Frame 0 under random stalls, frame 1 held over a frame start and cut
  // short, frame 2 held on its last beat over a frame start and so sent whole,
  // frame 4 held for two frames, which drops the rest of it and all of frame 5.
  task automatic backpressure_schedule();
    bit ok;
    if (u_sink.frames < 8) begin
      fail($sformatf("the back-pressure case has %0d frames, its schedule needs 8", u_sink.frames));
      return;
    end
    stall_percent = 50;
    wait_for_beat(0, 127, ok);
    stall_percent = 0;

    wait_for_beat(1, 100, ok);
    #(0.25 * period_ns);
    hold = 1'b1;
    repeat (11000) @(posedge clk);
    #(0.25 * period_ns);
    hold = 1'b0;

    wait_for_beat(2, 120, ok);
    #(0.25 * period_ns);
    hold = 1'b1;
    repeat (2) @(posedge clk);
    step_ready_to_beat(2, BEATS - 1);
    while (frame_index < 4) @(posedge clk);
    repeat (50) @(posedge clk);
    #(0.25 * period_ns);
    hold = 1'b0;

    stall_percent = 50;
    wait_for_beat(3, 127, ok);
    stall_percent = 0;

    wait_for_beat(4, 90, ok);
    #(0.25 * period_ns);
    hold = 1'b1;
    repeat (2 * FRAME_LONG) @(posedge clk);
    #(0.25 * period_ns);
    hold = 1'b0;
  endtask

  task automatic run_cases();
    bit ok;
    find_segments();
    if (segments == 0) return;
    power_on(0, ok);
    for (int k = 0; k < segments && ok; k++) begin
      if (k > 0) begin
        @(posedge clk);
        #(0.3 * period_ns);
        clk_reset(k, ok);
        if (!ok) break;
      end
      wait_cycle_zero(ok);
      if (!ok) break;
      if (test_name == "backpressure") begin
        fork
          backpressure_schedule();
          finish_segment(branch_ok);
        join
        ok = branch_ok;
      end else begin
        finish_segment(ok);
      end
      u_sink.summary();
    end

    if (virus_run()) begin
      if (u_sink.max_interval == 0) begin
        fail("fewer than two frames were sent, so frame_cycles was not measured");
      end else begin
        $display("FIGURE frame_cycles %0d", u_sink.max_interval);
        if (u_sink.max_interval > FRAME_LONG) begin
          fail($sformatf("first beats %0d cycles apart, more than %0d", u_sink.max_interval, FRAME_LONG));
        end
      end
      if (latency_count == 0) begin
        fail("no audio beat was accepted in the frame before its first position, so latency_frames was not measured");
      end else begin
        $display("latency: %0d beats measured, %0d to %0d frames", latency_count, latency_min, latency_max);
        $display("FIGURE latency_frames %0d", latency_max);
        if (latency_min != 2 || latency_max != 2) begin
          fail($sformatf("latency %0d to %0d frames, expected 2", latency_min, latency_max));
        end
      end
      virus_report();
    end
    if (test_name == "pattern") begin
      u_sink.pattern_report();
    end
    if (test_name == "backpressure" && ok) begin
      if (u_sink.drops_before(u_sink.frames) != 8'd3 || !u_sink.complete[2]) begin
        fail($sformatf("%0d frames dropped (frame 2 whole: %b), the schedule drops frames 1, 4 and 5",
                       u_sink.drops_before(u_sink.frames), u_sink.complete[2]));
      end
    end
  endtask

  // ==========================================================================
  // Reset tests
  // ==========================================================================
  // rst_n alone in mid-traffic, during a bypass scan that must not notice it.
  // The last segment runs with the reset synchroniser bypassed.
  task automatic run_reset_clk();
    bit           ok;
    int           waited;
    logic [3:0]   ir;
    logic [127:0] captured;
    find_segments();
    if (segments == 0) return;
    if (segments < 2) begin
      fail("reset_clk needs a segment before and after the reset");
      return;
    end
    power_on(0, ok);
    u_tap.scan_ir(IR_BYPASS, ir);
    for (int k = 0; k < segments && ok; k++) begin
      wait_cycle_zero(ok);
      if (!ok) break;
      if (k == segments - 1) begin
        finish_segment(ok);
        u_sink.summary();
        break;
      end
      wait_for_beat(u_sink.frames / 2, BEATS / 2, ok);
      if (!ok) break;
      u_sink.summary();
      test_mode_next = (k + 1 == segments - 1);
      fork
        u_tap.bypass_stream(64);
        begin
          repeat (16) @(posedge tck);
          @(posedge clk);
          #(0.3 * period_ns);
          clk_reset(k + 1, branch_ok);
        end
      join
      ok = branch_ok;
      u_tap.scan_ir(IR_IDCODE, ir);
      if (ir !== IR_CAPTURE) fail($sformatf("IR captured %b after rst_n", ir));
      u_tap.scan_dr(32, '0, captured);
      if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE read %h after rst_n", captured[31:0]));
      u_tap.scan_ir(IR_BYPASS, ir);
    end
    if (!ok) return;

    // Test-mode reset with a beat on offer, then back through the synchroniser
    if (test_mode !== 1'b1) fail("the last reset_clk segment did not run in test mode");
    waited = 0;
    do begin
      @(posedge clk);
      #(0.3 * period_ns);
      waited++;
    end while (drv_valid !== 1'b1 && waited < 2 * FRAME_LONG);
    if (drv_valid !== 1'b1) fail("no driver beat on offer for the test-mode reset");
    test_mode_next = 1'b0;
    clk_reset(-1, ok);
    wait_cycle_zero(ok);
  endtask

  // trst_n alone in mid-traffic, while the TAP shifts; rendering must not notice it
  task automatic run_reset_tck();
    bit         ok;
    logic [3:0] ir;
    find_segments();
    if (segments == 0) return;
    power_on(0, ok);
    for (int k = 0; k < segments && ok; k++) begin
      if (k > 0) begin
        @(posedge clk);
        #(0.3 * period_ns);
        clk_reset(k, ok);
        if (!ok) break;
      end
      wait_cycle_zero(ok);
      if (!ok) break;
      u_tap.scan_ir(IR_BYPASS, ir);
      wait_for_beat(u_sink.frames / 2, BEATS / 2, ok);
      if (!ok) break;
      u_tap.enter_shift_dr();
      u_tap.idle(2 + random_below(4));
      #(0.1 + 0.0173 * random_below(2200));
      tap_reset(1'b1);
      finish_segment(ok);
      u_sink.summary();
      if (ok && u_sink.drops_before(u_sink.frames) != 0) begin
        fail("frames dropped around trst_n");
      end
    end
  endtask

  // Both resets at once from a random point, with random stalls and a random TAP state
  task automatic run_reset_both();
    bit         ok;
    logic [3:0] ir;
    logic [3:0] codes [4];
    codes[0] = IR_IDCODE;
    codes[1] = IR_BYPASS;
    codes[2] = 4'b0101;
    codes[3] = 4'b0000;
    find_segments();
    if (segments == 0) return;
    if (segments < 2) begin
      fail("reset_both needs a segment before and after the reset");
      return;
    end
    u_tap.seed(random_state);
    power_on(0, ok);
    for (int k = 0; k < segments && ok; k++) begin
      int bank;
      int beat;
      int delay;
      wait_cycle_zero(ok);
      if (!ok) break;
      if (k == segments - 1) begin
        finish_segment(ok);
        u_sink.summary();
        break;
      end
      u_sink.seed(random_state ^ 32'(k));
      stall_percent = 25;
      u_tap.scan_ir(codes[random_below(4)], ir);
      bank  = random_below(u_sink.frames > 1 ? u_sink.frames - 1 : 1);
      beat  = random_below(BEATS);
      delay = random_below(FRAME_SHORT);
      $display("reset_both: segment %0d, resets after beat %0d of frame %0d and %0d cycles", k, beat, bank, delay);
      wait_for_beat(bank, beat, ok);
      if (!ok) break;
      repeat (delay) @(posedge clk);
      u_tap.random_walk(1 + random_below(12));
      #(0.00173 * random_below(23000));
      fork
        clk_reset(k + 1, branch_ok);
        tap_reset(1'b1);
      join
      ok            = branch_ok;
      stall_percent = 0;
    end
  endtask

  // The function is held hold_cycles after the Update-DR falling edge. A
  // reset that begins after that must abandon the run, and no new run may
  // follow. A reset that meets the request on its way may drop it or let it
  // run, as long as busy and done agree with the function being held.
  task automatic transfer_clk_reset(input int offset, input int hold_cycles, inout string outcomes);
    bit           ok;
    bit           held;
    int           exits_seen;
    logic [127:0] status;
    exits_seen = u_tap.exit1_count;
    fork
      u_tap.scan_dr(MBIST_BITS, 128'd1, branch_status);
      begin
        realtime update_at;
        wait (u_tap.exit1_count != exits_seen);
        update_at = u_tap.exit1_time + 1.5 * TCK_PERIOD_NS;
        wait_until(offset < 0 ? update_at + offset * period_ns : update_at);
        if (ready_watch && ready_fell) fail("obj_ready fell while the function was idle");
        wait_until(update_at + offset * period_ns);
        clk_reset(-1, ok);
      end
    join
    check_idle(branch_status, $sformatf("before the start at offset %0d", offset));
    wait_ready(init_cycles + hold_cycles + 200, ok);
    held = !ok;
    if (held) begin
      u_tap.scan_dr(MBIST_BITS, '0, status);
      if (status[35] !== 1'b1 && status[0] !== 1'b1) begin
        fail($sformatf("rst_n at offset %0d left the function held with MBIST register %h", offset, status[35:0]));
      end else if (status[0] === 1'b1) begin
        check_result(status, '0);
      end
      if (offset >= hold_cycles + 2) begin
        fail($sformatf("rst_n %0d cycles after the start update, after the run had started, was followed by a new run",
                       offset));
      end
      @(posedge clk);
      #(0.3 * period_ns);
      clk_reset(-1, ok);
      wait_cycle_zero(ok);
    end
    outcomes    = {outcomes, held ? "R" : "-"};
    ready_watch = 1'b1;
    ready_fell  = 1'b0;
  endtask

  task automatic transfer_tck_reset(input int offset, inout int runs, inout string outcomes);
    bit           ok;
    int           exits_seen;
    logic [3:0]   ir;
    logic [127:0] status;
    int           polls;
    ready_watch = 1'b1;
    ready_fell  = 1'b0;
    exits_seen  = u_tap.exit1_count;
    fork
      u_tap.scan_dr(MBIST_BITS, 128'd1, branch_status);
      begin
        wait (u_tap.exit1_count != exits_seen);
        wait_until(u_tap.exit1_time + 1.5 * TCK_PERIOD_NS + offset * period_ns);
        u_tap.reset_pulse(TCK_PERIOD_NS, 1'b0);
        u_tap.scan_ir_from_reset(IR_MBIST, ir);
      end
    join
    check_idle(branch_status, $sformatf("before the start at offset %0d", offset));
    if (ir !== IR_CAPTURE) fail($sformatf("IR captured %b in the first access after trst_n", ir));
    repeat (300) @(posedge clk);
    u_tap.scan_dr(MBIST_BITS, '0, status);
    if (status[35] === 1'b1 || status[0] === 1'b1) begin
      runs++;
      if (obj_ready !== 1'b0) fail($sformatf("MBIST register %h but the function is not held", status[35:0]));
      if (runs == 1) begin
        if (status[0] !== 1'b1) mbist_wait(status, polls);
        check_result(status, '0);
      end
      ready_watch = 1'b0;
      @(posedge clk);
      #(0.3 * period_ns);
      clk_reset(-1, ok);
      wait_cycle_zero(ok);
      outcomes = {outcomes, "R"};
    end else begin
      if (ready_fell) fail($sformatf("obj_ready fell with no MBIST run, trst_n at offset %0d", offset));
      outcomes = {outcomes, "-"};
    end
    ready_watch = 1'b0;
  endtask

  // rst_n, then trst_n, in each cycle from just before the Update-DR of an
  // MBIST start until the function is held, then a clean run of the case
  task automatic run_reset_xfer();
    bit           ok;
    logic [3:0]   ir;
    logic [127:0] status;
    longint       update_edge;
    int           hold_cycles;
    int           polls;
    int           runs;
    string        outcomes;
    find_segments();
    power_on(-1, ok);
    wait_cycle_zero(ok);
    u_tap.scan_ir(IR_MBIST, ir);

    // Cycles from the Update-DR falling edge to the function being held
    mbist_start(update_edge);
    while (obj_ready !== 1'b0 && edges - update_edge < HOLD_LIMIT) @(posedge clk);
    hold_cycles = int'(edges - update_edge);
    if (obj_ready !== 1'b0) fail($sformatf("obj_ready still high %0d cycles after an MBIST start", HOLD_LIMIT));
    $display("reset_xfer: function held %0d cycles after the start update", hold_cycles);
    mbist_wait(status, polls);
    check_result(status, '0);
    @(posedge clk);
    #(0.3 * period_ns);
    clk_reset(-1, ok);
    wait_cycle_zero(ok);
    ready_watch = 1'b1;
    ready_fell  = 1'b0;

    outcomes = "";
    for (int offset = TRANSFER_FIRST; offset <= hold_cycles + TRANSFER_MARGIN; offset++) begin
      transfer_clk_reset(offset, hold_cycles, outcomes);
    end
    u_tap.scan_dr(MBIST_BITS, '0, status);
    check_idle(status, "after the last rst_n");
    if (ready_fell) fail("obj_ready fell while the function was idle");
    ready_watch = 1'b0;
    $display("reset_xfer: rst_n at %0d to %0d cycles from the start update (R: the run went ahead): %s",
             TRANSFER_FIRST, hold_cycles + TRANSFER_MARGIN, outcomes);

    runs     = 0;
    outcomes = "";
    for (int offset = TRANSFER_FIRST; offset <= hold_cycles + TRANSFER_MARGIN; offset++) begin
      transfer_tck_reset(offset, runs, outcomes);
    end
    $display("reset_xfer: trst_n at %0d to %0d cycles from the start update (R: the run went ahead): %s",
             TRANSFER_FIRST, hold_cycles + TRANSFER_MARGIN, outcomes);

    for (int k = 0; k < segments && ok; k++) begin
      @(posedge clk);
      #(0.3 * period_ns);
      clk_reset(k, ok);
      if (!ok) break;
      wait_cycle_zero(ok);
      if (!ok) break;
      finish_segment(ok);
      u_sink.summary();
    end
  endtask

  // ==========================================================================
  // TAP and MBIST tests
  // ==========================================================================
  task automatic run_tap();
    bit           ok;
    logic [3:0]   ir;
    logic [127:0] pattern;
    logic [127:0] captured;
    u_tap.seed(random_state);
    power_on(-1, ok);
    wait_cycle_zero(ok);
    ready_watch = 1'b1;
    ready_fell  = 1'b0;
    for (int i = 0; i < 4; i++) begin
      random_state = next_random(random_state);
      pattern[32 * i +: 32] = random_state;
    end

    // IDCODE, 32 bits
    u_tap.scan_ir(IR_IDCODE, ir);
    if (ir !== IR_CAPTURE) fail($sformatf("IR captured %b", ir));
    u_tap.scan_dr(64, pattern, captured);
    if (captured[31:0] !== IDCODE || captured[63:32] !== pattern[31:0]) begin
      fail($sformatf("IDCODE scan of 64 bits read %h, expected %h then the shifted bits", captured[63:0], IDCODE));
    end

    // BYPASS, one bit capturing 0
    u_tap.scan_ir(IR_BYPASS, ir);
    if (ir !== IR_CAPTURE) fail($sformatf("IR captured %b", ir));
    u_tap.scan_dr(40, pattern, captured);
    if (captured[0] !== 1'b0 || captured[39:1] !== pattern[38:0]) begin
      fail($sformatf("BYPASS scan read %h for %h", captured[39:0], pattern[39:0]));
    end

    // Every unlisted code selects BYPASS
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST || code == IR_BYPASS) continue;
      u_tap.scan_ir(4'(code), ir);
      u_tap.scan_dr(9, pattern >> code, captured);
      if (captured[0] !== 1'b0 || captured[8:1] !== 8'(pattern >> code)) begin
        fail($sformatf("IR %b: scan read %h, expected the bypass register", 4'(code), captured[8:0]));
      end
    end

    // MBIST register length, with bit 0 clear at the update
    u_tap.scan_ir(IR_MBIST, ir);
    pattern[8] = 1'b0;
    u_tap.scan_dr(MBIST_BITS + 8, pattern, captured);
    check_idle(captured, "before any run");
    if (captured[MBIST_BITS +: 8] !== pattern[7:0]) begin
      fail($sformatf("MBIST register is not %0d bits long", MBIST_BITS));
    end

    // Pause-IR and Pause-DR
    u_tap.scan_ir_paused(IR_IDCODE, 3, ir);
    if (ir !== IR_CAPTURE) fail($sformatf("IR captured %b through Pause-IR", ir));
    u_tap.scan_dr_paused(32, 12, 5, '0, captured);
    if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE read %h through Pause-DR", captured[31:0]));

    // Test-Logic-Reset by tms from wandering states selects IDCODE
    for (int i = 0; i < 6; i++) begin
      u_tap.scan_ir(IR_BYPASS, ir);
      u_tap.random_walk(1 + random_below(20));
      u_tap.reset_by_tms();
      u_tap.scan_dr(32, '0, captured);
      if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE read %h after five tms cycles high", captured[31:0]));
    end

    // trst_n while shifting
    u_tap.scan_ir(IR_BYPASS, ir);
    u_tap.enter_shift_dr();
    u_tap.idle(3);
    #(0.1 + 0.0173 * random_below(2200));
    tap_reset(1'b1);

    // No TAP access reached the function
    u_tap.scan_ir(IR_MBIST, ir);
    u_tap.scan_dr(MBIST_BITS, '0, captured);
    check_idle(captured, "after the TAP tests");
    if (ready_fell) fail("obj_ready fell during TAP accesses");
    ready_watch = 1'b0;
    planted_faults();
  endtask

  // Faults that only some March elements find: a bit stuck at 0 needs the
  // reads of ones, and the coupling fault needs a descending element. Each
  // faulty macro is named in +fault_map, so an engine that skips an element
  // leaves its bit clear.
  task automatic planted_faults();
    bit           ok;
    longint       update_edge;
    logic [127:0] status;
    int           polls;
    if (low_text == "" && couple_text == "" && fault_text == "") begin
      if (planted_map != '0) fail("+fault_map given without a fault");
      return;
    end
    if (planted_map == '0) begin
      fail("planted faults need +fault_map=<macros, hex>");
      return;
    end
    $display("mbist: faults planted (stuck at 0: %s, coupled: %s, stuck at 1: %s), expected map %h",
             low_text, couple_text, fault_text, planted_map);
    mbist_start(update_edge);
    check_idle(branch_status, "before the run with planted faults");
    expect_hold();
    mbist_wait(status, polls);
    check_result(status, planted_map);
    $display("mbist: register %h after the run with planted faults", status[35:0]);
    @(posedge clk);
    #(0.3 * period_ns);
    clk_reset(-1, ok);
    wait_cycle_zero(ok);
    u_tap.scan_dr(MBIST_BITS, '0, status);
    check_idle(status, "after rst_n");
  endtask

  task automatic run_mbist();
    bit           ok;
    logic [3:0]   ir;
    logic [127:0] status;
    logic [32:0]  expected_map;
    longint       update_edge;
    longint       first_run;
    longint       second_run;
    int           polls;
    int           not_done_at [2];
    int           done_at [2];
    int           busy_bound;
    int           done_bound;
    int           latest_done;
    expected_map = '0;
    if (test_name == "mbist_fault") begin
      if (fault_text == "" || fault_bit < 0 || fault_count < 1 || fault_bit + fault_count > MACROS) begin
        fail("mbist_fault needs +mem_fault=<instance text> and +fault_bit=<first macro>, +fault_count=<macros>");
        return;
      end
      for (int macro = fault_bit; macro < fault_bit + fault_count; macro++) begin
        expected_map[macro] = 1'b1;
      end
      $display("mbist: fault injected where the path holds %s, expected in macros %0d to %0d", fault_text, fault_bit,
               fault_bit + fault_count - 1);
    end else if (fault_text != "" || low_text != "" || couple_text != "") begin
      fail("+mem_fault, +mem_fault0 or +mem_couple given to a run that expects MBIST to pass");
    end
    power_on(-1, ok);
    wait_cycle_zero(ok);
    fill_memories();
    u_tap.scan_ir(IR_MBIST, ir);
    if (ir !== IR_CAPTURE) fail($sformatf("IR captured %b", ir));
    u_tap.scan_dr(MBIST_BITS, '0, status);
    check_idle(status, "after reset");

    mbist_start(update_edge);
    check_idle(branch_status, "before the first run");
    expect_hold();
    u_tap.idle(8);
    if (test_name == "mbist") begin
      mbist_wait_done(update_edge, first_run, not_done_at[0], done_at[0]);
    end
    mbist_wait(status, polls);
    check_result(status, expected_map);
    $display("mbist: register %h after the run", status[35:0]);

    // A second run, with a start while busy that must be ignored
    if (test_name == "mbist") begin
      $display("mbist: run of %0d clk cycles from the update to the read of done", first_run);
      mbist_start(update_edge);
      if (branch_status[0] !== 1'b1 || branch_status[35] !== 1'b0) begin
        fail($sformatf("MBIST register %h before the second run, expected the first result", branch_status[35:0]));
      end
      if (first_run > 2400) begin
        u_tap.scan_dr(MBIST_BITS, 128'd1, status);
        if (status[35] !== 1'b1 || status[0] !== 1'b0) begin
          fail($sformatf("MBIST register %h during the second run, expected busy", status[35:0]));
        end
      end else begin
        $display("mbist: run too short to place a start inside it, that check skipped");
      end
      mbist_wait_done(update_edge, second_run, not_done_at[1], done_at[1]);
      mbist_wait(status, polls);
      check_result(status, '0);
      if (second_run > first_run + 600 || second_run < first_run - 600) begin
        fail($sformatf("second run took %0d cycles against %0d, so a start while busy was not ignored",
                       second_run, first_run));
      end

      // Run length within 5% of the nominal, from the captures either side
      // of done in both runs. Done reaches the register through the tck
      // synchroniser, which adds up to DONE_SYNC_TCK tck cycles.
      busy_bound  = (not_done_at[0] > not_done_at[1]) ? not_done_at[0] : not_done_at[1];
      done_bound  = (done_at[0] < done_at[1]) ? done_at[0] : done_at[1];
      latest_done = MBIST_CYCLES + MBIST_SPREAD + int'(DONE_SYNC_TCK * TCK_PERIOD_NS / period_ns);
      $display("mbist: done rose between %0d and %0d clk cycles after the update", busy_bound, done_bound);
      if (busy_bound >= done_bound) begin
        fail($sformatf("the two runs differ in length: busy at %0d in one, done at %0d in the other", busy_bound, done_bound));
      end
      if (done_bound < MBIST_CYCLES - MBIST_SPREAD || busy_bound > latest_done) begin
        fail($sformatf("MBIST run done between %0d and %0d cycles, expected %0d to %0d",
                       busy_bound, done_bound, MBIST_CYCLES - MBIST_SPREAD, latest_done));
      end
    end

    // rst_n releases the function and clears the result
    @(posedge clk);
    #(0.3 * period_ns);
    clk_reset(-1, ok);
    wait_cycle_zero(ok);
    u_tap.scan_dr(MBIST_BITS, '0, status);
    check_idle(status, "after rst_n");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    wait (options_read);
    $display("test %s, seed %0d, clk period %0.6f ns", test_name, seed, period_ns);
    case (test_name)
      "workload", "virus_bad", "review", "pattern", "backpressure", "updates": run_cases();
      "reset_clk":                                                             run_reset_clk();
      "reset_tck":                                                             run_reset_tck();
      "reset_both":                                                            run_reset_both();
      "reset_xfer":                                                            run_reset_xfer();
      "tap":                                                                   run_tap();
      "mbist", "mbist_fault":                                                  run_mbist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
