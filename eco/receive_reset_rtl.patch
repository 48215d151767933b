diff -ruN a/rtl/csi_packer.v b/rtl/csi_packer.v
--- a/rtl/csi_packer.v
+++ b/rtl/csi_packer.v
@@ -30,7 +30,8 @@
   output wire [3:0]          ev_ecc_corrected,
   output wire [3:0]          ev_ecc_dropped,
   output wire [3:0]          ev_crc,
-  output wire [3:0]          ev_overflow
+  output wire [3:0]          ev_overflow,
+  output wire [15:0]         stream_ecc
 );
 
   localparam [1:0] FIRST = FIRST_PORT[1:0];
@@ -137,7 +138,8 @@
         .ev_ecc_corrected  (lane_ecc_corrected[index]),
         .ev_ecc_dropped    (lane_ecc_dropped[index]),
         .ev_crc            (lane_crc[index]),
-        .ev_overflow       (lane_overflow[index])
+        .ev_overflow       (lane_overflow[index]),
+        .channel_ecc       (stream_ecc[4*(FIRST_PORT+index) +: 4])
       );
 
       assign ev_ecc_corrected[FIRST_PORT+index] = lane_ecc_corrected[index];
@@ -152,6 +154,7 @@
         assign ev_ecc_dropped[index] = 1'b0;
         assign ev_crc[index] = 1'b0;
         assign ev_overflow[index] = 1'b0;
+        assign stream_ecc[4*index +: 4] = 4'd0;
       end
     end
   endgenerate
diff -ruN a/rtl/csi_packer_lane.v b/rtl/csi_packer_lane.v
--- a/rtl/csi_packer_lane.v
+++ b/rtl/csi_packer_lane.v
@@ -35,7 +35,8 @@
   output reg          ev_ecc_corrected,
   output reg          ev_ecc_dropped,
   output reg          ev_crc,
-  output wire         ev_overflow
+  output wire         ev_overflow,
+  output wire [3:0]   channel_ecc
 );
 
   localparam [1:0] KIND_HEADER = 2'd0;
@@ -375,6 +376,9 @@
     end
   end
 
+  // Read by the buffer when a stop closes the frame
+  assign channel_ecc = frame_ecc;
+
   genvar slot;
   generate
     for (slot = 0; slot < 4; slot = slot + 1) begin : g_frame_number
diff -ruN a/rtl/csi_rx.v b/rtl/csi_rx.v
--- a/rtl/csi_rx.v
+++ b/rtl/csi_rx.v
@@ -3,7 +3,10 @@
 // payload CRC are checked, and a writer stage puts the candidates into the
 // receive FIFO. A full FIFO cuts the open packet short with an overflow end,
 // for which one entry is always kept free, or drops a whole packet, which the
