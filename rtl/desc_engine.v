// Descriptor engine. Each running stream keeps up to eight descriptors of its
// ring fetched ahead in the descriptor RAM, in slot (ring count mod 8), and
// hands them to the address generator in ring order. The sequencer issues
// reads of one to four descriptors, the completion path writes what comes
// back, and the completion's RAM write wins over a take read, which waits.
// A stopped stream forgets its slots, drops a read that has not yet reached
// egress, and goes idle once every read that egress took is back.
module desc_engine (
  input  wire             clk,
  input  wire             reset,
  input  wire             test_en,

  // Configuration
  input  wire [15:0]      cfg_enable,
  input  wire [16*60-1:0] cfg_ring_base,
  input  wire [16*4-1:0]  cfg_ring_size,
  input  wire [16*16-1:0] cfg_prod_idx,

  // Stream idle as the registers show it
  input  wire [15:0]      stream_idle,

  // Completions from the fabric
  input  wire             fab_rx_valid,
  input  wire             fab_rx_sop,
  input  wire             fab_rx_eop,
  input  wire [127:0]     fab_rx_data,

  // Read requests to egress
  output wire             rdreq_valid,
  input  wire             rdreq_ready,
  output wire [63:4]      rdreq_addr,
  output wire [2:0]       rdreq_count,
  output wire [4:0]       rdreq_tag,
  input  wire             rdreq_waiting,
  input  wire [4:0]       rdreq_waiting_tag,

  // Descriptors to the address generator
  output wire [15:0]      de_avail,
  input  wire             take_valid,
  output wire             take_ready,
  input  wire [3:0]       take_stream,
  output reg              de_desc_valid,
  output reg  [3:0]       de_desc_stream,
  output reg  [63:5]      de_desc_buffer,
  output reg  [31:5]      de_desc_length,
  output reg  [15:0]      de_desc_index,
  output wire [16*4-1:0]  de_ring_order,

  // Status
  output wire [15:0]      de_idle,
  output wire [15:0]      st_fetch_error,
  output wire             ev_bad_completion
);

  localparam IDLE  = 2'd0;
  localparam RUN   = 2'd1;
  localparam DRAIN = 2'd2;
  localparam HALT  = 2'd3;

  // Unit connections
  wire [15:0]      want;
  wire [15:0]      running;
  wire [15:0]      stays_running;
  wire [16*16-1:0] fetch_count;
  wire [16*16-1:0] take_count;
  wire [16*4-1:0]  take_low;
  wire [16*4-1:0]  ring_order;
  wire [16*60-1:0] ring_base;
  wire [15:0]      hold;
  wire             advance_valid;
  wire [3:0]       advance_stream;
  wire [15:0]      advance_fetch;
  wire             enter_valid;
  wire [4:0]       enter_tag;
  wire [3:0]       enter_stream;
  wire [2:0]       enter_slot;
  wire [2:0]       enter_count;
  wire [31:0]      tag_busy;
  wire             retire_valid;
  wire [3:0]       retire_stream;
  wire             halt_valid;
  wire [3:0]       halt_stream;
  wire             write_valid;
  wire [3:0]       write_stream;
  wire [2:0]       write_slot;
  wire [127:0]     write_data;

  // Take port
  wire [2:0]       take_slot = take_count[take_stream*16 +: 3];
  wire             take = take_valid & take_ready;

  assign take_ready = de_avail[take_stream] & ~write_valid;

  // ENABLE and PROD_IDX are registered together on entry, which only delays
  // the driver's writes, and takes their long wires off the fetch decisions.
  // ENABLE set again during a stop is taken only once the whole stream is
  // idle, so that the stopped frame's record is written before the restart.
  reg  [15:0]      enable_seen;
  reg  [16*16-1:0] prod_idx;

  always @(posedge clk) begin
    if (reset)
      enable_seen <= 16'd0;
    else
      enable_seen <= cfg_enable & (enable_seen | stream_idle);
    prod_idx <= cfg_prod_idx;
  end

  // Streams
  genvar g;

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_stream
      localparam [3:0] STREAM = g;

      reg  [1:0]  mode;
      reg  [1:0]  mode_next;
      reg  [7:0]  slot_valid;
      reg  [3:0]  outstanding;
      reg         fetch_error;
      reg  [15:0] fetch;
      reg  [15:0] taken;
      reg  [59:0] base;
      reg  [3:0]  order;

      wire        enable = enable_seen[g];
      wire        start = (mode == IDLE) & enable;
      wire        drained = (outstanding == 4'd0) & ~hold[g];
      wire        halt = halt_valid & (halt_stream == STREAM);
      wire        advance = advance_valid & (advance_stream == STREAM);
      wire        take_here = take & (take_stream == STREAM);
      wire        enter_here = enter_valid & (enter_stream == STREAM);
      wire        retire_here = retire_valid & (retire_stream == STREAM);
      wire [7:0]  slot_set = (write_valid & (write_stream == STREAM)) ? (8'd1 << write_slot) : 8'd0;
      wire [7:0]  slot_clear = take_here ? (8'd1 << taken[2:0]) : 8'd0;
      wire [3:0]  size = cfg_ring_size[g*4 +: 4];

      always @(*) begin
        case (mode)
          IDLE:    mode_next = enable ? RUN : IDLE;
          RUN:     mode_next = ~enable ? DRAIN : (halt ? HALT : RUN);
          DRAIN:   mode_next = drained ? IDLE : DRAIN;
          default: mode_next = (~enable & drained) ? IDLE : HALT;
        endcase
      end

      // A stream that does not run holds its slots clear, so a descriptor
      // written as it stops leaves nothing behind
      always @(posedge clk) begin
        if (reset) begin
          mode <= IDLE;
          slot_valid <= 8'd0;
          outstanding <= 4'd0;
          fetch_error <= 1'b0;
        end else begin
          mode <= mode_next;
          if (mode_next == RUN)
            slot_valid <= (slot_valid | slot_set) & ~slot_clear;
          else
            slot_valid <= 8'd0;
          outstanding <= outstanding + {3'd0, enter_here} - {3'd0, retire_here};
          if (start)
            fetch_error <= 1'b0;
          else if ((mode == RUN) & enable & halt)
            fetch_error <= 1'b1;
        end
      end

      // Ring indices. A take reaches only the clock gate, so its late select
      // stays off the data inputs.
      wire fetch_clk;
      wire take_clk;

      clock_gate u_fetch_gate (
        .clk       (clk),
        .enable    (start | advance),
        .test_en   (test_en),
        .gated_clk (fetch_clk)
      );

      always @(posedge fetch_clk) begin
        if (start)
          fetch <= 16'd0;
        else
          fetch <= advance_fetch;
      end

      clock_gate u_take_gate (
        .clk       (clk),
        .enable    (start | take_here),
        .test_en   (test_en),
        .gated_clk (take_clk)
      );

      always @(posedge take_clk) begin
        if (start)
          taken <= 16'd0;
        else
          taken <= taken + 16'd1;
      end

      // Ring sampled at the start, RING_SIZE 0 taken as 1. The address
      // generator places status records by this order too, so it is reset.
      wire ring_clk;

      clock_gate u_ring_gate (
        .clk       (clk),
        .enable    (start | reset),
        .test_en   (test_en),
        .gated_clk (ring_clk)
      );

      always @(posedge ring_clk) begin
        base <= cfg_ring_base[g*60 +: 60];
        if (reset)
          order <= 4'd1;
        else
          order <= (size == 4'd0) ? 4'd1 : size;
      end

      assign running[g] = mode == RUN;
      assign stays_running[g] = (mode == RUN) & (mode_next == RUN);
      assign want[g] = (mode == RUN) & (fetch != prod_idx[g*16 +: 16]) & ~(fetch[3:0] - taken[3:0] == 4'd8);
      assign de_avail[g] = (mode == RUN) & slot_valid[taken[2:0]];
      assign de_idle[g] = mode == IDLE;
      assign st_fetch_error[g] = fetch_error;
      assign fetch_count[g*16 +: 16] = fetch;
      assign take_count[g*16 +: 16] = taken;
      assign take_low[g*4 +: 4] = taken[3:0];
      assign ring_base[g*60 +: 60] = base;
      assign ring_order[g*4 +: 4] = order;
    end
  endgenerate

  assign de_ring_order = ring_order;

  desc_sequencer u_sequencer (
    .clk            (clk),
    .reset          (reset),
    .test_en        (test_en),
    .want           (want),
    .running        (running),
    .stays_running  (stays_running),
    .fetch_count    (fetch_count),
    .take_low       (take_low),
    .prod_idx       (prod_idx),
    .ring_order     (ring_order),
    .ring_base      (ring_base),
    .tag_busy       (tag_busy),
    .rdreq_valid    (rdreq_valid),
    .rdreq_ready    (rdreq_ready),
    .rdreq_addr     (rdreq_addr),
    .rdreq_count    (rdreq_count),
    .rdreq_tag      (rdreq_tag),
    .hold           (hold),
    .advance_valid  (advance_valid),
    .advance_stream (advance_stream),
    .advance_fetch  (advance_fetch),
    .enter_valid    (enter_valid),
    .enter_tag      (enter_tag),
    .enter_stream   (enter_stream),
    .enter_slot     (enter_slot),
    .enter_count    (enter_count)
  );

  desc_completion u_completion (
    .clk               (clk),
    .reset             (reset),
    .test_en           (test_en),
    .fab_rx_valid      (fab_rx_valid),
    .fab_rx_sop        (fab_rx_sop),
    .fab_rx_eop        (fab_rx_eop),
    .fab_rx_data       (fab_rx_data),
    .enter_valid       (enter_valid),
    .enter_tag         (enter_tag),
    .enter_stream      (enter_stream),
    .enter_slot        (enter_slot),
    .enter_count       (enter_count),
    .read_waiting      (rdreq_waiting),
    .read_waiting_tag  (rdreq_waiting_tag),
    .tag_busy          (tag_busy),
    .retire_valid      (retire_valid),
    .retire_stream     (retire_stream),
    .halt_valid        (halt_valid),
    .halt_stream       (halt_stream),
    .write_valid       (write_valid),
    .write_stream      (write_stream),
    .write_slot        (write_slot),
    .write_data        (write_data),
    .ev_bad_completion (ev_bad_completion)
  );

  // Descriptor RAM, completion write first. Bits 127:96 are reserved, and
  // bits 4:0 of the address and of the length are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [127:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  desc_ram u_desc_ram (
    .clk     (clk),
    .test_en (test_en),
    .en      (write_valid | take),
    .we      (write_valid),
    .addr    (write_valid ? {write_stream, write_slot} : {take_stream, take_slot}),
    .wdata   (write_data),
    .rdata   (ram_rdata)
  );

  // Descriptor out, registered after the RAM read
  reg          read_pending;
  reg  [3:0]   read_stream;
  reg  [15:0]  read_index;
  wire         read_clk;
  wire         out_clk;

  always @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      de_desc_valid <= 1'b0;
    end else begin
      read_pending <= take;
      de_desc_valid <= read_pending;
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (take),
    .test_en   (test_en),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk) begin
    read_stream <= take_stream;
    read_index <= take_count[take_stream*16 +: 16];
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (read_pending),
    .test_en   (test_en),
    .gated_clk (out_clk)
  );

  always @(posedge out_clk) begin
    de_desc_stream <= read_stream;
    de_desc_index <= read_index;
    de_desc_buffer <= ram_rdata[63:5];
    de_desc_length <= ram_rdata[95:69];
  end

endmodule
