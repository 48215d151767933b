// Counters, sticky interrupt bits and stream status. Everything here is on the
// core clock and is read by the registers as levels, so no core pulse is ever
// sampled by the control clock. An interrupt clear from the control domain is
// held for one control cycle and acts in its first core cycle only, where
// ctl_phase is low, so it acts once and a read issued behind it sees it.
module csr_counters (
  input  wire             clk,
  input  wire             reset,
  input  wire             test_en,
  input  wire             ctl_phase,

  // Events, one-cycle pulses
  input  wire [3:0]       ev_ecc_corrected,
  input  wire [3:0]       ev_ecc_dropped,
  input  wire [3:0]       ev_crc,
  input  wire [3:0]       ev_overflow,
  input  wire             ev_bad_completion,
  input  wire [15:0]      ev_frame_done,
  input  wire [15:0]      ev_frame_dropped,
  input  wire [15:0]      ev_line_dropped,

  // Stream state levels
  input  wire [15:0]      st_frame_open,
  input  wire [15:0]      st_fetch_error,
  input  wire [15:0]      ag_idle,
  input  wire [15:0]      de_idle,
  input  wire [15:0]      wcb_busy,

  // From the control domain
  input  wire [15:0]      cfg_enable,
  input  wire [19:0]      irq_enable,
  input  wire             irq_clear_valid,
  input  wire [19:0]      irq_clear_mask,

  // Levels read by the registers
  output reg  [19:0]      irq_status,
  output reg              irq_level,
  output wire [15:0]      cnt_bad_completions,
  output wire [16*16-1:0] cnt_port,
  output wire [16*16-1:0] cnt_cons_idx,
  output wire [16*16-1:0] cnt_frames_done,
  output wire [16*16-1:0] cnt_frames_dropped,
  output wire [16*16-1:0] cnt_lines_dropped,
  output reg  [16*3-1:0]  stream_status
);

  wire [15:0] stream_idle;
  wire [3:0]  port_error = ev_ecc_corrected | ev_ecc_dropped | ev_crc | ev_overflow;
  wire [19:0] irq_clear = (irq_clear_valid & ~ctl_phase) ? irq_clear_mask : 20'd0;
  wire [19:0] irq_set = {port_error, ev_frame_done};

  // Interrupt status, an event wins over a clear in the same cycle
  always @(posedge clk) begin
    if (reset) begin
      irq_status <= 20'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // Stream status: IDLE, FRAME_OPEN, FETCH_ERROR
  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : stream
      assign stream_idle[s] = ag_idle[s] & de_idle[s] & ~wcb_busy[s];

      always @(posedge clk) begin
        if (reset)
          stream_status[s*3 +: 3] <= 3'b001;
        else
          stream_status[s*3 +: 3] <= {st_fetch_error[s], st_frame_open[s], stream_idle[s]};
      end
    end
  endgenerate

  // Consume index restarts in the cycle that the descriptor engine starts
  // the stream, which is when ENABLE is set and the whole stream shows idle.
  // The idle bit comes a cycle after the last record's frame done, so that
  // event is counted before the clear.
  wire [15:0] restart;

  generate
    for (s = 0; s < 16; s = s + 1) begin : stream_restart
      assign restart[s] = cfg_enable[s] & stream_status[s*3];
    end
  endgenerate

  // Per-stream counters
  generate
    for (s = 0; s < 16; s = s + 1) begin : stream_count
      csr_event_counter #(.SATURATE(0)) u_cons_idx (
        .clk      (clk),
        .reset    (reset),
        .test_en  (test_en),
        .clear    (restart[s]),
        .event_in (ev_frame_done[s]),
        .count    (cnt_cons_idx[s*16 +: 16])
      );

      csr_event_counter #(.SATURATE(0)) u_frames_done (
        .clk      (clk),
        .reset    (reset),
        .test_en  (test_en),
        .clear    (1'b0),
        .event_in (ev_frame_done[s]),
        .count    (cnt_frames_done[s*16 +: 16])
      );

      csr_event_counter #(.SATURATE(1)) u_frames_dropped (
        .clk      (clk),
        .reset    (reset),
        .test_en  (test_en),
        .clear    (1'b0),
        .event_in (ev_frame_dropped[s]),
        .count    (cnt_frames_dropped[s*16 +: 16])
      );

      csr_event_counter #(.SATURATE(1)) u_lines_dropped (
        .clk      (clk),
        .reset    (reset),
        .test_en  (test_en),
        .clear    (1'b0),
        .event_in (ev_line_dropped[s]),
        .count    (cnt_lines_dropped[s*16 +: 16])
      );
    end
  endgenerate

  // Per-port counters: ECC corrected, ECC dropped, CRC errors, overflows
  wire [15:0] port_events = {ev_overflow, ev_crc, ev_ecc_dropped, ev_ecc_corrected};

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : port_count
      genvar k;
      for (k = 0; k < 4; k = k + 1) begin : kind
        csr_event_counter #(.SATURATE(1)) u_counter (
          .clk      (clk),
          .reset    (reset),
          .test_en  (test_en),
          .clear    (1'b0),
          .event_in (port_events[k*4 + p]),
          .count    (cnt_port[(p*4 + k)*16 +: 16])
        );
      end
    end
  endgenerate

  csr_event_counter #(.SATURATE(1)) u_bad_completions (
    .clk      (clk),
    .reset    (reset),
    .test_en  (test_en),
    .clear    (1'b0),
    .event_in (ev_bad_completion),
    .count    (cnt_bad_completions)
  );

endmodule