-// next header written then counts (up to 127 in a row).
+// next header written then counts (up to 127 in a row). After a receive reset
+// a close marker goes into the FIFO behind what was received before it, and a
+// drop count with no header to carry it is sent in a short entry of its own.
+// A packet that the reset cut is ended before the marker.
 module csi_rx (
   input  wire        clk,
   input  wire        reset,
@@ -185,14 +188,22 @@
   reg        skip;
   reg        in_packet;
   reg  [6:0] dropped_count;
-  wire       live;
+  // Kept as nets, so that a metal-only change finds them in the layout
+  (* keep *) wire live;
   wire       crc_error;
-  wire       room_for_two;
-  wire       room_for_one;
-  wire       is_header;
+  (* keep *) wire room_for_two;
+  (* keep *) wire room_for_one;
+  (* keep *) wire is_header;
   wire       candidate_ends;
-  wire       header_fits;
+  (* keep *) wire room_fits;
+  (* keep *) wire header_fits;
   wire       cut;
+  (* keep *) wire normal_write;
+  reg        reset_seen;
+  reg        cut_owed;
+  reg        close_owed;
+  (* keep *) wire count_owed;
+  (* keep *) wire special_write;
 
   assign live = candidate_valid && !core_reset_rx;
   assign crc_error = candidate_crc != candidate_crc_received;
@@ -201,44 +212,81 @@
   assign is_header = candidate_kind == KIND_HEADER || candidate_kind == KIND_SHORT;
   assign candidate_ends = candidate_kind == KIND_END || (candidate_kind == KIND_PAYLOAD && candidate_last);
 
-  // A long header also needs the entry kept for its end
-  assign header_fits = (candidate_kind == KIND_HEADER) ? room_for_two : room_for_one;
+  // A long header also needs the entry kept for its end. No header goes in
+  // ahead of an owed close marker.
+  assign room_fits = (candidate_kind == KIND_HEADER) ? room_for_two : room_for_one;
+  assign header_fits = !close_owed && room_fits;
   assign cut = live && !skip && candidate_kind == KIND_PAYLOAD && !candidate_last && !room_for_two;
+  assign normal_write = candidate_valid && (is_header || !skip);
+
+  // Marker and count entries take a cycle with no header and no payload
+  // write, in a receive reset too, so that the lane can close the frames
+  // before the camera sends again. A count waits until no long packet is
+  // open in the FIFO, and leaves an entry free for a short packet.
+  assign count_owed = dropped_count != 7'd0 && !(in_packet && !skip);
+  assign special_write = !normal_write && ((close_owed && room_for_one) || (count_owed && room_for_two));
 
   // A payload that ends its packet is stored as an end entry with its bytes,
-  // and the core side splits it in two, so one word never needs two entries
+  // and the core side splits it in two, so one word never needs two entries.
+  // The writer's own entry is kept as nets of its own, and the marker and
+  // count entries are laid over it, so that a metal-only change can add them.
+  (* keep *) reg        base_valid;
+  (* keep *) reg [1:0]  base_kind;
+  (* keep *) reg [2:0]  base_bytes;
+  (* keep *) reg [31:0] base_data;
+
   always @(*) begin
-    wr_valid = 1'b0;
-    wr_kind = candidate_kind;
-    wr_bytes = candidate_bytes;
-    wr_data = candidate_data;
+    base_valid = 1'b0;
+    base_kind = candidate_kind;
+    base_bytes = candidate_bytes;
+    base_data = candidate_data;
     // The dropped count's high bits ride in the bytes field of a header
     if (is_header) begin
-      wr_valid = live && header_fits;
-      wr_bytes = dropped_count[6:4];
-      wr_data = {dropped_count[3:0], 1'b0, dropped_count != 7'd0, candidate_data[25:0]};
+      base_valid = live && header_fits;
+      base_bytes = dropped_count[6:4];
+      base_data = {dropped_count[3:0], 1'b0, dropped_count != 7'd0, candidate_data[25:0]};
     end else if (candidate_ends) begin
-      wr_valid = live && !skip;
-      wr_kind = KIND_END;
+      base_valid = live && !skip;
+      base_kind = KIND_END;
       if (candidate_kind == KIND_PAYLOAD)
-        wr_data = {15'd0, crc_error, candidate_data[15:0]};
+        base_data = {15'd0, crc_error, candidate_data[15:0]};
       else
-        wr_data = {31'd0, crc_error};
+        base_data = {31'd0, crc_error};
     end else begin
-      wr_valid = live && !skip;
+      base_valid = live && !skip;
       if (!room_for_two) begin
-        wr_kind = KIND_END;
-        wr_bytes = 3'd0;
-        wr_data = 32'd2;
+        base_kind = KIND_END;
+        base_bytes = 3'd0;
+        base_data = 32'd2;
       end
     end
   end
 
+  // In a receive reset the FIFO takes only the close and count entries. A
+  // packet that the reset cut gets its end first, with the cut flag. The lane
+  // reads only an end's three flags, and of a marker or count entry the
+  // count, the marker bit, the error bits and a data type that is neither a
+  // frame start nor a frame end, so the other bits keep what the writer has.
+  always @(*) begin
+    wr_valid = base_valid && !reset;
+    wr_kind = base_kind;
+    wr_bytes = base_bytes;
+    wr_data = base_data;
+    if (special_write) begin
+      wr_valid = 1'b1;
+      wr_kind = cut_owed ? KIND_END : KIND_SHORT;
+      wr_bytes = cut_owed ? 3'd0 : dropped_count[6:4];
+      wr_data[31:24] = {dropped_count[3:0], close_owed, dropped_count != 7'd0, 2'b00};
+      wr_data[3] = 1'b1;
+      if (cut_owed)
+        wr_data[2:0] = 3'b100;
+    end
+  end
+
   always @(posedge clk) begin
     if (reset) begin
       in_packet <= 1'b0;
       skip <= 1'b0;
-      dropped_count <= 7'd0;
     end else begin
       if (candidate_valid && candidate_kind == KIND_HEADER)
         in_packet <= 1'b1;
@@ -254,14 +302,44 @@
         skip <= !header_fits;
       else if (cut)
         skip <= 1'b1;
+    end
+  end
 
-      if (core_reset_rx)
-        dropped_count <= 7'd0;
-      else if (live && is_header && header_fits)
+  // The drop count outlasts a receive reset, and goes out with a marker or
+  // count entry written in one
+  always @(posedge clk) begin
+    if (core_reset_rx || (special_write && !cut_owed)) begin
+      dropped_count <= 7'd0;
+    end else if (!reset) begin
+      if (live && is_header && header_fits)
         dropped_count <= 7'd0;
       else if (live && is_header && dropped_count != 7'd127)
         dropped_count <= dropped_count + 7'd1;
     end
   end
 
+  // A close marker is owed from the first cycle of each receive reset
+  always @(posedge clk) begin
+    reset_seen <= reset;
+  end
+
+  always @(posedge clk) begin
+    if (core_reset_rx)
+      close_owed <= 1'b0;
+    else if (reset && !reset_seen)
+      close_owed <= 1'b1;
+    else if (special_write && !cut_owed)
+      close_owed <= 1'b0;
+  end
+
+  // The reset's first cycle still sees the packet that it cut open
+  always @(posedge clk) begin
+    if (core_reset_rx)
+      cut_owed <= 1'b0;
+    else if (reset && !reset_seen)
+      cut_owed <= in_packet && !skip;
+    else if (special_write)
+      cut_owed <= 1'b0;
+  end
+
 endmodule
diff -ruN a/rtl/csidma.v b/rtl/csidma.v
--- a/rtl/csidma.v
+++ b/rtl/csidma.v
@@ -123,7 +123,6 @@
 
       rx_fifo u_rx_fifo (
         .rx_clk        (rx_clk),
-        .rx_reset      (rx_reset),
         .core_reset_rx (core_reset_rx),
         .test_en       (scan_en),
         .wr_valid      (fifo_wr_valid),
@@ -162,11 +161,13 @@
   wire [(PACKERS+1)*4-1:0] ecc_dropped_any;
   wire [(PACKERS+1)*4-1:0] crc_any;
   wire [(PACKERS+1)*4-1:0] overflow_any;
+  wire [(PACKERS+1)*16-1:0] stream_ecc_any;
 
   assign ecc_corrected_any[3:0] = 4'b0;
   assign ecc_dropped_any[3:0] = 4'b0;
   assign crc_any[3:0] = 4'b0;
   assign overflow_any[3:0] = 4'b0;
+  assign stream_ecc_any[15:0] = 16'b0;
 
   genvar packer;
   generate
@@ -179,6 +180,7 @@
       wire [3:0] packer_ecc_dropped;
       wire [3:0] packer_crc;
       wire [3:0] packer_overflow;
+      wire [15:0] packer_stream_ecc;
 
       csi_packer #(
         .NPORTS     (COUNT),
@@ -207,13 +209,15 @@
         .ev_ecc_corrected (packer_ecc_corrected),
         .ev_ecc_dropped   (packer_ecc_dropped),
         .ev_crc           (packer_crc),
-        .ev_overflow      (packer_overflow)
+        .ev_overflow      (packer_overflow),
+        .stream_ecc       (packer_stream_ecc)
       );
 
       assign ecc_corrected_any[4*packer+4 +: 4] = ecc_corrected_any[4*packer +: 4] | packer_ecc_corrected;
       assign ecc_dropped_any[4*packer+4 +: 4] = ecc_dropped_any[4*packer +: 4] | packer_ecc_dropped;
       assign crc_any[4*packer+4 +: 4] = crc_any[4*packer +: 4] | packer_crc;
       assign overflow_any[4*packer+4 +: 4] = overflow_any[4*packer +: 4] | packer_overflow;
+      assign stream_ecc_any[16*packer+16 +: 16] = stream_ecc_any[16*packer +: 16] | packer_stream_ecc;
     end
   endgenerate
 
@@ -221,6 +225,7 @@
   wire [3:0] ev_ecc_dropped = ecc_dropped_any[4*PACKERS +: 4];
   wire [3:0] ev_crc = crc_any[4*PACKERS +: 4];
   wire [3:0] ev_overflow = overflow_any[4*PACKERS +: 4];
+  wire [15:0] stream_ecc = stream_ecc_any[16*PACKERS +: 16];
 
   // Write-combining buffer
   wire         ag_req_valid;
@@ -279,6 +284,7 @@
     .ag_rsp_record (ag_rsp_record),
     .ag_addr_ok    (ag_addr_ok),
     .stop_close    (stop_close),
+    .stream_ecc    (stream_ecc),
     .ck_ready      (ck_ready),
     .ck_bytes      (ck_bytes),
     .ck_status     (ck_status),
diff -ruN a/rtl/rx_fifo.v b/rtl/rx_fifo.v
--- a/rtl/rx_fifo.v
+++ b/rtl/rx_fifo.v
@@ -1,13 +1,13 @@
 // Receive FIFO of one port, eight entries of flops between rx_clk and
 // core_clk with Gray pointers. The core side splits an end entry that carries
-// the last payload bytes into a payload and an end, and after a receive reset
-// closes the open packet and sends the rx_reset marker. On a reset the far side
-// zeroes its pointer at once and ignores the other, while the side in reset
-// holds its pointer until the far side has seen the reset and only then zeroes
-// it, so neither side ever reads a pointer that jumped.
+// the last payload bytes into a payload and an end. A receive reset alone
+// leaves both pointers as they are, and the front end writes the close of a
+// packet that it cut. On a core reset the receive side zeroes its pointer at
+// once, while the core side holds its own until the receive side has seen the
+// reset and only then zeroes it, so neither side ever reads a pointer that
+// jumped.
 module rx_fifo (
   input  wire        rx_clk,
-  input  wire        rx_reset,
   input  wire        core_reset_rx,
   input  wire        test_en,
   input  wire        wr_valid,
@@ -25,10 +25,8 @@
   output reg  [31:0] rxq_data
 );
 
-  localparam [1:0] KIND_HEADER = 2'd0;
   localparam [1:0] KIND_PAYLOAD = 2'd1;
   localparam [1:0] KIND_END = 2'd2;
-  localparam [1:0] KIND_SHORT = 2'd3;
 
   function [3:0] to_gray;
     input [3:0] value;
@@ -47,30 +45,19 @@
     end
   endfunction
 
-  // Write side hold, long enough for rx_reset_core to rise
-  reg  [2:0] rx_hold_count;
-  wire       rx_hold_done;
-
-  assign rx_hold_done = rx_hold_count[2];
-
-  always @(posedge rx_clk) begin
-    if (!rx_reset)
-      rx_hold_count <= 3'd0;
-    else if (!rx_hold_done)
-      rx_hold_count <= rx_hold_count + 3'd1;
-  end
-
   // Write pointer
   reg  [3:0] wr_pointer;
   reg  [3:0] wr_gray;
   wire       write;
   wire [3:0] wr_pointer_next;
 
-  assign write = wr_valid && !rx_reset && !core_reset_rx;
+  // The front end lets only its marker and count entries through in a
+  // receive reset
+  assign write = wr_valid && !core_reset_rx;
   assign wr_pointer_next = wr_pointer + 4'd1;
 
   always @(posedge rx_clk) begin
-    if (core_reset_rx || (rx_reset && rx_hold_done)) begin
+    if (core_reset_rx) begin
       wr_pointer <= 4'd0;
       wr_gray <= 4'd0;
     end else if (write) begin
@@ -170,12 +157,9 @@
   assign head_bytes = head[34:32];
   assign head_data = head[31:0];
   assign head_split = head_kind == KIND_END && head_bytes != 3'd0;
-  assign empty = wr_gray_core == rd_gray || core_reset || rx_reset_core;
+  assign empty = wr_gray_core == rd_gray || core_reset;
 
   // Output register
-  reg  far_reset_seen;
-  reg  close_pending;
-  reg  open;
   reg  end_pending;
   reg  end_crc;
   wire take;
@@ -183,11 +167,13 @@
   wire [3:0] rd_pointer_next;
 
   assign take = !rxq_valid || rxq_ready;
-  assign pop = take && !end_pending && !close_pending && !empty;
+  assign pop = take && !end_pending && !empty;
   assign rd_pointer_next = rd_pointer + 4'd1;
 
+  // With the receive side in reset too, nothing is written, so the clear
+  // need not wait for the hold
   always @(posedge core_clk) begin
-    if (rx_reset_core || (core_reset && core_hold_done)) begin
+    if (core_reset && (core_hold_done || rx_reset_core)) begin
       rd_pointer <= 4'd0;
       rd_gray <= 4'd0;
     end else if (pop) begin
@@ -197,53 +183,26 @@
   end
 
   always @(posedge core_clk) begin
-    far_reset_seen <= rx_reset_core;
-  end
-
-  always @(posedge core_clk) begin
     if (core_reset) begin
       rxq_valid <= 1'b0;
-      close_pending <= 1'b0;
-      open <= 1'b0;
       end_pending <= 1'b0;
-    end else begin
-      if (take) begin
-        if (end_pending) begin
-          rxq_valid <= 1'b1;
-          rxq_kind <= KIND_END;
-          rxq_bytes <= 3'd0;
-          rxq_data <= {31'd0, end_crc};
-          end_pending <= 1'b0;
-        end else if (close_pending) begin
-          rxq_valid <= 1'b1;
-          rxq_bytes <= 3'd0;
-          if (open) begin
-            rxq_kind <= KIND_END;
-            rxq_data <= 32'h0000_0004;
-            open <= 1'b0;
-          end else begin
-            rxq_kind <= KIND_SHORT;
-            rxq_data <= 32'h0800_0000;
-            close_pending <= 1'b0;
-          end
-        end else if (!empty) begin
-          rxq_valid <= 1'b1;
-          rxq_kind <= head_split ? KIND_PAYLOAD : head_kind;
-          rxq_bytes <= head_bytes;
-          rxq_data <= head_split ? {16'd0, head_data[15:0]} : head_data;
-          end_pending <= head_split;
-          end_crc <= head_data[16];
-          if (head_kind == KIND_HEADER)
-            open <= 1'b1;
-          if (head_kind == KIND_END)
-            open <= 1'b0;
-        end else begin
-          rxq_valid <= 1'b0;
-        end
+    end else if (take) begin
+      if (end_pending) begin
+        rxq_valid <= 1'b1;
+        rxq_kind <= KIND_END;
+        rxq_bytes <= 3'd0;
+        rxq_data <= {31'd0, end_crc};
+        end_pending <= 1'b0;
+      end else if (!empty) begin
+        rxq_valid <= 1'b1;
+        rxq_kind <= head_split ? KIND_PAYLOAD : head_kind;
+        rxq_bytes <= head_bytes;
+        rxq_data <= head_split ? {16'd0, head_data[15:0]} : head_data;
+        end_pending <= head_split;
+        end_crc <= head_data[16];
+      end else begin
+        rxq_valid <= 1'b0;
       end
-
-      if (rx_reset_core && !far_reset_seen)
-        close_pending <= 1'b1;
     end
   end
 
diff -ruN a/rtl/wcb.v b/rtl/wcb.v
--- a/rtl/wcb.v
+++ b/rtl/wcb.v
@@ -37,6 +37,7 @@
   input  wire [255:0]           ag_rsp_record,
   input  wire [31:0]            ag_addr_ok,
   input  wire [15:0]            stop_close,
+  input  wire [15:0]            stream_ecc,
 
   // Egress
   output wire [31:0]            ck_ready,
@@ -123,6 +124,7 @@
         .forward_valid (forward_valid[packer]),
         .forward_index (forward_index[8*packer +: 8]),
         .stop_close    (stop_close[4*FIRST +: 4*COUNT]),
+        .stop_ecc      (stream_ecc[4*FIRST +: 4*COUNT]),
         .addr_ok       (ag_addr_ok[8*FIRST +: 8*COUNT]),
         .free_valid    (ck_free_valid),
         .free_entry    (ck_free_entry),
diff -ruN a/rtl/wcb_front.v b/rtl/wcb_front.v
--- a/rtl/wcb_front.v
+++ b/rtl/wcb_front.v
@@ -55,6 +55,7 @@
 
   // Chunk table of the streams served here
   input  wire [4*NPORTS-1:0]   stop_close,
+  input  wire [4*NPORTS-1:0]   stop_ecc,
   input  wire [8*NPORTS-1:0]   addr_ok,
   input  wire                  free_valid,
   input  wire [4:0]            free_entry,
@@ -388,6 +389,9 @@
     item_kind <= load_stop ? ITEM_FRAME_END : pk_kind;
     item_stream <= load_stop ? stop_stream : pk_stream;
     item_flags <= load_stop ? FLAG_STOPPED : pk_flags;
+    // A stop's ECC flag is taken from stop_any, which is set whenever a stop
+    // loads, to keep the late stage_free off it
+    item_flags[1] <= (stop_any & (|(stop_pick & stop_ecc))) | (!load_stop & pk_flags[1]);
     item_bytes <= pk_bytes;
     item_first <= pk_first;
     item_last <= pk_last;
