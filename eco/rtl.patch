--- a/rtl/eval_slice.v
+++ b/rtl/eval_slice.v
@@ -91,6 +91,9 @@
     endgenerate
 
     // Tag each slot against the threshold for its count
+    // A slot is tagged only with two tracks or more, since a single track's
+    // jet probability is its own and one mismeasured track could tag a
+    // light-quark jet. L_CUT[0] stays writable and readable but tags nothing.
     generate
         for (slot = 0; slot < CONES_PER_ENGINE; slot = slot + 1) begin : g_slot
             wire [15:0] sum;
@@ -100,7 +103,7 @@
             assign sum = result[21*slot +: 16];
             assign count = result[21*slot+16 +: 5];
             assign threshold = thresholds[16*count[3:0] +: 16];
-            assign tags[slot] = (count != 5'd0) && (sum >= threshold);
+            assign tags[slot] = (count[4:1] != 4'd0) && (sum >= threshold);
         end
     endgenerate
 
--- a/design.json
+++ b/design.json
@@ -1,38 +1,38 @@
 {
   "top": "btag_top",
   "files": [
-    "rtl/clock_gate.v",
-    "rtl/sync_bit.v",
-    "rtl/reset_sync.v",
-    "rtl/ring_frame.v",
-    "rtl/ring_access.v",
-    "rtl/ring_node.v",
-    "rtl/engine_config.v",
-    "rtl/engine_cone_sets.v",
-    "rtl/engine_cone_test.v",
-    "rtl/engine_sorted_list.v",
-    "rtl/btag_engine.v",
-    "rtl/buffer_ram.v",
-    "rtl/resolution_ram.v",
-    "rtl/logprob_ram.v",
-    "rtl/cordic_stage.v",
-    "rtl/cordic.v",
-    "rtl/track_pipeline.v",
-    "rtl/stream_input.v",
-    "rtl/track_buffer.v",
-    "rtl/buffer_prefetch.v",
-    "rtl/cone_queue.v",
-    "rtl/cone_input.v",
-    "rtl/cone_loader.v",
-    "rtl/sequencer.v",
-    "rtl/station.v",
-    "rtl/eval_slice.v",
-    "rtl/decision.v",
-    "rtl/config_top.v",
-    "rtl/btag_top.v"
+    "build/btag_top_eco/src/rtl/clock_gate.v",
+    "build/btag_top_eco/src/rtl/sync_bit.v",
+    "build/btag_top_eco/src/rtl/reset_sync.v",
+    "build/btag_top_eco/src/rtl/ring_frame.v",
+    "build/btag_top_eco/src/rtl/ring_access.v",
+    "build/btag_top_eco/src/rtl/ring_node.v",
+    "build/btag_top_eco/src/rtl/engine_config.v",
+    "build/btag_top_eco/src/rtl/engine_cone_sets.v",
+    "build/btag_top_eco/src/rtl/engine_cone_test.v",
+    "build/btag_top_eco/src/rtl/engine_sorted_list.v",
+    "build/btag_top_eco/src/rtl/btag_engine.v",
+    "build/btag_top_eco/src/rtl/buffer_ram.v",
+    "build/btag_top_eco/src/rtl/resolution_ram.v",
+    "build/btag_top_eco/src/rtl/logprob_ram.v",
+    "build/btag_top_eco/src/rtl/cordic_stage.v",
+    "build/btag_top_eco/src/rtl/cordic.v",
+    "build/btag_top_eco/src/rtl/track_pipeline.v",
+    "build/btag_top_eco/src/rtl/stream_input.v",
+    "build/btag_top_eco/src/rtl/track_buffer.v",
+    "build/btag_top_eco/src/rtl/buffer_prefetch.v",
+    "build/btag_top_eco/src/rtl/cone_queue.v",
+    "build/btag_top_eco/src/rtl/cone_input.v",
+    "build/btag_top_eco/src/rtl/cone_loader.v",
+    "build/btag_top_eco/src/rtl/sequencer.v",
+    "build/btag_top_eco/src/rtl/station.v",
+    "build/btag_top_eco/src/rtl/eval_slice.v",
+    "build/btag_top_eco/src/rtl/decision.v",
+    "build/btag_top_eco/src/rtl/config_top.v",
+    "build/btag_top_eco/src/rtl/btag_top.v"
   ],
   "inc": [
-    "rtl"
+    "build/btag_top_eco/src/rtl"
   ],
   "clocks": [
     {
@@ -61,11 +61,11 @@
   "bench": {
     "top": "btag_tb",
     "files": [
-      "tb/btag_tb.sv"
+      "build/btag_top_eco/src/tb/btag_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/btag_top_eco/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -85,7 +85,7 @@
     "timescale": "1ns/1ps"
   },
   "spec": "doc/spec.rst",
-  "model": "model/btag_model.py",
+  "model": "build/btag_top_eco/src/model/btag_model.py",
   "macros": [
     "btag_engine",
     "sky130_sram_2kbyte_1rw1r_32x512_8",
