diff -ru a/model/wfs_model.py b/model/wfs_model.py
--- a/model/wfs_model.py
+++ b/model/wfs_model.py
@@ -254,7 +254,7 @@
 # =============================================================================
 
 def bank_beats(bank, dropped=0):
-    head = (bank.number << 238) | (min(bank.clamped, 65535) << 222) | ((dropped & 255) << 214)
+    head = (bank.number << 238) | (min(bank.clamped, 65535) << 222) | (min(dropped, 255) << 214)
     head |= (min(bank.late, 255) << 206) | (min(bank.errors, 255) << 198) | (bank.phase << 192)
     beats = []
     for index in range(BEATS_PER_FRAME):
@@ -272,7 +272,7 @@
     fields = []
     count = 0
     for whole in sent_whole:
-        fields.append(count & 255)
+        fields.append(min(count, 255))
         if not whole:
             count += 1
     return fields
diff -ru a/rtl/wfs_out_merge.sv b/rtl/wfs_out_merge.sv
--- a/rtl/wfs_out_merge.sv
+++ b/rtl/wfs_out_merge.sv
@@ -129,7 +129,9 @@
         phase_now <= phase;
         draining  <= 1'b0;
         drn_en    <= '0;
-        if (bank_active) begin
+        // The count saturates at 255, since a wrap would make 256
+        // dropped frames read as none.
+        if (bank_active && (dropped != 8'hFF)) begin
           dropped <= dropped + 8'd1;
         end
         bank_active  <= !frm_first;
diff -ru a/tb/wfs_tb_sink.sv b/tb/wfs_tb_sink.sv
--- a/tb/wfs_tb_sink.sv
+++ b/tb/wfs_tb_sink.sv
@@ -213,14 +213,15 @@
     end
   endfunction
 
-  // Frames not sent whole before this bank, by the dropped-frame rule
+  // Frames not sent whole before this bank, by the dropped-frame rule,
+  // which saturates at 255
   function automatic logic [7:0] drops_before(input int bank);
     int total;
     total = 0;
     for (int b = 0; b < bank; b++) begin
       if (due[b] && !complete[b]) total++;
     end
-    return total[7:0];
+    return (total > 255) ? 8'd255 : total[7:0];
   endfunction
 
   function automatic void take(input logic [255:0] beat);
diff -ru a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -512,7 +512,7 @@
     assert m.bits_of(beats[5], 254, 248) == 5
     assert m.bits_of(beats[5], 247, 238) == 0x2A5
     assert m.bits_of(beats[5], 237, 222) == 65535
-    assert m.bits_of(beats[5], 221, 214) == 1
+    assert m.bits_of(beats[5], 221, 214) == 255
     assert m.bits_of(beats[5], 213, 206) == 255
     assert m.bits_of(beats[5], 205, 198) == 4
     assert m.bits_of(beats[5], 197, 197) == 0
@@ -522,7 +522,12 @@
 
 def test_drop_rule():
     assert m.dropped_counts([True, False, True, False, False, True]) == [0, 0, 1, 1, 2, 3]
-    assert m.dropped_counts([False] * 300)[-1] == 299 & 255
+    assert m.dropped_counts([False] * 300)[-1] == 255
+    assert m.dropped_counts([False] * 256)[-1] == 255
+    assert m.dropped_counts([False] * 255)[-1] == 254
+    assert m.dropped_counts([False] * 256 + [True])[-1] == 255
+    assert m.bits_of(m.bank_beats(m.Bank(0, 1, 0, 0, 11067), dropped=255)[0], 221, 214) == 255
+    assert m.bits_of(m.bank_beats(m.Bank(0, 1, 0, 0, 11067), dropped=254)[0], 221, 214) == 254
 
     length = 11067
     available = [length * (j + 1) + 5 for j in range(8)]
