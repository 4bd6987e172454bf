--- a/rtl/hj_regs.v
+++ b/rtl/hj_regs.v
@@ -25,6 +25,12 @@
 
     localparam [7:0] QUEUE_DEPTH = MATCH_QUEUE_DEPTH;
 
+    // states of the copy that follows a command
+    localparam [1:0] COPY_IDLE = 2'd0;
+    localparam [1:0] COPY_COMMAND = 2'd1;
+    localparam [1:0] COPY_ENDED = 2'd2;
+    localparam [1:0] COPY_TAKEN = 2'd3;
+
     // apb side
     reg          ready;
     reg  [31:0]  read_data;
@@ -35,6 +41,7 @@
     reg          command_aborted;
     reg          status_acknowledge;
     reg  [169:0] mirror;
+    reg  [1:0]   copy_wait;
 
     // core side
     reg          core_up;
@@ -106,7 +113,7 @@
     wire access = apb_psel & ~(apb_penable & ready);
     wire write = access & apb_pwrite;
 
-    wire command_busy = command_request | acknowledge_synced | busy_synced;
+    wire command_busy = command_request | acknowledge_synced | busy_synced | (copy_wait != COPY_IDLE);
     wire command_idle = core_up_synced & ~command_busy;
 
     wire command_select = word == 10'd2;
@@ -207,6 +214,42 @@
         end
     end
 
+    // copies after a command
+    // CMD_BUSY stays high after the command's acknowledge until the mirror holds a snapshot taken
+    // after it. The core takes its snapshot only once it has seen the status acknowledge fall, so
+    // the first fall after the acknowledge has arrived starts such a snapshot.
+    wire status_release = status_acknowledge & ~status_request_synced;
+    wire status_load = status_request_synced & ~status_acknowledge;
+
+    always @(posedge pclk) begin
+        if (apb_reset | ~core_up_synced) begin
+            copy_wait <= COPY_IDLE;
+        end else if (command_accept) begin
+            copy_wait <= COPY_COMMAND;
+        end else begin
+            case (copy_wait)
+                COPY_COMMAND: begin
+                    if (acknowledge_synced) begin
+                        copy_wait <= status_release ? COPY_TAKEN : COPY_ENDED;
+                    end
+                end
+                COPY_ENDED: begin
+                    if (status_release) begin
+                        copy_wait <= COPY_TAKEN;
+                    end
+                end
+                COPY_TAKEN: begin
+                    if (status_load) begin
+                        copy_wait <= COPY_IDLE;
+                    end
+                end
+                default: begin
+                    copy_wait <= COPY_IDLE;
+                end
+            endcase
+        end
+    end
+
     // command take and acknowledge
     wire take = request_synced & ~request_previous & ~pending;
 
