diff -ruN a/tb/csidma_agents.sv b/tb/csidma_agents.sv
--- a/tb/csidma_agents.sv	2026-12-27 02:52:14.566314141 +0000
+++ b/tb/csidma_agents.sv	2026-12-27 02:52:14.576574848 +0000
@@ -33,7 +33,9 @@
     endfunction
   endclass
 
-  // One receive port: sends queued packets word by word on rx_clk
+  // One receive port: sends queued packets word by word on rx_clk. The
+  // model hears of a word once the block has taken it at its pins, at the
+  // next rising edge, or notice_delay edges later.
   class camera_port;
     int port;
     csidma_model model;
@@ -47,12 +49,21 @@
     bit paused;
     int sent;
 
+    // Words on their way into the block, and the packet they belong to
+    longint edges;
+    int notice_delay;
+    csi_packet pending_packet[$];
+    int pending_words[$];
+    longint pending_edge[$];
+    csi_packet taking;
+
     function new(int index, csidma_model model_handle, prng source);
       port = index;
       model = model_handle;
       random = source;
     endfunction
 
+    // Falling rx_clk edge
     function void step(output bit valid, output bit [31:0] data);
       valid = 0;
       data = random.next();
@@ -61,6 +72,7 @@
           return;
         current = queue.pop_front();
         current.words(burst);
+        current.burst_words = burst.size();
         word_index = 0;
         gap_left = current.gap < 1 ? 1 : current.gap;
         stall_pending = 0;
@@ -77,24 +89,46 @@
       end
       valid = 1;
       data = burst[word_index];
-      if (word_index == 0)
-        model.packet_started(current);
       word_index++;
+      pending_packet.push_back(current);
+      pending_words.push_back(word_index);
+      pending_edge.push_back(edges + 1);
       if (current.stall_every > 0 && word_index > 1 && (word_index - 1) % current.stall_every == 0)
         stall_pending = 1;
       if (word_index == burst.size()) begin
-        current.words_sent = word_index;
-        model.packet_finished(current);
         sent++;
         current = null;
       end
     endfunction
 
-    // rx_rst_n fell: the packet on the wire ends here, and one still in its
-    // gap is not sent
+    // Rising rx_clk edge
+    function void sampled();
+      csi_packet packet;
+      edges++;
+      while (pending_edge.size() != 0 && pending_edge[0] + notice_delay <= edges) begin
+        packet = pending_packet.pop_front();
+        packet.words_sent = pending_words.pop_front();
+        void'(pending_edge.pop_front());
+        if (packet.words_sent == 1)
+          model.packet_started(packet);
+        if (packet.words_sent == packet.burst_words) begin
+          model.packet_finished(packet);
+          taking = null;
+        end else begin
+          taking = packet;
+        end
+      end
+    endfunction
+
+    // rx_rst_n fell: words not yet noticed never reach the FIFO, the packet
+    // being taken ends where it is, and one still in its gap is not sent
     function void cut();
-      if (current != null && word_index > 0)
-        model.packet_cut(current, word_index);
+      pending_packet.delete();
+      pending_words.delete();
+      pending_edge.delete();
+      if (taking != null)
+        model.packet_cut(taking, taking.words_sent);
+      taking = null;
       current = null;
     endfunction
 
@@ -107,7 +141,7 @@
     endfunction
 
     function bit idle();
-      return current == null && queue.size() == 0;
+      return current == null && queue.size() == 0 && pending_edge.size() == 0;
     endfunction
 
     function bit between_packets();
diff -ruN a/tb/csidma_ref.sv b/tb/csidma_ref.sv
--- a/tb/csidma_ref.sv	2026-12-27 02:52:14.570277025 +0000
+++ b/tb/csidma_ref.sv	2026-12-27 02:52:14.576874665 +0000
@@ -25,10 +25,6 @@
   localparam int STREAMS = 16;
   localparam int PORTS = 4;
 
-  // A packet that finished this close to a receive reset may or may not
-  // have reached the core when the front end was cleared.
-  localparam realtime RX_RESET_WINDOW_NS = 6 * 3.2;
-
   // A descriptor delivered this close after a frame start makes the
   // frame's outcome depend on internal latency, which the bench avoids.
   localparam realtime DESCRIPTOR_RACE_NS = 300.0;
@@ -194,13 +190,16 @@
     int gap;
     int stall_every;
 
-    // Progress at the port
+    // Progress at the port: words taken at the pins, of burst_words
     bit started;
     bit finished;
     bit cut;
