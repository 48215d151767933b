// Clocks and resets of csidma. core_rst_n is synchronized to core_clk and holds
// the ctl_clk divider, so the control clock stops in reset. After release the
// control domain is cleared on two ctl_clk edges, then the core domain and
// ctl_phase are released together, and port_enable opens the control ports on
// the next core edge that ctl_phase does not mark, one core cycle before a
// ctl_clk rising edge. rx_rst_n is synchronized to rx_clk, and each reset is
// also passed to the far side of the receive FIFOs.
module csidma_clocking (
  input  wire core_clk,
  input  wire core_rst_n,
  input  wire rx_clk,
  input  wire rx_rst_n,
  input  wire test_mode,
  output wire ctl_clk,
  output wire core_reset,
  output wire ctl_reset,
  output wire rx_reset,
  output wire rx_reset_core,
  output wire core_reset_rx,
  output reg  ctl_phase,
  output reg  port_enable
);

  wire core_sync_reset;
  wire rx_reset_core_sync;
  wire core_reset_rx_sync;
  reg  divider_reset;
  reg  ctl_edge;
  reg  [1:0] ctl_edges_held;
  reg  ctl_reset_hold;
  reg  core_reset_hold;

  // Core reset synchronizer
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .reset_in  (~core_rst_n),
    .test_mode (test_mode),
    .reset_out (core_sync_reset)
  );

  // Control clock
  // The divider takes the reset one edge after ctl_edge, because ctl_edge
  // predicts the divider's next rising edge and must drop first.
  always @(posedge core_clk) begin
    divider_reset <= core_sync_reset;
  end

  clock_divider u_divider (
    .clk       (core_clk),
    .reset     (divider_reset),
    .test_mode (test_mode),
    .clk_out   (ctl_clk)
  );

  // Divider phase, high in the core cycle that ends on a ctl_clk rising edge
  always @(posedge core_clk) begin
    if (core_sync_reset)
      ctl_edge <= 1'b0;
    else
      ctl_edge <= ~ctl_edge;
  end

  // Release sequence
  // The control reset is held for two ctl_clk rising edges and changes only
  // on the core edges between them. A core flop that changed on a ctl_clk
  // edge would be seen early by the control flops in a zero-delay simulation,
  // because ctl_clk itself comes from a core flop.
  always @(posedge core_clk) begin
    if (core_sync_reset) begin
      ctl_edges_held <= 2'd0;
      ctl_reset_hold <= 1'b1;
    end else if (ctl_edge) begin
      if (ctl_edges_held != 2'd2)
        ctl_edges_held <= ctl_edges_held + 2'd1;
    end else if (ctl_edges_held == 2'd2) begin
      ctl_reset_hold <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_reset_hold <= core_sync_reset | ctl_reset_hold;
  end

  // Phase output, released with the core domain
  always @(posedge core_clk) begin
    if (core_sync_reset | ctl_reset_hold)
      ctl_phase <= 1'b0;
    else
      ctl_phase <= ~ctl_edge;
  end

  // Control port enable
  // It falls with the synchronized reset, after which ctl_clk has no more
  // rising edges, and rises on a core edge between two ctl_clk rising edges.
  always @(posedge core_clk) begin
    if (core_sync_reset)
      port_enable <= 1'b0;
    else if (~core_reset_hold & ~ctl_edge)
      port_enable <= 1'b1;
  end

  // Receive reset synchronizer
  reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .reset_in  (~rx_rst_n),
    .test_mode (test_mode),
    .reset_out (rx_reset)
  );

  // Far sides of the receive FIFOs
  sync_bit u_rx_reset_core (
    .clk (core_clk),
    .d   (rx_reset),
    .q   (rx_reset_core_sync)
  );

  sync_bit u_core_reset_rx (
    .clk (rx_clk),
    .d   (core_reset_hold),
    .q   (core_reset_rx_sync)
  );

  // Test mode takes every reset straight from its port
  reset_mux u_core_reset_mux (
    .test_mode        (test_mode),
    .test_reset       (~core_rst_n),
    .functional_reset (core_reset_hold),
    .reset            (core_reset)
  );

  reset_mux u_ctl_reset_mux (
    .test_mode        (test_mode),
    .test_reset       (~core_rst_n),
    .functional_reset (ctl_reset_hold),
    .reset            (ctl_reset)
  );

  reset_mux u_rx_reset_core_mux (
    .test_mode        (test_mode),
    .test_reset       (~rx_rst_n),
    .functional_reset (rx_reset_core_sync),
    .reset            (rx_reset_core)
  );

  reset_mux u_core_reset_rx_mux (
    .test_mode        (test_mode),
    .test_reset       (~core_rst_n),
    .functional_reset (core_reset_rx_sync),
    .reset            (core_reset_rx)
  );

endmodule
