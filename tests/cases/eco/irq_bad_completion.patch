diff -ruN a/rtl/csidma.v b/rtl/csidma.v
--- a/rtl/csidma.v
+++ b/rtl/csidma.v
@@ -445,7 +445,9 @@
   wire [19:0]      irq_enable;
   wire             irq_clear_valid;
   wire [19:0]      irq_clear_mask;
+  wire             irq_clear_bad_completion;
   wire [19:0]      irq_status;
+  wire             bad_completion_status;
   wire             irq_level;
   wire [15:0]      cnt_bad_completions;
   wire [16*16-1:0] cnt_port;
@@ -490,7 +492,9 @@
     .irq_enable          (irq_enable),
     .irq_clear_valid     (irq_clear_valid),
     .irq_clear_mask      (irq_clear_mask),
+    .irq_clear_bad_completion (irq_clear_bad_completion),
     .irq_status          (irq_status),
+    .bad_completion_status (bad_completion_status),
     .irq_level           (irq_level),
     .cnt_bad_completions (cnt_bad_completions),
     .cnt_port            (cnt_port),
@@ -523,8 +527,10 @@
     .irq_enable          (irq_enable),
     .irq_clear_valid     (irq_clear_valid),
     .irq_clear_mask      (irq_clear_mask),
+    .irq_clear_bad_completion (irq_clear_bad_completion),
     .irq_status          (irq_status),
     .irq_level           (irq_level),
+    .bad_completion_status (bad_completion_status),
     .cnt_bad_completions (cnt_bad_completions),
     .cnt_port            (cnt_port),
     .cnt_cons_idx        (cnt_cons_idx),
diff -ruN a/rtl/csr_counters.v b/rtl/csr_counters.v
--- a/rtl/csr_counters.v
+++ b/rtl/csr_counters.v
@@ -31,10 +31,12 @@
   input  wire [19:0]      irq_enable,
   input  wire             irq_clear_valid,
   input  wire [19:0]      irq_clear_mask,
+  input  wire             irq_clear_bad_completion,
 
   // Levels read by the registers
   output reg  [19:0]      irq_status,
   output reg              irq_level,
+  output reg              bad_completion_status,
   output wire [15:0]      cnt_bad_completions,
   output wire [16*16-1:0] cnt_port,
   output wire [16*16-1:0] cnt_cons_idx,
@@ -48,6 +50,7 @@
   wire [3:0]  port_error = ev_ecc_corrected | ev_ecc_dropped | ev_crc | ev_overflow;
   wire [19:0] irq_clear = (irq_clear_valid & ~ctl_phase) ? irq_clear_mask : 20'd0;
   wire [19:0] irq_set = {port_error, ev_frame_done};
+  wire        bad_completion_clear = irq_clear_valid & ~ctl_phase & irq_clear_bad_completion;
 
   // Interrupt status, an event wins over a clear in the same cycle
   always @(posedge clk) begin
@@ -60,6 +63,14 @@
     end
   end
 
+  // IRQ_STATUS bit 20, which raises no interrupt
+  always @(posedge clk) begin
+    if (reset)
+      bad_completion_status <= 1'b0;
+    else
+      bad_completion_status <= (bad_completion_status & ~bad_completion_clear) | ev_bad_completion;
+  end
+
   // Stream status: IDLE, FRAME_OPEN, FETCH_ERROR
   genvar s;
   generate
diff -ruN a/rtl/csr_regs.v b/rtl/csr_regs.v
--- a/rtl/csr_regs.v
+++ b/rtl/csr_regs.v
@@ -43,9 +43,11 @@
   output wire [19:0]      irq_enable,
   output reg              irq_clear_valid,
   output reg  [19:0]      irq_clear_mask,
+  output reg              irq_clear_bad_completion,
 
   // Core levels
   input  wire [19:0]      irq_status,
+  input  wire             bad_completion_status,
   input  wire             irq_level,
   input  wire [15:0]      cnt_bad_completions,
   input  wire [16*16-1:0] cnt_port,
@@ -96,6 +98,7 @@
   reg  [9:0]  ar_word;
   reg  [31:0] read_data;
   reg  [31:0] read_value;
+  reg         read_bad_completion;
   reg         irq_seen;
 
   // Handshakes, closed while the core side is in reset
@@ -106,7 +109,7 @@
   assign axil_arready = port_enable & ~ar_full;
   assign axil_rvalid = port_enable & r_full;
   assign axil_rresp = 2'b00;
-  assign axil_rdata = read_data;
+  assign axil_rdata = read_data | {11'd0, read_bad_completion, 20'd0};
   assign irq = port_enable & irq_seen;
 
   // Bits 1:0 of a byte address are ignored
@@ -193,9 +196,11 @@
     if (reset) begin
       irq_clear_valid <= 1'b0;
       irq_clear_mask <= 20'd0;
+      irq_clear_bad_completion <= 1'b0;
     end else begin
       irq_clear_valid <= write_fire & (aw_word == WORD_IRQ_STATUS);
       irq_clear_mask <= w_data[19:0] & strobe_mask;
+      irq_clear_bad_completion <= w_data[20] & w_strobe[2];
     end
   end
 
@@ -346,4 +351,13 @@
     end
   end
 
+  // IRQ_STATUS bit 20 has a read register of its own, ORed into the read
+  // data, so that a metal-only change leaves the read mux as built.
+  always @(posedge clk) begin
+    if (reset)
+      read_bad_completion <= 1'b0;
+    else if (read_fire)
+      read_bad_completion <= (ar_word == WORD_IRQ_STATUS) & bad_completion_status;
+  end
+
 endmodule