+    bit overflowed;
+    bit dropped;
+    bit ignored;
     int words_sent;
-    realtime start_time;
-    realtime end_time;
+    int burst_words;
+    int epoch;
 
     function int stream();
       return port * 4 + vc;
@@ -265,9 +264,10 @@
     end
   endfunction
 
-  typedef enum int {LINE_EXACT, LINE_PREFIX, LINE_NONE} line_mode_e;
+  typedef enum int {LINE_EXACT, LINE_CUT, LINE_NONE} line_mode_e;
 
-  // A line that the block must write, may write in part, or must not write
+  // A line that the block must write, must not write, or that a full
+  // receive FIFO cut at a point the bench has not measured
   class expected_line;
     int number;
     int packet;
@@ -411,9 +411,16 @@
     read_request reads[int];
     expected_frame frames[$];
     expected_frame graveyard[$];
-    csi_packet recent[PORTS][$];
+    expected_line line_of_packet[int];
+    expected_frame frame_of_packet[int];
     int frame_serial;
     bit core_in_reset;
+    int core_resets;
+
+    // Receive FIFOs that the bench holds full behind withheld credits
+    bit fifo_full[PORTS];
+    int cuts_waiting[PORTS];
+    int drops_waiting[PORTS];
 
     counter ecc_corrected[PORTS];
     counter ecc_dropped[PORTS];
@@ -434,6 +441,13 @@
       foreach (streams[s])
         streams[s] = new();
       reads.delete();
+      line_of_packet.delete();
+      frame_of_packet.delete();
+      foreach (fifo_full[p]) begin
+        fifo_full[p] = 0;
+        cuts_waiting[p] = 0;
+        drops_waiting[p] = 0;
+      end
       foreach (ecc_corrected[p]) begin
         ecc_corrected[p] = new();
         ecc_dropped[p] = new();
@@ -718,15 +732,20 @@
 
     // Packets at the ports
 
+    // A packet's header taken at the pins
     function void packet_started(csi_packet packet);
       stream_state st = streams[packet.stream()];
       packet.started = 1;
-      packet.start_time = $realtime;
-      recent[packet.port].push_back(packet);
-      while (recent[packet.port].size() > 8)
-        void'(recent[packet.port].pop_front());
-      if (core_in_reset)
+      packet.epoch = core_resets;
+      if (core_in_reset) begin
+        packet.ignored = 1;
         return;
+      end
+      if (fifo_full[packet.port]) begin
+        packet.dropped = 1;
+        drops_waiting[packet.port]++;
+        return;
+      end
       if (packet.header_error == 2) begin
         ecc_dropped[packet.port].add();
         irq_status[16 + packet.port] = 1;
@@ -739,10 +758,6 @@
         ecc_corrected[packet.port].add();
         irq_status[16 + packet.port] = 1;
       end
-      if (packet.long_packet() && packet.crc_error) begin
-        crc_errors[packet.port].add();
-        irq_status[16 + packet.port] = 1;
-      end
       case (packet.dt)
         DT_FRAME_START: frame_start(packet);
         DT_FRAME_END: if (st.open_frame != null) close_frame(st.open_frame, 0);
@@ -752,9 +767,28 @@
       endcase
     endfunction
 
+    // The last word taken: the CRC is checked only now
     function void packet_finished(csi_packet packet);
+      expected_line line;
+      expected_frame frame;
       packet.finished = 1;
-      packet.end_time = $realtime;
+      if (!packet.long_packet() || packet.ignored || packet.dropped || packet.overflowed || packet.header_error == 2
+          || packet.epoch != core_resets)
+        return;
+      if (packet.crc_error) begin
+        crc_errors[packet.port].add();
+        irq_status[16 + packet.port] = 1;
+      end
+      if (!line_of_packet.exists(packet.id))
+        return;
+      line = line_of_packet[packet.id];
+      frame = frame_of_packet[packet.id];
+      if (line.mode != LINE_EXACT)
+        return;
+      if (packet.crc_error)
+        frame.flags |= FLAG_CRC;
+      if (length_error(packet.dt, frame.unpack, packet.word_count))
+        frame.flags |= FLAG_LENGTH;
     endfunction
 
     function void frame_start(csi_packet packet);
@@ -820,12 +854,10 @@
         lines_dropped[s].add();
       end else begin
         line.mode = LINE_EXACT;
-        if (packet.crc_error)
-          frame.flags |= FLAG_CRC;
-        if (length_error(packet.dt, frame.unpack, packet.word_count))
-          frame.flags |= FLAG_LENGTH;
       end
       frame.lines.push_back(line);
