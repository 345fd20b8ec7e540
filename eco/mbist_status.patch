--- a/rtl/vsc_tap.sv
+++ b/rtl/vsc_tap.sv
@@ -115,12 +115,16 @@
   logic [MACROS-1:0] fail_held;
   logic              busy_seen;
   logic              done_seen;
+  logic              done_seen_before;
   logic              refused_seen;
 
+  // Done is captured from done_seen_before, which rises on the edge that takes
+  // the fail bits and falls on the edge that clears them, so no capture shows
+  // done without its own fail bits.
   always_comb begin
     case (instruction)
       INSTRUCTION_IDCODE:       data_capture = IDCODE_VALUE;
-      INSTRUCTION_MBIST_STATUS: data_capture = {8'b0, fail_held, 1'b0, refused_seen, done_seen, busy_seen};
+      INSTRUCTION_MBIST_STATUS: data_capture = {8'b0, fail_held, 1'b0, refused_seen, done_seen_before, busy_seen};
       default:                  data_capture = '0;
     endcase
   end
@@ -194,8 +198,6 @@
   end
 
   // MBIST RESULTS
-  logic done_seen_before;
-
   vsc_sync #(
     .WIDTH (3)
   ) u_status_sync (
