// ============================================================================
// wfs_tb_sink.sv : driver stream receiver and beat checker
// ============================================================================
`timescale 1ns/1fs

module wfs_tb_sink
  import wfs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         hold,
  input  int           stall_percent,
  input  longint       cycle,
  input  logic         running,
  input  int           frame_index,
  input  int           frame_cycle,
  input  int           frame_phase,
  input  logic         bank_due,
  input  logic         drv_valid,
  input  logic [255:0] drv_data,
  output logic         drv_ready
);

  localparam int EXPECT_MAX = 65536;
  localparam int FRAMES_MAX = 4096;

  logic [255:0] expected [0:EXPECT_MAX];
  int           frames;
  bit           loaded;

  // Bank state, by rendered frame
  bit     due          [FRAMES_MAX];
  bit     not_due      [FRAMES_MAX];
  bit     complete     [FRAMES_MAX];
  bit     closed       [FRAMES_MAX];
  bit     stalled      [FRAMES_MAX];
  bit     held_over    [FRAMES_MAX];
  int     phase_of     [FRAMES_MAX];
  longint fresh_offer  [FRAMES_MAX];
  longint first_taken  [FRAMES_MAX];

  // Stream state
  int           current_bank;
  int           next_beat;
  logic [7:0]   bank_drops;
  bit           pending;
  logic [255:0] held;
  int           offer_frame;
  int           offset;
  bit           offset_known;
  bit           was_running;
  int           last_frame;
  int           closed_upto;

  // Results
  int           resolved;
  int           dropped;
  int           beats_checked;
  int           mismatches;
  int           max_interval;
  int           errors;
  logic [31:0]  random_state;

  initial begin
    drv_ready    = 1'b1;
    frames       = 0;
    loaded       = 1'b0;
    errors       = 0;
    random_state = 32'h3C6E_F372;
    clear();
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL driver stream: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic void clear();
    for (int b = 0; b < FRAMES_MAX; b++) begin
      due[b]         = 1'b0;
      not_due[b]     = 1'b0;
      complete[b]    = 1'b0;
      closed[b]      = 1'b0;
      stalled[b]     = 1'b0;
      held_over[b]   = 1'b0;
      phase_of[b]    = -1;
      fresh_offer[b] = -1;
      first_taken[b] = -1;
    end
    current_bank  = -1;
    next_beat     = 0;
    bank_drops    = '0;
    pending       = 1'b0;
    held          = '0;
    offer_frame   = -1;
    offset        = 0;
    offset_known  = 1'b0;
    was_running   = 1'b0;
    last_frame    = -1;
    closed_upto   = 0;
    resolved      = 0;
    dropped       = 0;
    beats_checked = 0;
    mismatches    = 0;
    max_interval  = 0;
  endfunction

  function automatic void seed(input logic [31:0] value);
    random_state = next_random(value ^ 32'hD2A9_8B61);
  endfunction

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
  // Expected beats
  // ==========================================================================
  task automatic load(input string path, output bit ok);
    int    fd;
    int    lines;
    string line;
    ok     = 1'b0;
    loaded = 1'b0;
    frames = 0;
    clear();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("expected-beat file %s is missing", path));
      return;
    end
    lines = 0;
    while ($fgets(line, fd) > 0) begin
      if (data_line(line)) lines++;
    end
    $fclose(fd);
    if (lines == 0) begin
      fail($sformatf("expected-beat file %s is empty", path));
      return;
    end
    if (lines > EXPECT_MAX + 1) begin
      fail($sformatf("expected-beat file %s holds %0d lines, the testbench takes %0d", path, lines, EXPECT_MAX + 1));
      return;
    end
    $readmemh(path, expected, 0, lines - 1);
    frames = int'(expected[0][31:0]);
    if (frames == 0 || frames * BEATS != lines - 1 || frames > FRAMES_MAX - 2) begin
      fail($sformatf("expected-beat file %s declares %0d frames and holds %0d beats", path, frames, lines - 1));
      frames = 0;
      return;
    end
    $display("driver stream: %0d frames expected from %s", frames, path);
    loaded = 1'b1;
    ok     = 1'b1;
  endtask

  // ==========================================================================
  // Beat checks
  // ==========================================================================
  function automatic string header_text(input logic [255:0] beat);
    return $sformatf("first %b beat %0d frame %0d clamped %0d dropped %0d late %0d decode %0d spare %h",
                     beat[255], beat[254:248], beat[247:238], beat[237:222], beat[221:214],
                     beat[213:206], beat[205:198], beat[197:192]);
  endfunction

  function automatic void compare(input int bank, input int index, input logic [255:0] beat);
    logic [255:0] want;
    if (bank >= frames) return;
    want = expected[1 + bank * BEATS + index];
    beats_checked++;
    if ((beat & COMPARE_MASK) !== (want & COMPARE_MASK)) begin
      mismatches++;
      fail($sformatf("frame %0d beat %0d differs from the model", bank, index));
      if (beat[255:192] !== want[255:192]) begin
        $display("  got      %s", header_text(beat));
        $display("  expected %s", header_text(want));
      end
      for (int k = 0; k < 8; k++) begin
        if (beat[24 * k +: 24] !== want[24 * k +: 24]) begin
          $display("  driver %0d: got %0d, expected %0d", 8 * index + k,
                   $signed(beat[24 * k +: 24]), $signed(want[24 * k +: 24]));
        end
      end
    end
  endfunction

  // Frames not sent whole before this bank, by the dropped-frame rule
  function automatic logic [7:0] drops_before(input int bank);
    int total;
    total = 0;
    for (int b = 0; b < bank; b++) begin
      if (due[b] && !complete[b]) total++;
    end
    return total[7:0];
  endfunction

  function automatic void take(input logic [255:0] beat);
    int index;
    int bank;
    index = int'(beat[254:248]);
    if (beat[255]) begin
      bank = offer_frame - 1;
      if (bank >= FRAMES_MAX - 2) return;
      if (index != 0) begin
        fail($sformatf("first-beat mark on beat index %0d", index));
      end
      if (bank < 0) begin
        fail($sformatf("first beat offered in frame %0d, before any bank was due", offer_frame));
        return;
      end
      if (!due[bank]) begin
        fail($sformatf("first beat offered in frame %0d, the first frame of a run, which sends nothing", offer_frame));
        return;
      end
      if (bank <= current_bank) begin
        fail($sformatf("first beat of frame %0d after frame %0d had started", bank, current_bank));
        return;
      end
      bank_drops = drops_before(bank);
      dropped    = int'(bank_drops);
      if (beat[221:214] !== bank_drops) begin
        fail($sformatf("frame %0d carries dropped count %0d, expected %0d", bank, beat[221:214], bank_drops));
      end
      if (bank > 0 && first_taken[bank - 1] >= 0 && cycle - first_taken[bank - 1] > max_interval) begin
        max_interval = int'(cycle - first_taken[bank - 1]);
      end
      first_taken[bank] = cycle;
      current_bank      = bank;
      next_beat         = 0;
    end else begin
      if (current_bank < 0) begin
        fail($sformatf("beat %0d without a first beat", index));
        return;
      end
      if (offer_frame != current_bank + 1) begin
        fail($sformatf("beat %0d of frame %0d offered in frame %0d, after its bank was due to be dropped",
                       index, current_bank, offer_frame));
      end
      if (index != next_beat) begin
        fail($sformatf("beat index %0d in frame %0d, expected %0d", index, current_bank, next_beat));
      end
      if (beat[221:214] !== bank_drops) begin
        fail($sformatf("frame %0d beat %0d carries dropped count %0d, the bank started with %0d",
                       current_bank, index, beat[221:214], bank_drops));
      end
    end
    compare(current_bank, index, beat);
    next_beat = index + 1;
    if (next_beat == BEATS) complete[current_bank] = 1'b1;
  endfunction

  // A bank can only be cut short when drv_ready was low in its frame or the one before
  function automatic void close_bank(input int bank);
    closed[bank] = 1'b1;
    if (due[bank] && !complete[bank] && !stalled[bank] && !stalled[bank + 1]) begin
      fail($sformatf("frame %0d was not sent whole although drv_ready stayed high", bank));
    end
  endfunction

  always @(posedge clk) begin
    int frame;
    frame = frame_index;
    if (rst_n !== 1'b1 || !enable || !loaded) begin
      pending     = 1'b0;
      was_running = 1'b0;
    end else begin

      // Frame starts and stops
      if (running && frame_cycle == 0 && frame >= 0 && frame < FRAMES_MAX - 1) begin
        phase_of[frame]  = frame_phase;
        held_over[frame] = pending;
        last_frame       = frame;
        if (frame > 0) begin
          if (bank_due) due[frame - 1] = 1'b1;
          else not_due[frame - 1] = 1'b1;
        end
        while (closed_upto <= frame - 2) begin
          close_bank(closed_upto);
          closed_upto++;
        end
      end
      if (was_running && !running && last_frame >= 0) begin
        not_due[last_frame] = 1'b1;
      end
      was_running = running;

      // Hold rule
      if ($isunknown(drv_valid)) begin
        fail("drv_valid unknown");
      end
      if (pending) begin
        if (drv_valid !== 1'b1) begin
          fail("drv_valid fell before the beat on offer was taken");
        end else if (drv_data !== held) begin
          fail("drv_data changed while drv_valid was high and drv_ready low");
        end
      end

      // Offers and transfers
      if (drv_valid === 1'b1) begin
        if ($isunknown(drv_data)) begin
          fail("drv_data unknown while drv_valid is high");
        end
        if (!pending) begin
          offer_frame = frame;
          if (drv_data[255] && drv_data[254:248] == 7'd0 && frame >= 0 && frame < FRAMES_MAX) begin
            if (!held_over[frame]) begin
              if (!offset_known) begin
                offset       = frame_cycle;
                offset_known = 1'b1;
                $display("driver stream: first beats leave at cycle %0d of the frame", offset);
              end else if (frame_cycle != offset) begin
                fail($sformatf("first beat of frame %0d offered at cycle %0d of the frame, earlier ones at %0d",
                               frame - 1, frame_cycle, offset));
              end
            end
            if (frame > 0) fresh_offer[frame - 1] = held_over[frame] ? -1 : cycle;
          end
        end
        if (drv_ready) take(drv_data);
      end
      pending = (drv_valid === 1'b1) && !drv_ready;
      held    = drv_data;
      if (!drv_ready && frame >= 0 && frame < FRAMES_MAX) stalled[frame] = 1'b1;

      while (resolved < frames && (complete[resolved] || closed[resolved] || not_due[resolved])) begin
        resolved++;
      end
    end

    random_state = next_random(random_state);
    drv_ready <= !hold && (stall_percent == 0 || (random_state % 100) >= stall_percent);
  end

  // ==========================================================================
  // Reports
  // ==========================================================================
  function automatic void summary();
    int sent;
    sent = 0;
    for (int b = 0; b < frames; b++) begin
      if (complete[b]) sent++;
    end
    $display("driver stream: %0d of %0d frames sent whole, %0d beats checked, %0d dropped",
             sent, frames, beats_checked, dropped);
  endfunction

  // Intervals between first beats offered on time, against the pattern
  function automatic void pattern_report();
    int    measured;
    bit    seen [PATTERN_LEN];
    int    covered;
    string list;
    measured = 0;
    covered  = 0;
    list     = "";
    for (int k = 0; k < PATTERN_LEN; k++) seen[k] = 1'b0;
    for (int b = 1; b < frames; b++) begin
      int interval;
      int phase;
      if (fresh_offer[b] < 0 || fresh_offer[b - 1] < 0 || phase_of[b] < 0) continue;
      interval = int'(fresh_offer[b] - fresh_offer[b - 1]);
      phase    = phase_of[b];
      if (interval != frame_length(phase)) begin
        fail($sformatf("frames %0d to %0d: first beats %0d cycles apart, phase %0d is %0d long",
                       b - 1, b, interval, phase, frame_length(phase)));
      end
      if (!seen[phase]) covered++;
      seen[phase] = 1'b1;
      measured++;
      list = $sformatf("%s %0d", list, interval);
    end
    $display("pattern: %0d intervals, %0d of 24 phases:%s", measured, covered, list);
    if (covered < PATTERN_LEN) begin
      fail($sformatf("the pattern run covered %0d of the 24 phases", covered));
    end
  endfunction

endmodule