+      line_of_packet[packet.id] = line;
+      frame_of_packet[packet.id] = frame;
     endfunction
 
     function void close_frame(expected_frame frame, bit [7:0] reason);
@@ -837,53 +869,98 @@
       st.closing.push_back(frame);
     endfunction
 
-    // A line whose end is uncertain: any prefix of it may be written, and it
-    // counts as written when any of it was
-    function void line_uncertain(csi_packet packet, bit [7:0] optional_flags);
-      foreach (frames[i]) begin
-        expected_line line;
-        if (frames[i].stream != packet.stream() || frames[i].retired)
-          continue;
-        foreach (frames[i].lines[j]) begin
-          line = frames[i].lines[j];
-          if (line.packet != packet.id)
-            continue;
-          if (line.mode == LINE_EXACT)
-            line.mode = LINE_PREFIX;
-          frames[i].flags_optional |= optional_flags;
-        end
-      end
+    // Payload bytes in the first words of a long packet, header included
+    function void payload_prefix(csi_packet packet, int words, ref byte_queue prefix);
+      int received = 4 * (words - 1);
+      if (received > packet.word_count)
+        received = packet.word_count;
+      prefix.delete();
+      for (int i = 0; i < received; i++)
+        prefix.push_back(packet.payload[i]);
     endfunction
 
-    // A packet cut by the camera when rx_rst_n fell
-    function void packet_cut(csi_packet packet, int words_sent);
+    // rx_rst_n cut the packet after the given words, header included. The
+    // line is written as far as its words reached the FIFO, with no CRC
+    // check and no flag, and counts as dropped if none of its bytes did.
+    function void packet_cut(csi_packet packet, int words);
+      expected_line line;
+      expected_frame frame;
+      byte_queue prefix;
       packet.cut = 1;
-      packet.words_sent = words_sent;
-      if (packet.long_packet())
-        line_uncertain(packet, FLAG_LENGTH);
+      packet.words_sent = words;
+      if (!packet.long_packet() || packet.ignored || packet.dropped || packet.overflowed || packet.header_error == 2
+          || packet.epoch != core_resets || !line_of_packet.exists(packet.id))
+        return;
+      line = line_of_packet[packet.id];
+      frame = frame_of_packet[packet.id];
+      if (line.mode != LINE_EXACT)
+        return;
+      payload_prefix(packet, words, prefix);
+      to_memory(packet.dt, frame.unpack, prefix, line.data);
+      line.line_bytes = line.data.size();
+      if (line.line_bytes == 0) begin
+        line.mode = LINE_NONE;
+        frame.drops++;
+        lines_dropped[frame.stream].add();
+      end
     endfunction
 
+    // rx_rst_n fell. The cameras have cut their packets where the reset
+    // takes them, and every frame still open is closed.
     function void rx_reset();
-      foreach (recent[p]) begin
-        foreach (recent[p][i]) begin
-          csi_packet packet = recent[p][i];
-          if (!packet.finished || packet.end_time < $realtime - RX_RESET_WINDOW_NS)
-            continue;
-          if (packet.long_packet())
-            line_uncertain(packet, FLAG_LENGTH);
-          else
-            fail($sformatf("bench race: %s ended %0.1f ns before rx_rst_n fell", packet.describe(),
-                           $realtime - packet.end_time));
-        end
-      end
       foreach (streams[s])
         if (streams[s].open_frame != null)
           close_frame(streams[s].open_frame, FLAG_RX_RESET);
     endfunction
 
+    // The bench holds a port's FIFO full. A line that meets it is cut short
+    // and ends with OVERFLOW, after the given payload bytes where the bench
+    // has measured that point, and later packets are dropped whole until the
+    // FIFO drains. Each counts once in PORTp_OVERFLOWS.
+    function void line_overflow(csi_packet packet, int bytes);
+      expected_line line;
+      expected_frame frame;
+      byte_queue prefix;
+      packet.overflowed = 1;
+      cuts_waiting[packet.port]++;
+      if (!line_of_packet.exists(packet.id))
+        return;
+      line = line_of_packet[packet.id];
+      frame = frame_of_packet[packet.id];
+      if (line.mode != LINE_EXACT)
+        return;
+      frame.flags |= FLAG_OVERFLOW;
+      if (frame.unpack && packet.dt != DT_RAW8)
+        frame.flags_optional |= FLAG_LENGTH;
+      if (bytes < 0) begin
+        line.mode = LINE_CUT;
+        return;
+      end
+      for (int i = 0; i < bytes && i < packet.word_count; i++)
+        prefix.push_back(packet.payload[i]);
+      to_memory(packet.dt, frame.unpack, prefix, line.data);
+      line.line_bytes = line.data.size();
+    endfunction
+
+    function void fifo_held_full(int port);
+      fifo_full[port] = 1;
+    endfunction
+
+    function void fifo_drained(int port);
+      int count = cuts_waiting[port] + drops_waiting[port];
+      fifo_full[port] = 0;
+      cuts_waiting[port] = 0;
+      drops_waiting[port] = 0;
+      if (count == 0)
+        return;
+      overflows[port].add(count);
+      irq_status[16 + port] = 1;
+    endfunction
+
     // core_rst_n: every frame is abandoned, every register and counter clears
     function void core_reset_asserted();
       core_in_reset = 1;
