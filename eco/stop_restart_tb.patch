diff --git a/tb/csidma_ref.sv b/tb/csidma_ref.sv
index ae0049f..83892c5 100644
--- a/tb/csidma_ref.sv
+++ b/tb/csidma_ref.sv
@@ -40,9 +40,12 @@ package csidma_ref;
   // Error reporting
   int error_count = 0;
   int error_limit = 20;
+  string error_messages[$];
 
   function automatic void fail(string message);
     error_count++;
+    if (error_count <= error_limit)
+      error_messages.push_back(message);
     if (error_count <= error_limit)
       $display("ERROR %0t: %s", $realtime, message);
   endfunction
@@ -348,6 +351,13 @@ package csidma_ref;
     int cons_idx;
     int generation;
     realtime stopped_at;
+
+    // ENABLE and the run can differ: set again during a stop, the stream
+    // starts only once the stop has drained
+    bit running;
+    bit restart_pending;
+    int reads_at_egress;
+    int prod_at_stop;
     bit fetch_error;
     descriptor fetched[int];
     expected_frame open_frame;
@@ -480,17 +490,19 @@ package csidma_ref;
       st.unpack = value[1];
       if (value[0] && !st.enable) begin
         st.enable = 1;
-        st.ring_active = st.ring_base;
-        st.ring_entries = 1 << (st.ring_size == 0 ? 1 : st.ring_size);
-        st.fetch_index = 0;
-        st.taken = 0;
-        st.cons_idx = 0;
-        st.fetch_error = 0;
-        st.fetched.delete();
-        st.unavailable_pending = 0;
+        if (draining(s))
+          st.restart_pending = 1;
+        else
+          start_run(s);
       end else if (!value[0] && st.enable) begin
         st.enable = 0;
+        if (st.restart_pending) begin
+          st.restart_pending = 0;
+          return;
+        end
+        st.running = 0;
         st.stopped_at = $realtime;
+        st.prod_at_stop = st.prod_idx;
         st.generation++;
         st.fetched.delete();
         if (st.open_frame != null)
@@ -498,6 +510,44 @@ package csidma_ref;
       end
     endfunction
 
