--- a/rtl/vsc_tap.sv
+++ b/rtl/vsc_tap.sv
@@ -116,11 +116,13 @@
   logic              busy_seen;
   logic              done_seen;
   logic              refused_seen;
+  logic              busy_shown;
+  logic              done_shown;
 
   always_comb begin
     case (instruction)
       INSTRUCTION_IDCODE:       data_capture = IDCODE_VALUE;
-      INSTRUCTION_MBIST_STATUS: data_capture = {8'b0, fail_held, 1'b0, refused_seen, done_seen, busy_seen};
+      INSTRUCTION_MBIST_STATUS: data_capture = {8'b0, fail_held & {MACROS{done_shown}}, 1'b0, refused_seen, done_shown, busy_shown};
       default:                  data_capture = '0;
     endcase
   end
@@ -185,10 +187,17 @@
     .hold             (tap_hold)
   );
 
+  // A start is dropped while busy is shown. At a slow core clock a start that
+  // reaches the core just after done would otherwise leave the old result
+  // showing after the start until the core answers.
+  logic start_taken;
+
+  assign start_taken = state == UPDATE_DR && instruction == INSTRUCTION_MBIST_START && data_shift[0] && !busy_shown;
+
   always_ff @(posedge tck) begin
     if (tap_hold) begin
       start_toggle <= 1'b0;
-    end else if (state == UPDATE_DR && instruction == INSTRUCTION_MBIST_START && data_shift[0]) begin
+    end else if (start_taken) begin
       start_toggle <= !start_toggle;
     end
   end
@@ -213,8 +222,62 @@
     end
   end
 
+  // STATUS KNOWN
+  // The status synchronizers read 0 during the handshake hold and on the first
+  // edge after it, whatever the controller is doing. Busy is shown as 1 until
+  // they have refilled, so that a TAP reset in mid-run cannot read as no run.
+  logic status_filling;
+  logic status_known;
+
+  always_ff @(posedge tck) begin
+    if (tap_hold) begin
+      status_filling <= 1'b0;
+      status_known   <= 1'b0;
+    end else begin
+      status_filling <= 1'b1;
+      status_known   <= status_filling;
+    end
+  end
+
+  assign busy_shown = busy_seen || !status_known;
+
+  // STATUS SHOWN
+  // A core reset clears done and the fail bits together, but only done has a
+  // synchronizer. Done is therefore shown only once a done sample taken one
+  // TCK after the edge that loaded fail_held still reads 1, so the fail bits
+  // were stable when they were taken.
+  logic done_checked;
+  logic done_confirmed;
+  logic start_pending;
+
+  always_ff @(posedge tck) begin
+    if (tap_hold) begin
+      done_checked   <= 1'b0;
+      done_confirmed <= 1'b0;
+    end else begin
+      done_checked   <= done_seen && done_seen_before;
+      done_confirmed <= done_seen && done_checked;
+    end
+  end
+
+  // The previous result stays hidden from a start until the core's answer has
+  // been seen, because at a slow core clock that answer can reach the TAP after
+  // the first capture of MBIST_STATUS.
+  always_ff @(posedge tck) begin
+    if (tap_hold) begin
+      start_pending <= 1'b0;
+    end else if (start_taken) begin
+      start_pending <= 1'b1;
+    end else if ((busy_seen || refused_seen) && !done_seen) begin
+      start_pending <= 1'b0;
+    end
+  end
+
+  assign done_shown = done_seen && done_confirmed && !start_pending;
+
   // The fail bits are taken once, when done is first seen. They have been stable
-  // since done rose and stay so until the next start, which only this TAP can ask for.
+  // since done rose and stay so until the next start, which only this TAP can ask
+  // for, or a core reset.
   always_ff @(posedge tck) begin
     if (tap_hold || !done_seen) begin
       fail_held <= '0;