+      core_resets++;
       foreach (frames[i]) begin
         if (frames[i].retired)
           continue;
diff -ruN a/tb/csidma_scoreboard.sv b/tb/csidma_scoreboard.sv
--- a/tb/csidma_scoreboard.sv	2026-12-27 02:52:14.566467110 +0000
+++ b/tb/csidma_scoreboard.sv	2026-12-27 02:52:14.577146571 +0000
@@ -164,8 +164,8 @@
         return;
       end
       if (line.mode == LINE_NONE) begin
-        fail($sformatf("write at 0x%0h to line %0d of %s, which overruns its buffer and must be dropped", address,
-                       line.number, frame.describe()));
+        fail($sformatf("write at 0x%0h to line %0d of %s, which must be dropped", address, line.number,
+                       frame.describe()));
         return;
       end
       check_piece(frame, line, line.address, address, words, data, line.mode == LINE_EXACT);
@@ -256,8 +256,7 @@
           if (line.bytes_seen != line.line_bytes)
             fail($sformatf("status record of %s written with line %0d at %0d of %0d bytes", frame.describe(),
                            line.number, line.bytes_seen, line.line_bytes));
-        end else if (line.mode == LINE_PREFIX) begin
-          // Cut by rx_rst_n: written as far as it came, dropped if none of it did
+        end else if (line.mode == LINE_CUT) begin
           if (line.bytes_seen != 0)
             exact_lines++;
           else
diff -ruN a/tb/csidma_tb.sv b/tb/csidma_tb.sv
--- a/tb/csidma_tb.sv	2026-12-27 02:52:14.570567459 +0000
+++ b/tb/csidma_tb.sv	2026-12-27 02:52:14.577289735 +0000
@@ -135,10 +135,21 @@
     forever #(rx_period / 2.0) rx_clk = ~rx_clk;
   end
 
-  // Cameras drive on the falling rx_clk edge
+  // Cameras drive on the falling rx_clk edge, and the block takes each word
+  // on the rising edge after
+  realtime rx_edge_time = 0.0;
+
+  always @(posedge rx_clk) begin
+    rx_edge_time = $realtime;
+    foreach (cameras[p])
+      if (cameras[p] != null)
+        cameras[p].sampled();
+  end
+
   always @(negedge rx_clk) begin
     bit valid;
     bit [31:0] data;
+    rx_edge_time = $realtime;
     foreach (cameras[p]) begin
       if (cameras[p] == null)
         continue;
@@ -195,8 +206,9 @@
 
   // Watchdog
   initial begin
-    // The stop and restart run does all of its cases in one run
-    if ($test$plusargs("test=stream_stop"))
+    // The stop and restart run and the receive reset run do all of their
+    // cases in one run
+    if ($test$plusargs("test=stream_stop") || $test$plusargs("test=reset_rx"))
       watchdog_ns = 400000.0;
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
     void'($value$plusargs("error_limit=%d", error_limit));
@@ -253,6 +265,7 @@
   `include "csidma_tb_control.svh"
   `include "csidma_tb_tests.svh"
   `include "csidma_tb_restart.svh"
+  `include "csidma_tb_receive.svh"
 
   initial begin
     #1;
diff -ruN a/tb/csidma_tb_control.svh b/tb/csidma_tb_control.svh
--- a/tb/csidma_tb_control.svh	2026-12-27 02:52:14.566552076 +0000
+++ b/tb/csidma_tb_control.svh	2026-12-27 02:52:14.577429684 +0000
@@ -261,29 +261,24 @@
   endtask
 
   // test_mode changes at the falling core_clk edge before a ctl_clk rising