+    function void start_run(int s);
+      stream_state st = streams[s];
+      st.running = 1;
+      st.restart_pending = 0;
+      st.ring_active = st.ring_base;
+      st.ring_entries = 1 << (st.ring_size == 0 ? 1 : st.ring_size);
+      st.fetch_index = 0;
+      st.taken = 0;
+      st.cons_idx = 0;
+      st.fetch_error = 0;
+      st.fetched.delete();
+      st.unavailable_pending = 0;
+    endfunction
+
+    // A stop drains until its records are written and its reads answered
+    function bit draining(int s);
+      stream_state st = streams[s];
+      if (st.running)
+        return 0;
+      if (st.closing.size() != 0 || st.open_frame != null || st.reads_at_egress > 0)
+        return 1;
+      foreach (reads[tag])
+        if (reads[tag].stream == s)
+          return 1;
+      return 0;
+    endfunction
+
+    function void drain_step(int s);
+      if (streams[s].restart_pending && !draining(s))
+        start_run(s);
+    endfunction
+
+    // The bench holds a read of a stopped stream at egress, which will
+    // still leave and be answered before the stop has drained
+    function void read_waits_at_egress(int s);
+      streams[s].reads_at_egress++;
+    endfunction
+
     // Expected read value: value, the bits that must match, and for
     // counters the counter itself
     function void register_expected(bit [11:0] address, output bit [31:0] value, output bit [31:0] care,
@@ -534,6 +584,10 @@ package csidma_ref;
             care = 32'hFFFF_FFFE;
             if (!streams[s].enable && streams[s].closing.size() == 0 && streams[s].open_frame == null)
               care = 32'hFFFF_FFFF;
+            if (streams[s].restart_pending) begin
+              value[0] = 0;
+              care = 32'hFFFF_FFFF;
+            end
           end
           'h08: value = streams[s].ring_base[31:0];
           'h0C: value = streams[s].ring_base[63:32];
@@ -577,8 +631,14 @@ package csidma_ref;
         return;
       end
       st = streams[s];
-      if (!st.enable && $realtime - st.stopped_at > READ_AFTER_STOP_NS)
+      if (!st.running && st.reads_at_egress > 0) begin
+        st.reads_at_egress--;
+      end else if (st.restart_pending && (address != st.ring_active + 16 * (st.fetch_index % st.ring_entries)
+                                          || $realtime - st.stopped_at > READ_AFTER_STOP_NS)) begin
+        fail($sformatf("stream %0d reads descriptors at 0x%0h before its stop has drained", s, address));
+      end else if (!st.running && $realtime - st.stopped_at > READ_AFTER_STOP_NS) begin
         fail($sformatf("stream %0d reads descriptors %0.1f ns after ENABLE was cleared", s, $realtime - st.stopped_at));
+      end
       if (st.fetch_error)
         fail($sformatf("stream %0d reads descriptors after a fetch error", s));
       expected_address = st.ring_active + 16 * (st.fetch_index % st.ring_entries);
@@ -589,7 +649,8 @@ package csidma_ref;
         fail($sformatf("stream %0d reads %0d descriptors at once", s, count));
       if (address + 16 * count > st.ring_active + 16 * st.ring_entries)
         fail($sformatf("stream %0d read of %0d at 0x%0h crosses the end of its ring", s, count, address));
-      posted = (st.prod_idx - st.fetch_index) & 16'hFFFF;
+      // A read of a stopped run was sized from the PROD_IDX of that run
+      posted = ((st.running ? st.prod_idx : st.prod_at_stop) - st.fetch_index) & 16'hFFFF;
       if (count > posted)
         fail($sformatf("stream %0d reads %0d descriptors with only %0d posted", s, count, posted));
       if (st.fetch_index + count - st.taken > 8)
@@ -600,7 +661,7 @@ package csidma_ref;
       request.stream = s;
       request.first = st.fetch_index;
       request.count = count;
-      request.generation = st.enable ? st.generation : st.generation - 1;
+      request.generation = st.running ? st.generation : st.generation - 1;
       reads[tag] = request;
       st.fetch_index += count;
     endfunction
@@ -622,8 +683,10 @@ package csidma_ref;
       request = reads[tag];
       st = streams[request.stream];
       request.delivered += count;
-      if (request.delivered >= request.count)
+      if (request.delivered >= request.count) begin
         reads.delete(tag);
+        drain_step(request.stream);
+      end
       if (request.generation != st.generation)
         return;
       if (status != 0) begin
@@ -701,7 +764,9 @@ package csidma_ref;
       descriptor d;
       if (st.open_frame != null)
         close_frame(st.open_frame, FLAG_NO_END);
-      if (!st.enable)
+      if (st.restart_pending)
+        fail($sformatf("bench race: frame start of stream %0d while its restart waits for the stop to drain", s));
+      if (!st.running)
         return;
       st.unavailable_pending = 0;
       if (st.fetch_error || !st.fetched.exists(st.taken)) begin
@@ -732,7 +797,7 @@ package csidma_ref;
       stream_state st = streams[s];
       expected_frame frame = st.open_frame;
       expected_line line;
-      if (frame == null || !st.enable) begin
+      if (frame == null || !st.running) begin
         lines_dropped[s].add();
         return;
       end
@@ -872,6 +937,7 @@ package csidma_ref;
       st.cons_idx++;
       frames_done[frame.stream].add();
       irq_status[frame.stream] = 1;
+      drain_step(frame.stream);
     endfunction
 
     function bit quiet();
diff --git a/tb/csidma_tb.sv b/tb/csidma_tb.sv
index c51d440..ae6c8ed 100644
--- a/tb/csidma_tb.sv
+++ b/tb/csidma_tb.sv
@@ -9,6 +9,7 @@ module csidma_tb;
 
   // Run selection
   string test_name = "workload";
+  string case_name = "";
   int unsigned seed = 1;
   real core_period = 1.0;
   real rx_period = 3.2;
@@ -114,6 +115,7 @@ module csidma_tb;
   // Set-up from plusargs; the bench objects exist before the first clock edge
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period));
     $timeformat(-9, 1, " ns", 12);
@@ -193,6 +195,9 @@ module csidma_tb;
 
   // Watchdog
   initial begin
+    // The stop and restart run does all of its cases in one run
+    if ($test$plusargs("test=stream_stop"))
+      watchdog_ns = 400000.0;
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
     void'($value$plusargs("error_limit=%d", error_limit));
     #(watchdog_ns);
@@ -205,7 +210,37 @@ module csidma_tb;
     if (error_count >= error_limit)
       finish_run();
 
