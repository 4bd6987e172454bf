--- a/rtl/hj_regs.v
+++ b/rtl/hj_regs.v
@@ -39,6 +39,8 @@
     reg          command_request;
     reg          command_clear;
     reg          command_aborted;
+    reg          command_running;
+    reg          busy_previous;
     reg          status_acknowledge;
     reg  [169:0] mirror;
     reg  [1:0]   copy_wait;
@@ -111,7 +113,9 @@
     // access phase waits for pready after a reset, so that the waiting transfer gets a fresh answer.
     wire [9:0] word = apb_paddr[11:2];
     wire access = apb_psel & ~(apb_penable & ready);
-    wire write = access & apb_pwrite;
+    // A write acts on no edge at which the APB side is in reset, since on the first such edge the
+    // busy synchronizers still hold their values from before it.
+    wire write = access & apb_pwrite & ~apb_reset;
 
     wire command_busy = command_request | acknowledge_synced | busy_synced | (copy_wait != COPY_IDLE);
     wire command_idle = core_up_synced & ~command_busy;
@@ -187,10 +191,27 @@
         end
     end
 
+    // The core's busy level is recorded as well, since after presetn it is the only record of a
+    // command that the core still runs. The record clears after two idle samples, so that a core
+    // reset whose idle level crosses one edge ahead of core_up still counts as an abort.
+    always @(posedge pclk) begin
+        if (apb_reset) begin
+            busy_previous <= 1'b1;
+            command_running <= 1'b0;
+        end else begin
+            busy_previous <= busy_synced;
+            if (core_up_synced & busy_synced) begin
+                command_running <= 1'b1;
+            end else if (core_up_synced & ~busy_previous) begin
+                command_running <= 1'b0;
+            end
+        end
+    end
+
     always @(posedge pclk) begin
         if (apb_reset | command_accept) begin
             command_aborted <= 1'b0;
-        end else if (command_request & ~core_up_synced) begin
+        end else if ((command_request | command_running) & ~core_up_synced) begin
             command_aborted <= 1'b1;
         end
     end