-  // edge, where the divided clock is low, so that ctl_clk keeps its edges
+  // edge, where the divided clock is low, so that ctl_clk keeps its edges.
+  // Without the synchronizers a receive reset acts two rx_clk edges sooner,
+  // so the model hears of each word two edges later.
   task automatic set_test_mode(bit value);
     sample_point();
     test_mode = value;
+    foreach (cameras[p])
+      cameras[p].notice_delay = value ? 2 : 0;
   endtask
 
-  // A short packet that ends just before rx_rst_n falls may or may not reach
-  // the core, so random resets wait until none has ended lately. The caller
-  // then has until the next falling rx_clk edge to assert the reset.
-  task automatic wait_rx_reset_safe();
-    bit recent;
-    do begin
-      @(posedge rx_clk);
-      recent = 0;
-      foreach (cameras[p])
-        foreach (model.recent[p][i])
-          if (model.recent[p][i].finished && !model.recent[p][i].long_packet()
-              && model.recent[p][i].end_time > $realtime - RX_RESET_WINDOW_NS - 1.0)
-            recent = 1;
-    end while (recent);
-  endtask
-
+  // Call the first rising rx_clk edge at which rx_rst_n is low edge 0. The
+  // words taken at edge -1 and before reach the FIFO, later ones do not.
+  // The cameras tell the model of a word only at the edge that takes it,
+  // so a reset that falls on an edge is a race of the bench.
   task automatic rx_reset_begin();
+    realtime phase = $realtime - rx_edge_time;
+    if (phase < 0.05 || phase > rx_period / 2.0 - 0.05)
+      fail($sformatf("bench race: rx_rst_n falls %0.2f ns from an rx_clk edge", phase));
     rx_rst_n = 0;
     foreach (cameras[p]) begin
       cameras[p].cut();