+  // Cases within a run, each with its own verdict line
+  string case_running = "";
+  int case_first_error;
+  bit case_seen = 0;
+
+  function automatic bit case_wanted(string name);
+    return case_name == "" || case_name == name;
+  endfunction
+
+  function automatic void case_begin(string name);
+    case_running = name;
+    case_seen = 1;
+    case_first_error = error_count;
+    $display("CASE %s START at %0t", name, $realtime);
+  endfunction
+
+  function automatic void case_end();
+    if (case_running == "")
+      return;
+    if (error_count == case_first_error)
+      $display("CASE %s PASS", case_running);
+    else if (case_first_error < error_messages.size())
+      $display("CASE %s FAIL %0d errors, first: %s", case_running, error_count - case_first_error,
+               error_messages[case_first_error]);
+    else
+      $display("CASE %s FAIL %0d errors", case_running, error_count - case_first_error);
+    case_running = "";
+  endfunction
+
   function automatic void finish_run();
+    case_end();
     $display("RESULT %s seed %0d: %0d writes, %0d status records, %0d reads, %0d register reads, %0d errors", test_name,
              seed, fabric.writes, board.status_writes, fabric.read_requests, board.register_reads, error_count);
     if (error_count == 0)
@@ -217,6 +252,7 @@ module csidma_tb;
 
   `include "csidma_tb_control.svh"
   `include "csidma_tb_tests.svh"
