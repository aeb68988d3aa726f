// ============================================================================
// wfs_tb_virus.sv : power-virus monitor on the partition ports
// ============================================================================
`timescale 1ns/1fs

// The sign-off bench may not reach inside the design, so this monitor is
// bound into it only in a build of its own. It reads the top's clock and
// timebase from the bench and nothing of the design but the ports of
// u_part0 to u_part3, which the netlists keep.
module wfs_tb_virus;
  import wfs_tb_pkg::*;

  localparam int PARTS         = 4;
  localparam int OBJECTS       = 32;
  localparam int PAIRS         = 8192;
  localparam int OBJECT_PAIRS  = 1024;
  localparam int TAPS          = 4;
  localparam int REQUEST_LAG   = 30;
  localparam int RESPONSE_LAG  = 6;
  localparam int EVALUATE      = 8240;
  localparam int CLAMP_STEP    = 16;
  localparam int STEP_BOUND    = 29;
  localparam int VIRUS_FRAMES  = 3;
  localparam int FAULT_PART    = 1;
  localparam int DELAY_FRAME   = 2;
  localparam int OBJECT_FRAME  = 4;
  localparam int FAULT_PAIR    = 4096;
  localparam int FAULT_PAIRS   = 32;
  localparam int FAULT_DELAY   = 1012;
  localparam int FAULT_OBJECT  = (((FAULT_PAIR >> 8) + 8 * FAULT_PART) % OBJECTS) ^ 1;

  // ==========================================================================
  // Partition ports
  // ==========================================================================
  logic                frame_start    [PARTS];
  logic                source_valid   [PARTS];
  logic [4:0]          source_object  [PARTS];
  logic [18:0]         source_x       [PARTS];
  logic [18:0]         source_y       [PARTS];
  logic [18:0]         source_z       [PARTS];
  logic [15:0]         source_gain    [PARTS];
  logic                request_valid  [PARTS];
  logic [4:0]          request_object [PARTS];
  logic [17:0]         request_delay  [PARTS];
  logic                response_valid [PARTS];
  logic [24*TAPS-1:0]  response_data  [PARTS];

`define WFS_TB_VIRUS_PORTS(p) \
  assign frame_start[p]    = wfs_tb.dut.u_part``p``.frm_start; \
  assign source_valid[p]   = wfs_tb.dut.u_part``p``.src_valid; \
  assign source_object[p]  = wfs_tb.dut.u_part``p``.src_obj; \
  assign source_x[p]       = wfs_tb.dut.u_part``p``.src_pos_x; \
  assign source_y[p]       = wfs_tb.dut.u_part``p``.src_pos_y; \
  assign source_z[p]       = wfs_tb.dut.u_part``p``.src_pos_z; \
  assign source_gain[p]    = wfs_tb.dut.u_part``p``.src_gain; \
  assign request_valid[p]  = wfs_tb.dut.u_part``p``.win_req_valid; \
  assign request_object[p] = wfs_tb.dut.u_part``p``.win_req_obj; \
  assign request_delay[p]  = {wfs_tb.dut.u_part``p``.win_req_delay, wfs_tb.dut.u_part``p``.win_req_frac}; \
  assign response_valid[p] = wfs_tb.dut.u_part``p``.win_rsp_valid; \
  assign response_data[p]  = wfs_tb.dut.u_part``p``.win_rsp_data;

  `WFS_TB_VIRUS_PORTS(0)
  `WFS_TB_VIRUS_PORTS(1)
  `WFS_TB_VIRUS_PORTS(2)
  `WFS_TB_VIRUS_PORTS(3)
