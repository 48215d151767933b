diff --git a/rtl/addr_gen.v b/rtl/addr_gen.v
index 8a5e00c..d22f22f 100644
--- a/rtl/addr_gen.v
+++ b/rtl/addr_gen.v
@@ -568,8 +568,10 @@ module addr_gen (
     end
   end
 
-  // Stop requests and idle. A close that is taken or in progress masks its
-  // stream's stop, so the buffer never sees the level after its close.
+  // Stop requests and idle. A stop is held from the fall of ENABLE until its
+  // close is taken, even if ENABLE is set again meanwhile. A close that is
+  // taken or in progress masks its stream's stop, so the buffer never sees
+  // the level after its close.
   wire [15:0]  close_taken = (request_taken & (ag_req_kind == KIND_FRAME_CLOSE))
                            ? (16'd1 << ag_req_stream) : 16'd0;
   wire [15:0]  close_busy = (busy & (req_kind == KIND_FRAME_CLOSE)) ? req_select : 16'd0;
@@ -588,7 +590,7 @@ module addr_gen (
       st_frame_open <= 16'd0;
       ag_idle <= 16'hffff;
     end else begin
-      stop_close <= frame_open & ~cfg_enable & ~close_taken & ~close_busy;
+      stop_close <= frame_open & (~cfg_enable | stop_close) & ~close_taken & ~close_busy;
       st_frame_open <= frame_open;
       ag_idle <= ~(frame_open | status_pending | stream_busy | line_streams);
     end
diff --git a/rtl/csidma.v b/rtl/csidma.v
index 341b926..93a5d47 100644
--- a/rtl/csidma.v
+++ b/rtl/csidma.v
@@ -358,9 +358,12 @@ module csidma #(
   wire [63:4] rdreq_addr;
   wire [2:0]  rdreq_count;
   wire [4:0]  rdreq_tag;
+  wire        rdreq_waiting;
+  wire [4:0]  rdreq_waiting_tag;
   wire [15:0] de_idle;
   wire [15:0] st_fetch_error;
   wire        ev_bad_completion;
+  wire [15:0] stream_idle;
 
   desc_engine u_desc_engine (
     .clk               (core_clk),
@@ -370,6 +373,7 @@ module csidma #(
     .cfg_ring_base     (cfg_ring_base),
     .cfg_ring_size     (cfg_ring_size),
     .cfg_prod_idx      (cfg_prod_idx),
+    .stream_idle       (stream_idle),
     .fab_rx_valid      (fab_rx_valid),
     .fab_rx_sop        (fab_rx_sop),
     .fab_rx_eop        (fab_rx_eop),
@@ -379,6 +383,8 @@ module csidma #(
     .rdreq_addr        (rdreq_addr),
     .rdreq_count       (rdreq_count),
     .rdreq_tag         (rdreq_tag),
+    .rdreq_waiting     (rdreq_waiting),
+    .rdreq_waiting_tag (rdreq_waiting_tag),
     .de_avail          (de_avail),
     .take_valid        (take_valid),
     .take_ready        (take_ready),
@@ -415,6 +421,8 @@ module csidma #(
     .rdreq_addr        (rdreq_addr),
     .rdreq_count       (rdreq_count),
     .rdreq_tag         (rdreq_tag),
+    .rdreq_waiting     (rdreq_waiting),
+    .rdreq_waiting_tag (rdreq_waiting_tag),
     .fab_tx_valid      (fab_tx_valid),
     .fab_tx_sop        (fab_tx_sop),
     .fab_tx_eop        (fab_tx_eop),
@@ -518,6 +526,15 @@ module csidma #(
     .stream_status       (stream_status)
   );
 
+  // Idle bits of the stream status, read back by the descriptor engine
+  genvar stream;
+
+  generate
+    for (stream = 0; stream < 16; stream = stream + 1) begin : g_stream_idle
+      assign stream_idle[stream] = stream_status[stream*3];
+    end
+  endgenerate
+
   // Scan chains are stitched after placement
   assign scan_out = 40'b0;
 
diff --git a/rtl/csr_counters.v b/rtl/csr_counters.v
index d9e1b20..bad8e13 100644
--- a/rtl/csr_counters.v
+++ b/rtl/csr_counters.v
@@ -76,12 +76,14 @@ module csr_counters (
   endgenerate
 
   // Consume index restarts in the cycle that the descriptor engine starts
-  // the stream, which is when ENABLE is set and its drain has ended
+  // the stream, which is when ENABLE is set and the whole stream shows idle.
+  // The idle bit comes a cycle after the last record's frame done, so that
+  // event is counted before the clear.
   wire [15:0] restart;
 
   generate
     for (s = 0; s < 16; s = s + 1) begin : stream_restart
-      assign restart[s] = cfg_enable[s] & de_idle[s];
+      assign restart[s] = cfg_enable[s] & stream_status[s*3];
     end
   endgenerate
 
diff --git a/rtl/desc_completion.v b/rtl/desc_completion.v
index 88ca136..e374be0 100644
--- a/rtl/desc_completion.v
+++ b/rtl/desc_completion.v
@@ -22,6 +22,10 @@ module desc_completion (
   input  wire [2:0]   enter_slot,
   input  wire [2:0]   enter_count,
 
+  // Read taken by egress and still waiting there for its credit
+  input  wire         read_waiting,
+  input  wire [4:0]   read_waiting_tag,
+
   // Tag table state
   output reg  [31:0]  tag_busy,
   output wire         retire_valid,
@@ -91,7 +95,17 @@ module desc_completion (
 
   // Lookup
   wire [4:0] lookup_tag = header_tag[4:0];
-  wire       known = (header_tag[7:5] == 3'd0) & tag_busy[lookup_tag];
+  // A read that still waits in egress has not left, so a completion for its
+  // tag is a stray and must not take the read's place in the table. The tag
+  // is compared as the header enters, which keeps the compare off the table
+  // lookup. A stray in the very cycle that egress takes the read is missed.
+  reg        stray;
+
+  always @(posedge clk) begin
+    stray <= read_waiting & (fab_rx_data[22:18] == read_waiting_tag);
+  end
+
+  wire       known = (header_tag[7:5] == 3'd0) & tag_busy[lookup_tag] & ~stray;
   wire [3:0] lookup_stream = tag_stream[lookup_tag*4 +: 4];
   wire [2:0] lookup_slot = tag_slot[lookup_tag*3 +: 3];
   wire [2:0] lookup_left = tag_left[lookup_tag*3 +: 3];
diff --git a/rtl/desc_engine.v b/rtl/desc_engine.v
index 04d0369..f151366 100644
--- a/rtl/desc_engine.v
+++ b/rtl/desc_engine.v
@@ -16,6 +16,9 @@ module desc_engine (
   input  wire [16*4-1:0]  cfg_ring_size,
   input  wire [16*16-1:0] cfg_prod_idx,
 
+  // Stream idle as the registers show it
+  input  wire [15:0]      stream_idle,
+
   // Completions from the fabric
   input  wire             fab_rx_valid,
   input  wire             fab_rx_sop,
@@ -28,6 +31,8 @@ module desc_engine (
   output wire [63:4]      rdreq_addr,
   output wire [2:0]       rdreq_count,
   output wire [4:0]       rdreq_tag,
+  input  wire             rdreq_waiting,
+  input  wire [4:0]       rdreq_waiting_tag,
 
   // Descriptors to the address generator
   output wire [15:0]      de_avail,
@@ -86,6 +91,8 @@ module desc_engine (
 
   // ENABLE and PROD_IDX are registered together on entry, which only delays
   // the driver's writes, and takes their long wires off the fetch decisions.
+  // ENABLE set again during a stop is taken only once the whole stream is
+  // idle, so that the stopped frame's record is written before the restart.
   reg  [15:0]      enable_seen;
   reg  [16*16-1:0] prod_idx;
 
@@ -93,7 +100,7 @@ module desc_engine (
     if (reset)
       enable_seen <= 16'd0;
     else
-      enable_seen <= cfg_enable;
+      enable_seen <= cfg_enable & (enable_seen | stream_idle);
     prod_idx <= cfg_prod_idx;
   end
 
@@ -259,6 +266,8 @@ module desc_engine (
     .enter_stream      (enter_stream),
     .enter_slot        (enter_slot),
     .enter_count       (enter_count),
+    .read_waiting      (rdreq_waiting),
+    .read_waiting_tag  (rdreq_waiting_tag),
     .tag_busy          (tag_busy),
     .retire_valid      (retire_valid),
     .retire_stream     (retire_stream),
diff --git a/rtl/egress.v b/rtl/egress.v
index ac869a1..7cce412 100644
--- a/rtl/egress.v
+++ b/rtl/egress.v
@@ -30,6 +30,8 @@ module egress (
   input  wire [63:4]     rdreq_addr,
   input  wire [2:0]      rdreq_count,
   input  wire [4:0]      rdreq_tag,
+  output wire            rdreq_waiting,
+  output wire [4:0]      rdreq_waiting_tag,
 
   // Fabric port
   output reg             fab_tx_valid,
@@ -95,6 +97,8 @@ module egress (
   wire         read_clk;
 
   assign rdreq_ready = ~read_held;
+  assign rdreq_waiting = read_held;
+  assign rdreq_waiting_tag = read_tag;
 
   clock_gate u_read_gate (
     .clk       (clk),
