--- a/tb/csidma_tb_tests.svh
+++ b/tb/csidma_tb_tests.svh
@@ -363,6 +363,7 @@
   task automatic case_completions_mixed();
     int frames = 5;
     int waited;
+    int reads_before;
     fabric.settings.ph_allotment = 4;
     fabric.settings.pd_allotment = 48;
     fabric.settings.nph_allotment = 2;
@@ -404,19 +405,34 @@
     check_registers(0);
 
     // A stray completion for the tag of a read that still waits for a
-    // non-posted credit is bad, and the read is answered later as usual
+    // non-posted credit is bad, and the read is answered later as usual.
+    // The two credits let two reads leave, so the third waits at egress
+    // while the sweep passes its tag.
     fabric.settings.hold_nph = 1;
+    reads_before = fabric.read_requests;
     for (int i = 0; i < 3; i++) begin
       post_descriptors(0, 1);
       wait_ns(300);
     end
+    if (fabric.read_requests - reads_before != 2)
+      fail($sformatf("bench: %0d of three reads left egress with two non-posted credits",
+                     fabric.read_requests - reads_before));
     fabric.settings.bad_tag_sweep = 1;
     fabric.settings.bad_tags = 32;
     wait_ns(300);
     fabric.settings.bad_tag_sweep = 0;
+
+    // Count the strays before the held read leaves. A stray taken as the
+    // read's data is made up later, when the read's own completion is
+    // counted as bad in its place.
+    reg_check(12'h018);
     fabric.release_nph();
     wait_fetched(0, 3);
-    send_frame(0, 0, 500, 2, DT_RAW8, 256);
+
+    // One frame for each of the three descriptors, so that a descriptor
+    // filled from a stray is used
+    for (int f = 0; f < 3; f++)
+      send_frame(0, 0, 500 + 10 * f, 2, DT_RAW8, 256);
     wait_quiet();
     check_registers(0);
 