`undef WFS_TB_VIRUS_PORTS

  // ==========================================================================
  // State
  // ==========================================================================
  bit     watching;
  bit     reported;
  longint falls;
  int     frame = -1;
  bit     evaluated;

  // Object parameters held by each partition
  int held_object   [PARTS];
  int held_position [PARTS][3];
  int held_gain     [PARTS];

  // Pairs of the frame in progress
  int pairs        [PARTS];
  int strays       [PARTS];
  int starts       [PARTS];
  int ring         [PARTS][8];
  int last_delay   [PARTS][PAIRS];
  int last_frame   [PARTS][PAIRS];

  // Objects of the frame in progress and the one before
  int position        [OBJECTS][3];
  int position_parts  [OBJECTS];
  bit position_split  [OBJECTS];
  int previous        [OBJECTS][3];
  int previous_frame  [OBJECTS];
  int audible         [OBJECTS];
  int compared        [OBJECTS];
  int worst           [OBJECTS];
  int windows         [OBJECTS];
  int silent          [OBJECTS];
  int frame_step_max;

  // Results over the measured frames
  int measured     = 0;
  int virus_frames = 0;
  int pairs_min    = PAIRS;
  int slew_min     = OBJECTS;
  int noise_min    = OBJECTS;
  int step_max     = 0;

  initial begin
    for (int p = 0; p < PARTS; p++) begin
      held_object[p] = -1;
      for (int i = 0; i < 8; i++) ring[p][i] = -1;
      for (int n = 0; n < PAIRS; n++) last_frame[p][n] = -2;
    end
    for (int obj = 0; obj < OBJECTS; obj++) previous_frame[obj] = -2;
  end

  function automatic int scheduled(input int part, input int pair);
    return ((pair >> 8) + 8 * part) % OBJECTS;
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  function automatic void begin_frame(input int index);
    for (int obj = 0; obj < OBJECTS; obj++) begin
      if (frame >= 0 && position_parts[obj] == PARTS && !position_split[obj]) begin
        previous[obj]       = position[obj];
        previous_frame[obj] = frame;
      end
      position_parts[obj] = 0;
      position_split[obj] = 1'b0;
      audible[obj]        = 0;
      compared[obj]       = 0;
      worst[obj]          = 0;
      windows[obj]        = 0;
      silent[obj]         = 0;
    end
    for (int p = 0; p < PARTS; p++) begin
      pairs[p]  = 0;
      strays[p] = 0;
      starts[p] = 0;
    end
    frame_step_max = 0;
    frame          = index;
    evaluated      = 1'b0;
  endfunction

  // An object is at the slew limit when its position stepped by exactly one
  // unit on every axis and its worst pair's delay moved by 1/16 sample up to
  // the bound of 0.116 sample.
  function automatic bit at_limit(input int obj);
    if (previous_frame[obj] != frame - 1 || position_parts[obj] != PARTS || position_split[obj]) return 1'b0;
    for (int axis = 0; axis < 3; axis++) begin
      if (magnitude(position[obj][axis] - previous[obj][axis]) != 1) return 1'b0;
    end
    return compared[obj] == OBJECT_PAIRS && worst[obj] >= CLAMP_STEP && worst[obj] <= STEP_BOUND;
  endfunction

  function automatic bit has_audio(input int obj);
    return audible[obj] == PARTS && windows[obj] == OBJECT_PAIRS && silent[obj] == 0;
  endfunction

  function automatic void evaluate();
    int    fewest;
    int    slew;
    int    noise;
    string misses;
    string note;
    evaluated = 1'b1;
    note      = (frame == 0) ? " (not measured)" : "";
    fewest    = PAIRS;
    slew      = 0;
    noise     = 0;
    for (int p = 0; p < PARTS; p++) begin
      if (starts[p] != 1) pairs[p] = 0;
      if (pairs[p] < fewest) fewest = pairs[p];
    end
    for (int obj = 0; obj < OBJECTS; obj++) begin
      if (at_limit(obj)) slew++;
      if (has_audio(obj)) noise++;
    end
    $display("virus: frame %0d%s pairs %0d %0d %0d %0d (stray %0d %0d %0d %0d), %0d objects at the slew limit, %0d with audio in every window, delay steps up to %0d/256 sample",
             frame, note, pairs[0], pairs[1], pairs[2], pairs[3], strays[0],
             strays[1], strays[2], strays[3], slew, noise, frame_step_max);
    for (int obj = 0; obj < OBJECTS; obj++) begin
      if (frame > 0 && !at_limit(obj)) begin
        $display("virus: frame %0d object %0d not at the slew limit: steps %0d %0d %0d, worst pair %0d/256 sample over %0d pairs",
                 frame, obj, position[obj][0] - previous[obj][0], position[obj][1] - previous[obj][1],
                 position[obj][2] - previous[obj][2], worst[obj], compared[obj]);
      end
      if (frame > 0 && !has_audio(obj)) begin
        $display("virus: frame %0d object %0d: %0d of %0d windows, %0d silent samples, audible in %0d partitions",
                 frame, obj, windows[obj], OBJECT_PAIRS, silent[obj], audible[obj]);
      end
    end

    // Frame 0 has no frame before it to measure the slew against
    if (frame == 0) return;
    measured++;
    if (fewest < pairs_min) pairs_min = fewest;
    if (slew < slew_min) slew_min = slew;
    if (noise < noise_min) noise_min = noise;
    if (frame_step_max > step_max) step_max = frame_step_max;
    misses = "";
    if (fewest != PAIRS) misses = {misses, $sformatf(" pairs issued (fewest %0d)", fewest)};
    if (slew != OBJECTS) misses = {misses, $sformatf(" slew limit (%0d objects)", slew)};
    if (noise != OBJECTS) misses = {misses, $sformatf(" audio in every window (%0d objects)", noise)};
    if (misses == "") begin
      virus_frames++;
    end else begin
      wfs_tb.fail($sformatf("power virus frame %0d misses:%s", frame, misses));
    end
  endfunction

  function automatic void summary();
    reported = 1'b1;
    $display("virus: %0d of %0d measured frames met all three conditions", virus_frames, measured);
    $display("FIGURE virus_frames %0d", virus_frames);
    $display("FIGURE virus_pairs_min %0d", pairs_min);
    $display("FIGURE virus_slew_objects_min %0d", slew_min);
    $display("FIGURE virus_noise_objects_min %0d", noise_min);
    $display("FIGURE virus_delay_step_max %0d", step_max);
    if (virus_frames < VIRUS_FRAMES) begin
      wfs_tb.fail($sformatf("power virus held in %0d frames, fewer than %0d", virus_frames, VIRUS_FRAMES));
    end
  endfunction

  // ==========================================================================
  // Observation
  // ==========================================================================
  // Every port changes after a rising edge, so the falling edge sees it settled.
  always @(negedge wfs_tb.clk) begin
    int cycle;
    int pair;
    int obj;
    int back;
    int value;
    int step;

    if (falls == 0) watching = wfs_tb.virus_run();
    falls++;
    cycle = wfs_tb.frame_cycle;

    if (watching && wfs_tb.rst_n === 1'b1) begin
      if (wfs_tb.running && cycle == 0 && wfs_tb.frame_index != frame) begin
        begin_frame(wfs_tb.frame_index);
      end

      for (int p = 0; p < PARTS; p++) begin
        // Frame start, in cycle 0 of every frame
        if (frame_start[p] === 1'b1) begin
          if (wfs_tb.running && cycle == 0) starts[p]++;
          else strays[p]++;
        end

        // Parameters in use from each slot start
        if (wfs_tb.running && cycle < PAIRS && cycle % 256 == 0) begin
          obj = scheduled(p, cycle);
          if (held_object[p] == obj) begin
            if (position_parts[obj] > 0 && held_position[p] != position[obj]) position_split[obj] = 1'b1;
            position[obj] = held_position[p];
            position_parts[obj]++;
            if (held_gain[p] != 0) audible[obj]++;
          end
        end
        if (source_valid[p] === 1'b1) begin
          held_object[p]      = $isunknown(source_object[p]) ? -1 : int'(source_object[p]);
          held_position[p][0] = int'($signed(source_x[p]));
          held_position[p][1] = int'($signed(source_y[p]));
          held_position[p][2] = int'($signed(source_z[p]));
          held_gain[p]        = $isunknown(source_gain[p]) ? 0 : int'(source_gain[p]);
        end

        // Window of the request RESPONSE_LAG cycles back
        back = ring[p][(falls + 8 - RESPONSE_LAG) % 8];
        if (response_valid[p] === 1'b1) begin
          if (back < 0) begin
            strays[p]++;
          end else begin
            windows[back]++;
            for (int k = 0; k < TAPS; k++) begin
              if ($isunknown(response_data[p][24 * k +: 24]) || response_data[p][24 * k +: 24] == 24'd0) silent[back]++;
            end
          end
        end
        ring[p][falls % 8] = -1;

        // Request of pair n in its cycle, with its scheduled object
        if (request_valid[p] === 1'b1) begin
          pair = cycle - REQUEST_LAG;
          if (!wfs_tb.running || pair < 0 || pair >= PAIRS || $isunknown(request_object[p]) ||
              $isunknown(request_delay[p]) || int'(request_object[p]) != scheduled(p, pair)) begin
            strays[p]++;
          end else begin
            obj   = scheduled(p, pair);
            value = int'(request_delay[p]);
            pairs[p]++;
            ring[p][falls % 8] = obj;
            if (last_frame[p][pair] == frame - 1) begin
              step = magnitude(value - last_delay[p][pair]);
              compared[obj]++;
              if (step > worst[obj]) worst[obj] = step;
              if (step > frame_step_max) frame_step_max = step;
            end
            last_delay[p][pair] = value;
            last_frame[p][pair] = frame;
          end
        end
      end

      // The last frame of the case is measured before its beats are checked
      if (wfs_tb.running && cycle == EVALUATE && frame == wfs_tb.frame_index && !evaluated) begin
        evaluate();
        if (frame == wfs_tb.u_sink.frames - 1) summary();
      end
    end
  end

  final begin
    if (watching && !reported) begin
      $display("BENCH FAIL %s: the run ended before its last frame was measured as a power virus", wfs_tb.test_name);
    end
  end

  // ==========================================================================
  // Power window
  // ==========================================================================
  // +virus_window ends the run at the edge where the bench records
  // virus_to_ns, one clock period after it, so that activity recorded from
  // virus_from_ns on covers the measured frames and no more. Such a run
  // prints no verdict.
  initial begin
    if ($test$plusargs("virus_window")) begin
      wait (wfs_tb.virus_to_ns >= 0.0);
      $display("virus: run ended with the power window at %0.1f ns", $realtime);
      $finish;
    end
  end

  // ==========================================================================
  // Planted faults
  // ==========================================================================
  // +virus_fault gives 32 requests of one partition the largest delay in one
  // frame, and 32 requests another object of the same group in a later one.
  // Each force is released just before a rising edge, because a released
  // register keeps the forced value until it is next written.
  task automatic plant(input int index, input bit wrong_object);
    string what;
    what = wrong_object ? "another object" : "the largest delay";
    wait (wfs_tb.frame_index == index && wfs_tb.frame_cycle == REQUEST_LAG + FAULT_PAIR);
    #(0.25 * wfs_tb.period_ns);
    $display("virus: planted fault, partition %0d requests %0d to %0d of frame %0d with %s", FAULT_PART, FAULT_PAIR,
             FAULT_PAIR + FAULT_PAIRS - 1, index, what);
    if (wrong_object) force wfs_tb.dut.u_part1.win_req_obj = 5'(FAULT_OBJECT);
    else force wfs_tb.dut.u_part1.win_req_delay = 10'(FAULT_DELAY);
    repeat (FAULT_PAIRS - 1) @(posedge wfs_tb.clk);
    #(0.75 * wfs_tb.period_ns);
    if (wrong_object) release wfs_tb.dut.u_part1.win_req_obj;
    else release wfs_tb.dut.u_part1.win_req_delay;
  endtask

  initial begin
    if ($test$plusargs("virus_fault")) begin
      plant(DELAY_FRAME, 1'b0);
      plant(OBJECT_FRAME, 1'b1);
    end
  end

endmodule

bind wfs_tb wfs_tb_virus u_virus ();