diff -ruN a/tb/csidma_tb_receive.svh b/tb/csidma_tb_receive.svh
--- a/tb/csidma_tb_receive.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/csidma_tb_receive.svh	2026-12-27 02:52:25.069130158 +0000
@@ -0,0 +1,335 @@
+// Cases of the csidma testbench for receive resets, whole-packet drops and a stop after a header error
+
+  task automatic wait_packet_started(csi_packet packet, int timeout_ns = 40000);
+    int waited = 0;
+    while (!packet.started) begin
+      @(negedge core_clk);
+      waited++;
+      if (waited > timeout_ns / core_period) begin
+        fail($sformatf("bench: %s never started", packet.describe()));
+        return;
+      end
+    end
+  endtask
+
+  task automatic rx_reset_pulse(realtime low_ns);
+    rx_reset_begin();
+    #(low_ns);
+    rx_rst_n = 1;
+    cameras_resume_after_rx_reset();
+  endtask
+
+  // rx_rst_n falls once the block has taken the given words of the packet,
+  // 0.2 ns after the rising rx_clk edge that took the last of them, or after
+  // the falling edge that puts the next word on the pins. With no words, it
+  // falls while the header waits on the pins.
+  task automatic rx_reset_at_word(csi_packet packet, int words, bit late, realtime low_ns);
+    int waited = 0;
+    if (words == 0) begin
+      while (!(cameras[packet.port].current == packet && cameras[packet.port].word_index > 0) && waited < 20000) begin
+        @(negedge rx_clk);
+        #(0.2);
+        waited++;
+      end
+    end else begin
+      while (packet.words_sent < words && waited < 20000) begin
+        @(posedge rx_clk);
+        #(late ? 1.8 : 0.2);
+        waited++;
+      end
+    end
+    if (waited >= 20000 || packet.words_sent != words)
+      fail($sformatf("bench: %s has %0d words taken, not %0d", packet.describe(), packet.words_sent, words));
+    rx_reset_pulse(low_ns);
+  endtask
+
+  // Stream 0 writes into page-aligned buffers with no posted credits at all,
+  // so a line stalls the packer once it has filled both chunk slots of its
+  // stream, and the later words of the port queue in the receive FIFO.
+  // Stream 1 has a descriptor for a frame after the reset. Another port
+  // uses its own streams 0 and 1 the same way.
+  task automatic held_credits_start(int port = 0);
+    case_fresh_start();
+    fabric.settings.ph_allotment = 0;
+    fabric.settings.pd_allotment = 0;
+    power_on_reset();
+    stream_setup(4 * port, 3, 2048, 0, 2 * 2048);
+    stream_setup(4 * port + 1, 3, 512, 0, 2 * 512);
+    post_descriptors(4 * port, 1, 2 * 2048, allocate(2 * 2048, 0));
+    post_descriptors(4 * port + 1, 1);
+    wait_fetched(4 * port, 1);
+    wait_fetched(4 * port + 1, 1);
+  endtask
+
+  // Credits for every chunk and record, returned as they are used, then
+  // the held chunks leave and the FIFO drains. The port sends nothing until
+  // the block is quiet again.
+  task automatic release_and_drain(int port = 0);
+    int writes = fabric.writes;
+    int waited = 0;
+    model.fifo_drained(port);
+    fabric.grant(8, 128, 0);
+    while (fabric.writes == writes) begin
+      @(negedge core_clk);
+      waited++;
+      if (waited > 20000) begin
+        fail("bench: no write left after the credits were released");
+        return;
+      end
+    end
+    wait_quiet();
+  endtask
+
+  // Payload bytes of a held 1,024-byte line that reach host memory when the
+  // FIFO overflows, with no reset. How many words the packer holds behind the
+  // FIFO is not specified, so the cases measure it here.
+  task automatic measure_held_cut(output int bytes);
+    csi_packet packet;
+    expected_line line;
+
+    held_credits_start();
+    void'(send(0, 0, DT_FRAME_START, 1));
+    packet = send(0, 0, DT_RAW8, 1024);
+    wait_packet_started(packet);
+    model.line_overflow(packet, -1);
+    line = model.line_of_packet[packet.id];
+    wait_cameras();
+    wait_ns(300);
+    release_and_drain();
+    bytes = line.bytes_seen;
+    note($sformatf("a held line is cut after %0d bytes", bytes));
+    if (bytes < 512 + 28 || bytes >= 1024 || bytes % 4 != 0)
+      fail($sformatf("bench: a held line is cut after %0d bytes", bytes));
+
+    void'(send(0, 0, DT_FRAME_END, 1));
+    wait_quiet();
+    check_registers(0);
+  endtask
+
+  // rx_rst_n with no backlog, once the block has taken a given word of a
+  // line: none, the header alone, the first payload words, one in the middle,
+  // the last payload word but not the CRC, and the whole packet. The reset
+  // falls early in the rx_clk cycle or after its falling edge, and is low
+  // for the minimum length or for 1.5 us.
+  task automatic case_rx_line_words();
+    int word_counts[10] = '{1024, 1024, 1022, 1021, 1023, 1024, 1024, 1022, 1024, 1024};
+    int words[10] = '{0, 1, 2, 3, 4, 6, 130, 256, 257, 258};
+    csi_packet packet;
+
+    case_fresh_start();
+    power_on_reset();
+    stream_setup(0, 3, 1024, 0, 2 * 1024);
+    foreach (words[k]) begin
+      post_descriptors(0, 2);
+      wait_fetched(0, 2);
+      void'(send(0, 0, DT_FRAME_START, 80 + k));
+      packet = send(0, 0, DT_RAW8, word_counts[k]);
+      void'(send(0, 0, DT_FRAME_END, 80 + k));
+      rx_reset_at_word(packet, words[k], k % 2 == 0, k % 3 == 1 ? 1500.0 : 64.0);
+      send_frame(0, 0, 90 + k, 1, DT_RAW8, 256, 0);
+      wait_quiet();
+    end
+    check_registers(0);
+  endtask
+
+  // From none to all eight FIFO entries queued behind withheld credits when
+  // rx_rst_n falls: the last words of a line, its end, and a frame end. The
+  // entries are delivered, then the close. A frame start after the reset
+  // follows the close while the FIFO has room for both, and is dropped and
+  // counted while the FIFO is full.
+  task automatic case_rx_backlog();
+    int cut;
+    int first_queued;
+
+    measure_held_cut(cut);
+
+    // Seven payload words and the overflow end fill the eight entries
+    first_queued = cut - 28;
+    for (int queued = 0; queued <= 8; queued++) begin
+      held_credits_start();
+      void'(send(0, 0, DT_FRAME_START, 10 + queued));
+      void'(send(0, 0, DT_RAW8, queued == 0 ? first_queued - 2 : first_queued + 4 * queued - 6));
+      if (queued > 0)
+        void'(send(0, 0, DT_FRAME_END, 10 + queued));
+      wait_cameras();
+      wait_ns(200);
+      note($sformatf("rx_rst_n with %0d entries queued", queued));
+      rx_reset_pulse(64.0);
+
+      if (queued == 8)
+        model.fifo_held_full(0);
+      if (queued <= 5 || queued == 8) begin
+        void'(send(0, 1, DT_FRAME_START, 20 + queued));
+        if (queued == 8)
+          void'(send(0, 2, DT_LINE_END, 0));
+        wait_cameras();
+        wait_ns(200);
+      end
+      release_and_drain();
+      check_registers(0);
+
+      if (queued > 5)
+        void'(send(0, 1, DT_FRAME_START, 20 + queued));
+      void'(send(0, 1, DT_RAW8, 256));
+      void'(send(0, 1, DT_FRAME_END, 20 + queued));
+      wait_quiet();
+      check_registers(0);
+    end
+  endtask
+
+  // A line cut by the full FIFO, with a frame end and a line start dropped
+  // whole behind it, when rx_rst_n falls for 1 us. The line is written as
+  // far as it is without the reset, and the three overflows are counted.
+  task automatic case_rx_backlog_cut();
+    int cut;
+    csi_packet packet;
+
+    measure_held_cut(cut);
+    held_credits_start();
+    void'(send(0, 0, DT_FRAME_START, 40));
+    packet = send(0, 0, DT_RAW8, 1024);
+    wait_packet_started(packet);
+    model.line_overflow(packet, cut);
+    wait_packet_sent(packet);
+    model.fifo_held_full(0);
+    void'(send(0, 0, DT_FRAME_END, 40));
+    void'(send(0, 2, DT_LINE_START, 0));
+    wait_cameras();
+    wait_ns(200);
+    rx_reset_pulse(1000.0);
+    release_and_drain();
+    check_registers(0);
+
+    send_frame(0, 1, 41, 1, DT_RAW8, 256);
+    wait_quiet();
+    check_registers(0);
+  endtask
+
+  // The FIFO full with eight entries, three short packets dropped whole, then
+  // rx_rst_n before any other header. The drops still reach PORT0_OVERFLOWS
+  // and the receive-error bit of IRQ_STATUS once the FIFO drains.
+  task automatic case_rx_drops();
+    int cut;
+
+    measure_held_cut(cut);
+    held_credits_start();
+    void'(send(0, 0, DT_FRAME_START, 50));
+    void'(send(0, 0, DT_RAW8, cut - 2));
+    void'(send(0, 0, DT_FRAME_END, 50));
+    wait_cameras();
+    wait_ns(200);
+    model.fifo_held_full(0);
+    void'(send(0, 1, DT_FRAME_START, 51));
+    void'(send(0, 2, DT_LINE_END, 0));
+    void'(send(0, 1, DT_FRAME_END, 51));
+    wait_cameras();
+    wait_ns(200);
+    rx_reset_pulse(64.0);
+    release_and_drain();
+    reg_check(12'h02C);
+    reg_check(12'h010);
+    check_registers(0);
+
+    send_frame(0, 1, 52, 1, DT_RAW8, 256);
+    wait_quiet();
+    check_registers(0);
+  endtask
+
+  // A line cut by the full FIFO and four packets dropped whole behind it, a
+  // frame end among them, then a quiet port. The block is quiet 65 core
+  // cycles after the last write of the line, which leaves egress after the
+  // FIFO has drained, so PORTp_OVERFLOWS must hold all five by then. Each
+  // port in turn, since each front end has its own count logic.
+  task automatic case_drops_quiet();
+    csi_packet packet;
+
+    for (int port = 0; port < 4; port++) begin
+      held_credits_start(port);
+      void'(send(port, 0, DT_FRAME_START, 60));
+      packet = send(port, 0, DT_RAW8, 1024);
+      wait_packet_started(packet);
+      model.line_overflow(packet, -1);
+      wait_packet_sent(packet);
+      model.fifo_held_full(port);
+      void'(send(port, 1, DT_LINE_START, 0));
+      void'(send(port, 1, DT_FRAME_START, 61));
+      void'(send(port, 2, DT_LINE_END, 0));
+      void'(send(port, 0, DT_FRAME_END, 60));
+      wait_cameras();
+      wait_ns(200);
+      release_and_drain(port);
+      reg_check(12'h02C + 12'h010 * port);
+      reg_check(12'h010);
+
+      // The frame stays open until its next frame end
+      void'(send(port, 0, DT_FRAME_END, 60));
+      wait_quiet();
+      check_registers(0);
+    end
+  endtask
+
+  // Frame start, a line, a line start with a double-bit header error, a
+  // second line, then ENABLE cleared: the STOPPED record also carries ECC
+  task automatic case_stop_ecc();
+    csi_packet packet;
+
+    case_fresh_start();
+    power_on_reset();
+    stream_setup(0, 3, 256, 0, 4 * 256);
+    post_descriptors(0, 1);
+    wait_fetched(0, 1);
+    void'(send(0, 0, DT_FRAME_START, 70));
+    void'(send(0, 0, DT_RAW8, 256));
+    packet = send(0, 0, DT_LINE_START, 0);
+    packet.header_error = 2;
+    packet.flip_bits[0] = 8;
+    packet.flip_bits[1] = 20;
+    packet = send(0, 0, DT_RAW8, 256);
+    wait_packet_sent(packet);
+    wait_line_written(model.line_of_packet[packet.id]);
+    wait_ns(100);
+    stream_stop(0);
+    wait_quiet();
+    check_registers(0);
+  endtask
+
+  task automatic test_reset_rx();
+    if (case_wanted("rx_offsets")) begin
+      case_begin("rx_offsets");
+      case_rx_offsets();
+      case_end();
+    end
+    if (case_wanted("rx_line_words")) begin
+      case_begin("rx_line_words");
+      case_rx_line_words();
+      case_end();
+    end
+    if (case_wanted("rx_backlog")) begin
+      case_begin("rx_backlog");
+      case_rx_backlog();
+      case_end();
+    end
+    if (case_wanted("rx_backlog_cut")) begin
+      case_begin("rx_backlog_cut");
+      case_rx_backlog_cut();
+      case_end();
+    end
+    if (case_wanted("rx_drops")) begin
+      case_begin("rx_drops");
+      case_rx_drops();
+      case_end();
+    end
+  endtask
+
+  task automatic test_overflow();
+    if (case_wanted("overflow_rounds")) begin
+      case_begin("overflow_rounds");
+      case_overflow_rounds();
+      case_end();
+    end
+    if (case_wanted("drops_quiet")) begin
+      case_begin("drops_quiet");
+      case_drops_quiet();
+      case_end();
+    end
+  endtask
diff -ruN a/tb/csidma_tb_restart.svh b/tb/csidma_tb_restart.svh
--- a/tb/csidma_tb_restart.svh	2026-12-27 02:52:14.570791573 +0000
+++ b/tb/csidma_tb_restart.svh	2026-12-27 02:52:14.577728379 +0000
@@ -572,6 +572,11 @@
       case_restart_chunk();
       case_end();
     end
+    if (case_wanted("stop_ecc")) begin
+      case_begin("stop_ecc");
+      case_stop_ecc();
+      case_end();
+    end
   endtask
 
   task automatic test_reset_core();
diff -ruN a/tb/csidma_tb_tests.svh b/tb/csidma_tb_tests.svh
--- a/tb/csidma_tb_tests.svh	2026-12-27 02:52:14.571003880 +0000
+++ b/tb/csidma_tb_tests.svh	2026-12-27 02:52:14.577944822 +0000
@@ -671,7 +671,7 @@
 
   // rx_rst_n alone in mid-line, at several offsets from the rx_clk edge
   // that wrote a word into the receive FIFO
-  task automatic test_reset_rx();
+  task automatic case_rx_offsets();
     int offsets = 6;
     int sent_base;
     int waited;
@@ -707,7 +707,7 @@
           break;
         end
       end
-      #(0.2 + 1.0 * k);
+      #(0.2 + 0.55 * k);
       rx_reset_begin();
       #(64.0);
       rx_rst_n = 1;
@@ -747,7 +747,7 @@
         break;
       end
     end
-    wait_rx_reset_safe();
+    #(0.7);
     rx_reset_begin();
     #(64.0);
     rx_rst_n = 1;
@@ -812,8 +812,8 @@
       wait_ns(random.range(300, 2500));
       kind = round == 0 ? 2 : random.range(0, 2);
       note($sformatf("reset round %0d: %s", round, kind == 0 ? "core_rst_n" : kind == 1 ? "rx_rst_n" : "both"));
-      wait_rx_reset_safe();
-      #(random.range(0, 9) * 0.15);
+      @(posedge rx_clk);
+      #(0.2 + random.range(0, 9) * 0.3);
       if (kind == 1) begin
         rx_reset_begin();
         #(low);
@@ -854,7 +854,7 @@
   endtask
 
   // Receive FIFO overflow while posted credits are held, and recovery
-  task automatic test_overflow();
+  task automatic case_overflow_rounds();
     int lines = 10;
     int rounds = 8;
     int sent_base[PORTS];
