diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-27 04:10:33.051825266 +0000
+++ b/model/gen_cases.py	2026-12-27 04:18:22.670531098 +0000
@@ -224,6 +224,13 @@
         self.run_cycles.append(run)
         self._add(run, run, pack_control(1, phase, number))
 
+    def restart(self, frame, gap, number, phase):
+        """Start packet taken exactly gap cycles after a stop at the end of frame."""
+        start, length = self.model.enter_frame(frame)
+        run = start + length + gap
+        self.run_cycles.append(run)
+        self._add(run, run, pack_control(1, phase, number))
+
     def send(self, frame, offset, word, exact=False, slack=3000):
         start, length = self.model.enter_frame(frame)
         earliest = start + offset
@@ -734,7 +741,11 @@
     until the group is free. They include repeated beats of one object (the
     last one wins) and partly late beats. A beat of another group queues
     behind them. In zone B of frame 5 ten beats for group 1 arrive back to
-    back.
+    back. A control packet in zone B of frame 6 stops the run while a beat of
+    frame 4 is still held, and a start 40 cycles after the stop sets frame 7
+    to the next number and phase 23, so frame 5 is still unfinished when the
+    new run's first frame starts, frame 6 is never sent, and the phase wraps
+    from frame 7 to frame 8.
     """
     case = Case("backpressure", 4004)
     rng = case.random
@@ -764,10 +775,16 @@
         if frame == 5:
             for obj in (4, 5, 6, 7, 4, 5, 6, 7, 4, 5):
                 case.send(5, 8500, case.beat(obj, number + 1, fresh=True))
+        if frame == 6:
+            case.send(6, 9000, pack_control(0, 0, 0))
+            case.restart(6, 40, number + 1, 23)
 
     case.finish(10)
     if case.worst_wait < 500:
         raise ModelError("backpressure: the group-3 burst never fills the write buffer")
+    banks = case.model.banks
+    if banks[6].sent or [bank.phase for bank in banks[5:10]] != [16, 17, 23, 0, 1]:
+        raise ModelError("backpressure: the stop and the new start are not applied")
     return case
 
 
diff -ruN a/model/wfs_model.py b/model/wfs_model.py
--- a/model/wfs_model.py	2026-12-27 10:12:54.777986457 +0000
+++ b/model/wfs_model.py	2026-12-27 10:13:00.406252041 +0000
@@ -255,7 +255,7 @@
 
 def bank_beats(bank, dropped=0):
     head = (bank.number << 238) | (min(bank.clamped, 65535) << 222) | ((dropped & 255) << 214)
-    head |= (min(bank.late, 255) << 206) | (min(bank.errors, 255) << 198)
+    head |= (min(bank.late, 255) << 206) | (min(bank.errors, 255) << 198) | (bank.phase << 192)
     beats = []
     for index in range(BEATS_PER_FRAME):
         word = head | (index << 248)
@@ -344,7 +344,7 @@
 
 class Bank:
     __slots__ = ("index", "number", "phase", "start", "length", "sums", "clamped",
-                 "late", "errors", "complete", "sent", "audible", "r8", "unwritten")
+                 "late", "errors", "complete", "sent", "stopped", "audible", "r8", "unwritten")
 
     def __init__(self, index, number, phase, start, length):
         self.index = index
@@ -358,6 +358,7 @@
         self.errors = 0
         self.complete = False
         self.sent = True
+        self.stopped = False
         self.audible = []
         self.r8 = {}
         self.unwritten = 0
@@ -493,6 +494,7 @@
         end = self.start + self.length
         if self.stopping:
             bank.sent = False
+            bank.stopped = True
             self.mode = "stopped"
             self.stopping = False
             self.stop_frame = self.number
@@ -707,8 +709,10 @@
             if self.mode != "running":
                 raise ModelError("renderer stopped before the last expected frame")
             self.advance(self.start + self.length)
+        # A frame that a stop ended sends nothing, and the testbench follows
+        # the stop. Every other bank must be sent.
         for bank in self.banks[:frames]:
-            if not bank.sent:
+            if not bank.sent and not bank.stopped:
                 raise ModelError(f"bank {bank.index} is never sent")
 
     def expected_beats(self, frames):
diff -ruN a/rtl/wfs_out_merge.sv b/rtl/wfs_out_merge.sv
--- a/rtl/wfs_out_merge.sv	2026-12-27 04:10:33.051017846 +0000
+++ b/rtl/wfs_out_merge.sv	2026-12-27 04:10:33.322546033 +0000
@@ -14,6 +14,7 @@
   input  logic         frm_start,
   input  logic         frm_first,
   input  logic [9:0]   frame,
+  input  logic [4:0]   phase,
   input  logic [7:0]   late_total,
   input  logic [7:0]   error_total,
   input  logic [13:0]  drn_clamped [4],
@@ -37,6 +38,8 @@
   logic [6:0]  beat;
   logic [9:0]  frame_now;
   logic [9:0]  bank_frame;
+  logic [4:0]  phase_now;
+  logic [4:0]  bank_phase;
   logic [15:0] bank_clamped;
   logic [7:0]  bank_late;
   logic [7:0]  bank_errors;
@@ -96,6 +99,8 @@
       beat         <= '0;
       frame_now    <= '0;
       bank_frame   <= '0;
+      phase_now    <= '0;
+      bank_phase   <= '0;
       bank_clamped <= '0;
       bank_late    <= '0;
       bank_errors  <= '0;
@@ -121,6 +126,7 @@
       // A beat on offer stays there until it is taken.
       if (frm_start) begin
         frame_now <= frame;
+        phase_now <= phase;
         draining  <= 1'b0;
         drn_en    <= '0;
         if (bank_active) begin
@@ -130,6 +136,7 @@
         beat         <= '0;
         start_wait   <= 3'(DRAIN_START - 1);
         bank_frame   <= frame_now;
+        bank_phase   <= phase_now;
         bank_late    <= late_total;
         bank_errors  <= error_total;
         bank_clamped <= (clamped_sum > 18'd65535) ? 16'hFFFF : clamped_sum[15:0];
@@ -187,7 +194,8 @@
           drv_data[221:214] <= dropped;
           drv_data[213:206] <= bank_late;
           drv_data[205:198] <= bank_errors;
-          drv_data[197:192] <= '0;
+          drv_data[197]     <= 1'b0;
+          drv_data[196:192] <= bank_phase;
           beat              <= beat + 7'd1;
           if (beat == 7'd127) begin
             bank_active <= 1'b0;
diff -ruN a/rtl/wfs_timebase.sv b/rtl/wfs_timebase.sv
--- a/rtl/wfs_timebase.sv	2026-12-27 04:10:33.051612119 +0000
+++ b/rtl/wfs_timebase.sv	2026-12-27 04:10:33.319658390 +0000
@@ -21,6 +21,7 @@
   output logic [3:0]  start_count,
   output logic [13:0] cycle,
   output logic [9:0]  frame,
+  output logic [4:0]  phase,
 
   // Frame strobes
   output logic        frm_start,
@@ -38,7 +39,6 @@
   logic [1:0]  state;
   logic [1:0]  state_d;
   logic [13:0] cycle_d;
-  logic [4:0]  phase;
   logic [4:0]  phase_d;
   logic [9:0]  frame_d;
   logic [3:0]  count_d;
diff -ruN a/rtl/wfs_top.sv b/rtl/wfs_top.sv
--- a/rtl/wfs_top.sv	2026-12-27 04:10:33.051669605 +0000
+++ b/rtl/wfs_top.sv	2026-12-27 04:10:33.320460162 +0000
@@ -65,6 +65,7 @@
   logic [3:0]  start_count;
   logic [13:0] cycle;
   logic [9:0]  frame;
+  logic [4:0]  frame_phase;
   logic        frm_start;
   logic        frm_bank;
   logic        frm_first;
@@ -152,6 +153,7 @@
     .start_count (start_count),
     .cycle       (cycle),
     .frame       (frame),
+    .phase       (frame_phase),
     .frm_start   (frm_start),
     .frm_bank    (frm_bank),
     .frm_first   (frm_first),
@@ -305,6 +307,7 @@
     .frm_start   (frm_start),
     .frm_first   (frm_first),
     .frame       (frame),
+    .phase       (frame_phase),
     .late_total  (late_total),
     .error_total (error_total),
     .drn_clamped (drn_clamped),
diff -ruN a/tb/wfs_tb_sink.sv b/tb/wfs_tb_sink.sv
--- a/tb/wfs_tb_sink.sv	2026-12-27 04:10:33.052571185 +0000
+++ b/tb/wfs_tb_sink.sv	2026-12-27 04:18:34.041226441 +0000
@@ -57,6 +57,7 @@
   int           resolved;
   int           dropped;
   int           beats_checked;
+  int           phases_checked;
   int           mismatches;
   int           max_interval;
   int           errors;
@@ -102,6 +103,7 @@
     resolved      = 0;
     dropped       = 0;
     beats_checked = 0;
+    phases_checked = 0;
     mismatches    = 0;
     max_interval  = 0;
   endfunction
@@ -165,9 +167,9 @@
   // Beat checks
   // ==========================================================================
   function automatic string header_text(input logic [255:0] beat);
-    return $sformatf("first %b beat %0d frame %0d clamped %0d dropped %0d late %0d decode %0d spare %h",
+    return $sformatf("first %b beat %0d frame %0d clamped %0d dropped %0d late %0d decode %0d zero %b phase %0d",
                      beat[255], beat[254:248], beat[247:238], beat[237:222], beat[221:214],
-                     beat[213:206], beat[205:198], beat[197:192]);
+                     beat[213:206], beat[205:198], beat[197], beat[196:192]);
   endfunction
 
   function automatic void compare(input int bank, input int index, input logic [255:0] beat);
@@ -191,6 +193,26 @@
     end
   endfunction
 
+  // Bit 197 is zero and bits [196:192] carry the phase at which the beat's
+  // own frame ran, from the timebase that the testbench keeps.
+  function automatic void check_phase(input logic [255:0] beat, input int frame);
+    int bank;
+    bank = beat[255] ? frame - 1 : current_bank;
+    if (beat[197] !== 1'b0) begin
+      fail($sformatf("beat %0d offered in frame %0d with header bit 197 set", beat[254:248], frame));
+    end
+    if (bank < 0 || bank >= FRAMES_MAX || phase_of[bank] < 0) begin
+      fail($sformatf("beat %0d offered in frame %0d carries phase %0d for a frame that never ran",
+                     beat[254:248], frame, beat[196:192]));
+      return;
+    end
+    phases_checked++;
+    if (beat[196:192] !== 5'(phase_of[bank])) begin
+      fail($sformatf("frame %0d beat %0d carries phase %0d, the frame ran at phase %0d",
+                     bank, beat[254:248], beat[196:192], phase_of[bank]));
+    end
+  endfunction
+
   // Frames not sent whole before this bank, by the dropped-frame rule
   function automatic logic [7:0] drops_before(input int bank);
     int total;
@@ -310,6 +332,7 @@
         end
         if (!pending) begin
           offer_frame = frame;
+          check_phase(drv_data, frame);
           if (drv_data[255] && drv_data[254:248] == 7'd0 && frame >= 0 && frame < FRAMES_MAX) begin
             if (!held_over[frame]) begin
               if (!offset_known) begin
@@ -348,8 +371,8 @@
     for (int b = 0; b < frames; b++) begin
       if (complete[b]) sent++;
     end
-    $display("driver stream: %0d of %0d frames sent whole, %0d beats checked, %0d dropped",
-             sent, frames, beats_checked, dropped);
+    $display("driver stream: %0d of %0d frames sent whole, %0d beats checked, %0d dropped, %0d phases checked",
+             sent, frames, beats_checked, dropped, phases_checked);
   endfunction
 
   // Intervals between first beats offered on time, against the pattern
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -299,6 +299,12 @@
     assert model.mode == "stopped" and model.stop_frame == 41
     assert len(model.banks) == 2 and not model.banks[1].sent
 
+    # after a new start only the stopped bank may stay unsent
+    model.accept(m.pack_control(1, 23, 60), start + 30000, start + 30000)
+    model.finish(4)
+    assert [(bank.number, bank.phase) for bank in model.banks[:4]] == [(40, 0), (41, 1), (60, 23), (61, 0)]
+    assert m.bits_of(m.bank_beats(model.banks[2])[0], 196, 192) == 23
+
 
 # =============================================================================
 # Object state
@@ -497,7 +503,7 @@
 
 
 def test_header_layout():
-    bank = m.Bank(0, 0x2A5, 3, 0, 11067)
+    bank = m.Bank(0, 0x2A5, 23, 0, 11067)
     bank.clamped, bank.late, bank.errors = 70000, 300, 4
     bank.sums[8 * 5 + 7] = 0x123456
     beats = m.bank_beats(bank, dropped=257)
@@ -509,7 +515,8 @@
     assert m.bits_of(beats[5], 221, 214) == 1
     assert m.bits_of(beats[5], 213, 206) == 255
     assert m.bits_of(beats[5], 205, 198) == 4
-    assert m.bits_of(beats[5], 197, 192) == 0
+    assert m.bits_of(beats[5], 197, 197) == 0
+    assert m.bits_of(beats[5], 196, 192) == 23
     assert m.bits_of(beats[5], 191, 168) == 0x123456
 
 
