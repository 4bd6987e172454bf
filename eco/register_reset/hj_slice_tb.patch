--- a/tb/hj_slice_tb.sv
+++ b/tb/hj_slice_tb.sv
@@ -1944,6 +1944,8 @@
             check_registers();
             if ($test$plusargs("checks"))
                 checks_overflow();
+            if ($test$plusargs("overflow_probe_cycles"))
+                overflow_probe_cycles();
         endtask
 
         task test_capacity();
@@ -2590,12 +2592,17 @@
             check_registers();
             if ($test$plusargs("checks"))
                 checks_apb_reset();
+            if ($test$plusargs("reset_checks"))
+                checks_reset();
         endtask
 
         // the checks of release 3.2, run where a run has +checks
         `include "hj_checks_apb.svh"
         `include "hj_checks_table.svh"
 
+        // the register file across resets, and probes behind an overflow chain
+        `include "hj_checks_reset.svh"
+
         task test_stall();
             bit [31:0] pool [$];
             bit [31:0] heavy;
