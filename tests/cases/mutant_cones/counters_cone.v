`default_nettype none
// Clocks, resets, counters and registers of csidma, with every other unit cut
// away. The interface specification's rules on core_rst_n and test_mode
// (Resets) are built in front.
module counters_cone #(
  parameter TEST_MODE_ON_FALL = 0,
  parameter LOW_EDGES = 6
) (
  input  wire             core_clk,
  input  wire             rx_clk,
  input  wire             core_rst_n_request,
  input  wire             rx_rst_n,
  input  wire             test_mode_request,
  input  wire [15:0]      frame_dropped_next,
  input  wire [3:0]       ev_ecc_corrected,
  input  wire [3:0]       ev_ecc_dropped,
  input  wire [3:0]       ev_crc,
  input  wire [3:0]       ev_overflow,
  input  wire             ev_bad_completion,
  input  wire [15:0]      ev_frame_done,
  input  wire [15:0]      ev_line_dropped,
  input  wire [15:0]      st_frame_open,
  input  wire [15:0]      st_fetch_error,
  input  wire [15:0]      ag_idle,
  input  wire [15:0]      de_idle,
  input  wire [15:0]      wcb_busy,
  input  wire [11:0]      axil_awaddr,
  input  wire             axil_awvalid,
  input  wire [31:0]      axil_wdata,
  input  wire [3:0]       axil_wstrb,
  input  wire             axil_wvalid,
  input  wire             axil_bready,
  input  wire [11:0]      axil_araddr,
  input  wire             axil_arvalid,
  input  wire             axil_rready,
  output wire             ctl_clk,
  output wire             core_reset,
  output wire             ctl_reset,
  output wire             rx_reset,
  output wire             rx_reset_core,
  output wire             core_reset_rx,
  output wire             ctl_phase,
  output wire             port_enable,
  output reg  [15:0]      frame_dropped_event,
  output wire             axil_awready,
  output wire             axil_wready,
  output wire             axil_bvalid,
  output wire [1:0]       axil_bresp,
  output wire             axil_arready,
  output wire             axil_rvalid,
  output wire [31:0]      axil_rdata,
  output wire [1:0]       axil_rresp,
  output wire             irq,
  output wire [15:0]      cfg_enable,
  output wire [15:0]      cfg_unpack,
  output wire [16*60-1:0] cfg_ring_base,
  output wire [16*4-1:0]  cfg_ring_size,
  output wire [16*16-1:0] cfg_prod_idx,
  output wire [16*27-1:0] cfg_stride,
  output wire [16*59-1:0] cfg_status_base,
  output wire [16*3-1:0]  stream_status
);

  // core_rst_n changes after rising edges of core_clk and stays low for
  // LOW_EDGES of them. Six is the 64 ns minimum at the 100 MHz of scan shift.
  reg       core_rst_n;
  reg [3:0] low_edges;

  always @(posedge core_clk) begin
    if (core_rst_n)
      low_edges <= 4'd0;
    else if (low_edges != LOW_EDGES)
      low_edges <= low_edges + 4'd1;

    if (~core_rst_n & (low_edges < LOW_EDGES - 1))
      core_rst_n <= 1'b0;
    else
      core_rst_n <= core_rst_n_request;
  end

  // test_mode changes only while core_rst_n is low, or 20 core cycles after
  // it rose
  reg  [4:0] released_cycles;
  reg        test_mode;

  always @(posedge core_clk) begin
    if (~core_rst_n)
      released_cycles <= 5'd0;
    else if (released_cycles != 5'd20)
      released_cycles <= released_cycles + 5'd1;
  end

  // A change lands after a rising edge of core_clk, or after a falling one
  // with TEST_MODE_ON_FALL
  wire test_mode_may_change = ~core_rst_n | (released_cycles == 5'd20);
  wire test_mode_clk = TEST_MODE_ON_FALL ? ~core_clk : core_clk;

  always @(posedge test_mode_clk) begin
    if (test_mode_may_change)
      test_mode <= test_mode_request;
  end

  csidma_clocking u_clocking (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .test_mode     (test_mode),
    .ctl_clk       (ctl_clk),
    .core_reset    (core_reset),
    .ctl_reset     (ctl_reset),
    .rx_reset      (rx_reset),
    .rx_reset_core (rx_reset_core),
    .core_reset_rx (core_reset_rx),
    .ctl_phase     (ctl_phase),
    .port_enable   (port_enable)
  );

  // The address generator's event register, with any event behind it
  always @(posedge core_clk) begin
    if (core_reset)
      frame_dropped_event <= 16'd0;
    else
      frame_dropped_event <= frame_dropped_next;
  end

  wire [19:0]      irq_enable;
  wire             irq_clear_valid;
  wire [19:0]      irq_clear_mask;
  wire [19:0]      irq_status;
  wire             irq_level;
  wire [15:0]      cnt_bad_completions;
  wire [16*16-1:0] cnt_port;
  wire [16*16-1:0] cnt_cons_idx;
  wire [16*16-1:0] cnt_frames_done;
  wire [16*16-1:0] cnt_frames_dropped;
  wire [16*16-1:0] cnt_lines_dropped;

  csr_counters u_counters (
    .clk                 (core_clk),
    .reset               (core_reset),
    .test_en             (1'b0),
    .ctl_phase           (ctl_phase),
    .ev_ecc_corrected    (ev_ecc_corrected),
    .ev_ecc_dropped      (ev_ecc_dropped),
    .ev_crc              (ev_crc),
    .ev_overflow         (ev_overflow),
    .ev_bad_completion   (ev_bad_completion),
    .ev_frame_done       (ev_frame_done),
    .ev_frame_dropped    (frame_dropped_event),
    .ev_line_dropped     (ev_line_dropped),
    .st_frame_open       (st_frame_open),
    .st_fetch_error      (st_fetch_error),
    .ag_idle             (ag_idle),
    .de_idle             (de_idle),
    .wcb_busy            (wcb_busy),
    .cfg_enable          (cfg_enable),
    .irq_enable          (irq_enable),
    .irq_clear_valid     (irq_clear_valid),
    .irq_clear_mask      (irq_clear_mask),
    .irq_status          (irq_status),
    .irq_level           (irq_level),
    .cnt_bad_completions (cnt_bad_completions),
    .cnt_port            (cnt_port),
    .cnt_cons_idx        (cnt_cons_idx),
    .cnt_frames_done     (cnt_frames_done),
    .cnt_frames_dropped  (cnt_frames_dropped),
    .cnt_lines_dropped   (cnt_lines_dropped),
    .stream_status       (stream_status)
  );

  csr_regs #(
    .PACKERS (2)
  ) u_regs (
    .clk                 (ctl_clk),
    .reset               (ctl_reset),
    .test_en             (1'b0),
    .port_enable         (port_enable),
    .axil_awaddr         (axil_awaddr),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_bvalid         (axil_bvalid),
    .axil_bresp          (axil_bresp),
    .axil_bready         (axil_bready),
    .axil_araddr         (axil_araddr),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_rvalid         (axil_rvalid),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .axil_rready         (axil_rready),
    .irq                 (irq),
    .cfg_enable          (cfg_enable),
    .cfg_unpack          (cfg_unpack),
    .cfg_ring_base       (cfg_ring_base),
    .cfg_ring_size       (cfg_ring_size),
    .cfg_prod_idx        (cfg_prod_idx),
    .cfg_stride          (cfg_stride),
    .cfg_status_base     (cfg_status_base),
    .irq_enable          (irq_enable),
    .irq_clear_valid     (irq_clear_valid),
    .irq_clear_mask      (irq_clear_mask),
    .irq_status          (irq_status),
    .irq_level           (irq_level),
    .cnt_bad_completions (cnt_bad_completions),
    .cnt_port            (cnt_port),
    .cnt_cons_idx        (cnt_cons_idx),
    .cnt_frames_done     (cnt_frames_done),
    .cnt_frames_dropped  (cnt_frames_dropped),
    .cnt_lines_dropped   (cnt_lines_dropped),
    .stream_status       (stream_status)
  );

endmodule