+  `include "csidma_tb_restart.svh"
 
   initial begin
     #1;
@@ -235,6 +271,8 @@ module csidma_tb;
       "stream_stop": test_stream_stop();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if (case_name != "" && !case_seen)
+      fail($sformatf("run %s has no case %s", test_name, case_name));
     board.final_check();
     finish_run();
   end
diff --git a/tb/csidma_tb_restart.svh b/tb/csidma_tb_restart.svh
new file mode 100644
index 0000000..e93587e
--- /dev/null
+++ b/tb/csidma_tb_restart.svh
@@ -0,0 +1,601 @@
+// Cases of the csidma testbench in which ENABLE is set again before a stop has drained
+
+  // Fabric settings back to their defaults, cameras idle, ahead of a case's power-on reset
+  task automatic case_fresh_start();
+    wait_cameras();
+    foreach (cameras[p]) begin
+      cameras[p].flush();
+      cameras[p].paused = 0;
+    end
+    traffic_generation++;
+    fabric.settings = new();
+    fabric.settings.trace = $test$plusargs("trace");
+  endtask
+
+  // The stream's next descriptor is fetched
+  task automatic wait_next_descriptor(int s, int timeout_ns = 40000);
+    int waited = 0;
+    while (!model.streams[s].fetched.exists(model.streams[s].taken)) begin
+      @(negedge core_clk);
+      waited++;
+      if (waited > timeout_ns / core_period) begin
+        fail($sformatf("stream %0d never fetched descriptor %0d", s, model.streams[s].taken));
+        return;
+      end
+    end
+  endtask
+
+  task automatic expect_stream_register(int s, int offset, int value, string what);
+    bit [31:0] data;
+    reg_read(stream_register(s, offset), data);
+    if (data != value)
+      fail($sformatf("stream %0d %s reads %0d, expected %0d", s, what, data, value));
+    board.register_read(stream_register(s, offset), data);
+  endtask
+
+  // CONS_IDX, FRAMES_DONE and STATUS.IDLE while a stop still drains
+  task automatic check_draining(int s, int cons_idx, int frames_done);
+    bit [31:0] data;
+    expect_stream_register(s, 'h18, cons_idx, "CONS_IDX while the stop drains");
+    expect_stream_register(s, 'h28, frames_done, "FRAMES_DONE while the stop drains");
+    reg_read(stream_register(s, 'h04), data);
+    if (data[0])
+      fail($sformatf("stream %0d STATUS.IDLE set while the stop drains", s));
+  endtask
+
+  // ENABLE cleared, PROD_IDX cleared and ENABLE set, each write right after the last
+  task automatic stop_and_restart(int s, bit clear_producer);
+    realtime stop_time;
+    realtime start_time;
+    realtime unused;
+    while (write_lock)
+      @(negedge core_clk);
+    write_lock = 1;
+    axil_write_timed(stream_register(s, 'h00), 0, 4'hF, 0, stop_time);
+    if (clear_producer)
+      axil_write_timed(stream_register(s, 'h14), 0, 4'hF, 0, unused);
+    axil_write_timed(stream_register(s, 'h00), 1, 4'hF, 0, start_time);
+    write_lock = 0;
+    note($sformatf("stream %0d: ENABLE set again %0.0f core cycles after it was cleared", s,
+                   (start_time - stop_time) / core_period));
+  endtask
+
+  // The run after a restart starts at index 0 of the same ring. Its
+  // descriptors go into slots whose old contents were fetched already, with
+  // new buffers, so that a frame in an old buffer shows at once.
+  function automatic void refill_ring(int s, int count, longint unsigned length);
+    longint unsigned slot;
+    for (int i = 0; i < count; i++) begin
+      slot = ring_at[s] + 16 * i;
+      memory.write_descriptor(slot, allocate(length) | random.range(0, 31), length | random.range(0, 31));
+      for (int b = 12; b < 16; b++)
+        memory.write(slot + b, random.next());
+    end
+    posted[s] = count;
+  endfunction
+
+  task automatic wait_restarted(int s, int timeout_ns, output bit started);
+    int waited = 0;
+    started = 1;
+    while (model.streams[s].restart_pending) begin
+      @(negedge core_clk);
+      waited++;
+      if (waited > timeout_ns / core_period) begin
+        foreach (model.streams[s].closing[i])
+          fail($sformatf("stream %0d restart: no status record for %s", s, model.streams[s].closing[i].describe()));
+        fail($sformatf("stream %0d: the stop never drained, so the new run never started", s));
+        started = 0;
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_line_written(expected_line line, int timeout_ns = 20000);
+    int waited = 0;
+    while (line.bytes_seen < line.line_bytes) begin
+      @(negedge core_clk);
+      waited++;
+      if (waited > timeout_ns / core_period) begin
+        fail($sformatf("line %0d has %0d of %0d bytes written", line.number, line.bytes_seen, line.line_bytes));
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_packet_sent(csi_packet packet, int timeout_ns = 40000);
+    int waited = 0;
+    while (!packet.finished) begin
+      @(negedge core_clk);
+      waited++;
+      if (waited > timeout_ns / core_period) begin
+        fail($sformatf("bench: %s never sent", packet.describe()));
+        return;
+      end
+    end
+  endtask
+
+  // The first frame of the new run uses descriptor 0 of the ring and
+  // brings CONS_IDX to 1
+  task automatic check_new_run(int s, int number, int word_count);
+    int done_before = model.frames_done[s].value;
+    if (model.streams[s].taken != 0)
+      fail($sformatf("bench: stream %0d has taken %0d descriptors of its new run", s, model.streams[s].taken));
+    wait_next_descriptor(s);
+    send_frame(s / 4, s % 4, number, 1, DT_RAW8, word_count);
+    wait_quiet();
+    expect_stream_register(s, 'h18, 1, "CONS_IDX after the first frame of the new run");
+    expect_stream_register(s, 'h28, done_before + 1, "FRAMES_DONE");
+  endtask
+
+  // Restart while the STOPPED record waits for posted credits. The
+  // allotment of 64 posted-data credits is used up exactly by one
+  // 1,024-byte line, and the fabric keeps the returns, so the record
+  // leaves only when the bench lets the credits go.
+  task automatic case_restart_record();
+    int holds[6] = '{0, 4, 24, 80, 200, 400};
+    int cons_before;
+    int done_before;
+    bit started;
+    csi_packet packet;
+    expected_line line;
+
+    case_fresh_start();
+    fabric.settings.ph_allotment = 8;
+    fabric.settings.pd_allotment = 64;
+    power_on_reset();
+    stream_setup(0, 3, 1024, 0, 4 * 1024);
+    post_descriptors(0, 2);
+
+    foreach (holds[h]) begin
+      wait_next_descriptor(0);
+      fabric.settings.hold_posted = 1;
+      void'(send(0, 0, DT_FRAME_START, 100 + h));
+      packet = send(0, 0, DT_RAW8, 1024);
+      wait_packet_sent(packet);
+      line = model.streams[0].open_frame == null ? null : model.streams[0].open_frame.line_by_number(0);
+      if (line == null) begin
+        fail("bench: the frame of the record case is not open");
+        break;
+      end
+      wait_line_written(line);
+      wait_ns(100);
+
+      cons_before = model.streams[0].cons_idx;
+      done_before = model.frames_done[0].value;
+      stop_and_restart(0, 1);
+      if (h % 2 == 1) begin
+        refill_ring(0, 2, 4 * 1024);
+        reg_write(stream_register(0, 'h14), 2);
+      end
+      if (holds[h] >= 80)
+        check_draining(0, cons_before, done_before);
+      repeat (holds[h])
+        @(negedge core_clk);
+      fabric.release_posted();
+
+      wait_restarted(0, 5000, started);
+      if (!started)
+        break;
+      wait_ns(100);
+      expect_stream_register(0, 'h18, 0, "CONS_IDX once the stop has drained");
+      expect_stream_register(0, 'h28, done_before + 1, "FRAMES_DONE once the stop has drained");
+      if (h % 2 == 0) begin
+        refill_ring(0, 2, 4 * 1024);
+        reg_write(stream_register(0, 'h14), 2);
+      end
+      check_new_run(0, 200 + h, 512);
+    end
+    wait_quiet();
+    check_registers(0);
+  endtask
+
+  // ENABLE cleared inside a 4 KB line and set again after a gap. The line
+  // goes on into the old buffer, the frame is closed with STOPPED after it,
+  // the lines after it are dropped, and the next frame takes descriptor 0
+  // of the new run. PROD_IDX is left as it was, so the new run reads the
+  // ring up to it again.
+  task automatic case_restart_line();
+    int offsets[7] = '{40, 300, 700, 950, 300, 150, 700};
+    int gaps_ns[7] = '{0, 0, 0, 0, 40, 400, 2000};
+    csi_packet packet;
+    bit started;
+    int dropped_before;
+
+    case_fresh_start();
+    power_on_reset();
+    stream_setup(0, 3, 4096, 0, 4 * 4096);
+    post_descriptors(0, 2);
+
+    foreach (offsets[k]) begin
+      wait_fetched(0, 2);
+      void'(send(0, 0, DT_FRAME_START, 300 + k));
+      void'(send(0, 0, DT_RAW8, 512));
+      packet = send(0, 0, DT_RAW8, 4096);
+      void'(send(0, 0, DT_RAW8, 512));
+      void'(send(0, 0, DT_RAW8, 256));
+      void'(send(0, 0, DT_FRAME_END, 300 + k));
+      while (!(cameras[0].current == packet && cameras[0].word_index >= offsets[k]))
+        @(negedge core_clk);
+      refill_ring(0, 2, 4 * 4096);
+      if (gaps_ns[k] == 0) begin
+        stop_and_restart(0, 0);
+      end else begin
+        reg_write(stream_register(0, 'h00), 0);
+        wait_ns(gaps_ns[k]);
+        reg_write(stream_register(0, 'h00), 1);
+      end
+      dropped_before = model.lines_dropped[0].value;
+      wait_cameras();
+      wait_restarted(0, 20000, started);
+      if (!started)
+        break;
+      wait_ns(100);
+      expect_stream_register(0, 'h18, 0, "CONS_IDX once the stop has drained");
+      reg_check(stream_register(0, 'h30));
+      reg_check(stream_register(0, 'h04));
+    end
+    check_new_run(0, 399, 1024);
+    check_registers(0);
+  endtask
+
+  // Restart while descriptor reads of the stream wait at the fabric, with
+  // the completion let go at cycle offsets around the ENABLE write, and
+  // once while the read still waits for a non-posted credit at egress
+  task automatic case_restart_reads();
+    int releases[7] = '{0, 1, 2, 3, 5, 8, 300};
+    bit started;
+    int waited;
+
+    case_fresh_start();
+    fabric.settings.gap_percent = 0;
+    power_on_reset();
+    stream_setup(0, 3, 1024, 0, 2 * 1024);
+
+    foreach (releases[k]) begin
+      // A frame done, so that CONS_IDX is 1 during the drain
+      post_descriptors(0, 1);
+      wait_fetched(0, 1);
+      send_frame(0, 0, 400 + k, 1, DT_RAW8, 256);
+      wait_quiet();
+
+      fabric.settings.hold_streams[0] = 1;
+      post_descriptors(0, 3);
+      waited = 0;
+      while (fabric.outstanding() == 0 && waited < 20000) begin
+        @(negedge core_clk);
+        waited++;
+      end
+      if (fabric.outstanding() == 0) begin
+        fail("bench: stream 0 issued no read to hold");
+        break;
+      end
+      refill_ring(0, 2, 2 * 1024);
+      stop_and_restart(0, 1);
+      repeat (releases[k])
+        @(negedge core_clk);
+      if (releases[k] >= 300) begin
+        check_draining(0, 1, model.frames_done[0].value);
+        reg_write(stream_register(0, 'h14), 2);
+      end
+      fabric.settings.hold_streams[0] = 0;
+      wait_restarted(0, 5000, started);
+      if (!started)
+        break;
+      wait_ns(100);
+      expect_stream_register(0, 'h18, 0, "CONS_IDX once the stop has drained");
+      if (releases[k] < 300)
+        reg_write(stream_register(0, 'h14), 2);
+      check_new_run(0, 500 + k, 256);
+      stream_stop(0);
+      stream_setup(0, 3, 1024, 0, 2 * 1024);
+    end
+
+    // The only non-posted credit is held by stream 1's read, so stream 0's
+    // read waits at egress when ENABLE is cleared and set again
+    case_fresh_start();
+    fabric.settings.nph_allotment = 1;
+    power_on_reset();
+    stream_setup(0, 3, 1024, 0, 2 * 1024);
+    stream_setup(1, 3, 1024, 0, 2 * 1024);
+    post_descriptors(0, 1);
+    wait_fetched(0, 1);
+    send_frame(0, 0, 420, 1, DT_RAW8, 256);
+    wait_quiet();
+    fabric.settings.hold_nph = 1;
+    post_descriptors(1, 1);
+    wait_fetched(1, 1);
+    fabric.settings.hold_streams[0] = 1;
+    post_descriptors(0, 2);
+    wait_ns(300);
+    if (fabric.outstanding() != 0)
+      fail("bench: stream 0's read left egress without a non-posted credit");
+    refill_ring(0, 2, 2 * 1024);
+    model.read_waits_at_egress(0);
+    stop_and_restart(0, 1);
+    reg_write(stream_register(0, 'h14), 2);
+    check_draining(0, 1, 1);
+    fabric.release_nph();
+    wait_ns(500);
+    check_draining(0, 1, 1);
+    fabric.settings.hold_streams[0] = 0;
+    wait_restarted(0, 5000, started);
+    if (started) begin
+      wait_ns(100);
+      expect_stream_register(0, 'h18, 0, "CONS_IDX once the stop has drained");
+      check_new_run(0, 421, 256);
+      send_frame(0, 1, 422, 1, DT_RAW8, 256);
+      wait_quiet();
+    end
+    check_registers(0);
+  endtask
+
+  // Restart while the stream's last chunk waits in the write-combining
+  // buffer for posted-data credits: once with the frame still open (the
+  // stop closes it), once after its frame end (the record waits behind
+  // the chunk)
+  task automatic case_restart_chunk();
+    int holds[4] = '{0, 60, 300, 120};
+    csi_packet packet;
+    expected_line line;
+    bit started;
+    int cons_before;
+    int done_before;
+
+    case_fresh_start();
+    fabric.settings.ph_allotment = 8;
+    fabric.settings.pd_allotment = 64;
+    power_on_reset();
+    stream_setup(0, 3, 1024, 0, 4 * 1024);
+    post_descriptors(0, 2);
+
+    foreach (holds[h]) begin
+      wait_next_descriptor(0);
+      fabric.settings.hold_posted = 1;
+      void'(send(0, 0, DT_FRAME_START, 600 + h));
+      void'(send(0, 0, DT_RAW8, 1024));
+      packet = send(0, 0, DT_RAW8, 300);
+      if (h == 3)
+        void'(send(0, 0, DT_FRAME_END, 600 + h));
+      wait_packet_sent(packet);
+      wait_cameras();
+      wait_ns(300);
+      line = model.streams[0].open_frame != null ? model.streams[0].open_frame.line_by_number(1) : null;
+      if (line == null && model.streams[0].closing.size() != 0)
+        line = model.streams[0].closing[0].line_by_number(1);
+      if (line == null || line.bytes_seen != 0) begin
+        fail("bench: the second line is not held in the buffer");
+        break;
+      end
+
+      cons_before = model.streams[0].cons_idx;
+      done_before = model.frames_done[0].value;
+      stop_and_restart(0, 1);
+      if (holds[h] >= 60)
+        check_draining(0, cons_before, done_before);
+      repeat (holds[h])
+        @(negedge core_clk);
+      fabric.release_posted();
+
+      // The rest of the old frame is sent only now. While the close waits
+      // for a chunk slot it stalls the packer, so camera data sent during
+      // the hold would overflow the receive FIFO.
+      if (h != 3) begin
+        void'(send(0, 0, DT_RAW8, 256));
+        void'(send(0, 0, DT_FRAME_END, 600 + h));
+      end
+      wait_restarted(0, 5000, started);
+      if (!started)
+        break;
+      wait_cameras();
+      wait_ns(100);
+      if (line.bytes_seen != line.line_bytes)
+        fail($sformatf("the held line has %0d of %0d bytes written when the stop has drained", line.bytes_seen,
+                       line.line_bytes));
+      expect_stream_register(0, 'h18, 0, "CONS_IDX once the stop has drained");
+      expect_stream_register(0, 'h28, done_before + 1, "FRAMES_DONE once the stop has drained");
+      refill_ring(0, 2, 4 * 1024);
+      reg_write(stream_register(0, 'h14), 2);
+      check_new_run(0, 700 + h, 512);
+    end
+    wait_quiet();
+    check_registers(0);
+  endtask
+
+  // core_rst_n while a stop drains: with the STOPPED record held and
+  // ENABLE set again, with reads held at the fabric, and inside a line
+  // right after a restart. Every register reads zero after the reset, and
+  // two streams then run as usual from index 0.
+  task automatic case_reset_drain();
+    csi_packet packet;
+    expected_line line;
+
+    for (int round = 0; round < 3; round++) begin
+      case_fresh_start();
+      fabric.settings.ph_allotment = 8;
+      fabric.settings.pd_allotment = 64;
+      power_on_reset();
+      stream_setup(0, 3, 4096, 0, 4 * 4096);
+      post_descriptors(0, 2);
+      wait_fetched(0, 2);
+
+      if (round == 0) begin
+        fabric.settings.hold_posted = 1;
+        void'(send(0, 0, DT_FRAME_START, 800));
+        packet = send(0, 0, DT_RAW8, 1024);
+        wait_packet_sent(packet);
+        line = model.streams[0].open_frame.line_by_number(0);
+        wait_line_written(line);
+        stop_and_restart(0, 1);
+        refill_ring(0, 2, 4 * 4096);
+        reg_write(stream_register(0, 'h14), 2);
+        wait_ns(150);
+      end else if (round == 1) begin
+        send_frame(0, 0, 801, 1, DT_RAW8, 256);
+        wait_quiet();
+        fabric.settings.hold_streams[0] = 1;
+        post_descriptors(0, 3);
+        while (fabric.outstanding() == 0)
+          @(negedge core_clk);
+        reg_write(stream_register(0, 'h00), 0);
+        wait_ns(150);
+      end else begin
+        void'(send(0, 0, DT_FRAME_START, 802));
+        packet = send(0, 0, DT_RAW8, 4096);
+        void'(send(0, 0, DT_FRAME_END, 802));
+        while (!(cameras[0].current == packet && cameras[0].word_index >= 200))
+          @(negedge core_clk);
+        stop_and_restart(0, 0);
+        wait_ns(60);
+      end
+
+      core_reset_pulse(64.0);
+      fabric.settings.hold_posted = 0;
+      fabric.settings.hold_streams = 0;
+      after_core_reset();
+      foreach (cameras[p])
+        cameras[p].paused = 0;
+
+      // Normal use after the reset
+      stream_setup(0, 2, 1024, 0, 2 * 1024);
+      stream_setup(5, 2, 1024, 1, 2 * 1024);
+      post_descriptors(0, 2);
+      post_descriptors(5, 2);
+      wait_fetched(0, 2);
+      wait_fetched(5, 2);
+      for (int f = 0; f < 2; f++) begin
+        send_frame(0, 0, 810 + f, 2, DT_RAW8, 512);
+        send_frame(1, 1, 820 + f, 2, DT_RAW8, 256);
+      end
+      wait_quiet();
+      expect_stream_register(0, 'h18, 2, "CONS_IDX after the reset");
+      expect_stream_register(5, 'h18, 2, "CONS_IDX after the reset");
+      check_registers(0);
+      stream_stop(0);
+      stream_stop(5);
+    end
+  endtask
+
+  // Reads held at egress for want of a non-posted credit while other tags
+  // complete. Stray completions sweep every tag that the fabric has no
+  // read for, but only while no credit lets a read leave, because the
+  // outcome of a stray that meets its tag's read header is not specified.
+  // Completions stay held while credits return one by one, so a tag given
+  // twice shows at the fabric.
+  task automatic case_held_read();
+    int streams_used = 6;
+    int reads_before;
+    int reads_first;
+    int waited;
+
+    case_fresh_start();
+    fabric.settings.nph_allotment = 2;
+    fabric.settings.split_percent = 50;
+    fabric.settings.latency_min = 20;
+    fabric.settings.latency_max = 200;
+    power_on_reset();
+    for (int s = 0; s < streams_used; s++)
+      stream_setup(s, 3, 256, 0, 2 * 256);
+
+    // Stream 0's read stays outstanding, stream 1's completes, and the
+    // reads of streams 2 to 5 wait at egress
+    fabric.settings.hold_nph = 1;
+    fabric.settings.hold_streams[0] = 1;
+    reads_first = fabric.read_requests;
+    post_descriptors(0, 4);
+    post_descriptors(1, 4);
+    wait_fetched(1, 4);
+    for (int s = 2; s < streams_used; s++)
+      post_descriptors(s, 4);
+    wait_ns(400);
+    if (fabric.read_requests - reads_first != 2)
+      fail($sformatf("bench: %0d reads left egress with two non-posted credits", fabric.read_requests - reads_first));
+
+    fabric.settings.bad_tag_sweep = 1;
+    fabric.settings.bad_tags = 32;
+    wait_ns(200);
+    reg_check(12'h018);
+
+    // One credit at a time, each read held once it leaves, strays between
+    fabric.settings.hold_streams = 16'hFFFF;
+    for (int i = 0; i < streams_used - 2; i++) begin
+      reads_before = fabric.read_requests;
+      fabric.grant(0, 0, 1);
+      waited = 0;
+      while (fabric.read_requests == reads_before && waited < 2000) begin
+        @(negedge core_clk);
+        waited++;
+      end
+      if (fabric.read_requests == reads_before) begin
+        fail("a read waiting at egress did not leave on a returned non-posted credit");
+        break;
+      end
+      wait_ns(20);
+      fabric.settings.bad_tags = 32;
+      wait_ns(150);
+    end
+    reg_check(12'h018);
+    fabric.settings.bad_tag_sweep = 0;
+
+    fabric.settings.hold_streams = 0;
+    fabric.release_nph();
+    for (int s = 0; s < streams_used; s++)
+      wait_fetched(s, 4);
+    for (int s = 0; s < streams_used; s++)
+      send_frame(s / 4, s % 4, 900 + s, 2, DT_RAW8, 256);
+    wait_quiet();
+    check_registers(0);
+  endtask
+
+  task automatic test_stream_stop();
+    if (case_wanted("stop_idle")) begin
+      case_begin("stop_idle");
+      case_stop_idle();
+      case_end();
+    end
+    if (case_wanted("restart_record")) begin
+      case_begin("restart_record");
+      case_restart_record();
+      case_end();
+    end
+    if (case_wanted("restart_line")) begin
+      case_begin("restart_line");
+      case_restart_line();
+      case_end();
+    end
+    if (case_wanted("restart_reads")) begin
+      case_begin("restart_reads");
+      case_restart_reads();
+      case_end();
+    end
+    if (case_wanted("restart_chunk")) begin
+      case_begin("restart_chunk");
+      case_restart_chunk();
+      case_end();
+    end
+  endtask
+
+  task automatic test_reset_core();
+    if (case_wanted("reset_traffic")) begin
+      case_begin("reset_traffic");
+      case_reset_traffic();
+      case_end();
+    end
+    if (case_wanted("reset_drain")) begin
+      case_begin("reset_drain");
+      case_reset_drain();
+      case_end();
+    end
+  endtask
+
+  task automatic test_completions();
+    if (case_wanted("completions_mixed")) begin
+      case_begin("completions_mixed");
+      case_completions_mixed();
+      case_end();
+    end
+    if (case_wanted("held_read")) begin
+      case_begin("held_read");
+      case_held_read();
+      case_end();
+    end
+  endtask
diff --git a/tb/csidma_tb_tests.svh b/tb/csidma_tb_tests.svh
index e2d7d04..be9eb9c 100644
--- a/tb/csidma_tb_tests.svh
+++ b/tb/csidma_tb_tests.svh
@@ -360,7 +360,7 @@
 
   // Split and out-of-order completions, credit starvation, ring wrap,
   // completions with an unknown tag and a failed fetch
-  task automatic test_completions();
+  task automatic case_completions_mixed();
     int frames = 5;
     int waited;
     fabric.settings.ph_allotment = 4;
@@ -539,7 +539,7 @@
   endtask
 
   // core_rst_n alone in mid-traffic
-  task automatic test_reset_core();
+  task automatic case_reset_traffic();
     int waited = 0;
     bit [31:0] data;
     csi_packet cut_lines[PORTS];
@@ -1080,7 +1080,7 @@
   endtask
 
   // Stop and restart a stream with descriptor reads outstanding
-  task automatic test_stream_stop();
+  task automatic case_stop_idle();
     bit [31:0] data;
     int waited = 0;
     csi_packet packet;
