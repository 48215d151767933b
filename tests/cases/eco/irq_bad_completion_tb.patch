diff -ruN a/tb/csidma_ref.sv b/tb/csidma_ref.sv
--- a/tb/csidma_ref.sv
+++ b/tb/csidma_ref.sv
@@ -1090,6 +1090,7 @@
 
     function void bad_completion_sent();
       bad_completions.add();
+      irq_status[20] = 1;
     endfunction
 
     // Overflows certain to happen at least once, and at most count times
