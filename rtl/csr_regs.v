// AXI4-Lite register file on the control clock. Writes and reads are held in
// one-deep registers and carried out from there, a write in the cycle after
// both its address and data are in, a read one cycle later if a write is
// due, so a read accepted with a write sees it. Status and counters are read
// from the core as levels, and an interrupt clear leaves as a one-cycle
// strobe that the core applies once.
module csr_regs #(
  parameter PACKERS = 2
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             test_en,
  input  wire             port_enable,

  // AXI4-Lite
  input  wire [11:0]      axil_awaddr,
  input  wire             axil_awvalid,
  output wire             axil_awready,
  input  wire [31:0]      axil_wdata,
  input  wire [3:0]       axil_wstrb,
  input  wire             axil_wvalid,
  output wire             axil_wready,
  output wire             axil_bvalid,
  output wire [1:0]       axil_bresp,
  input  wire             axil_bready,
  input  wire [11:0]      axil_araddr,
  input  wire             axil_arvalid,
  output wire             axil_arready,
  output wire             axil_rvalid,
  output wire [31:0]      axil_rdata,
  output wire [1:0]       axil_rresp,
  input  wire             axil_rready,
  output wire             irq,

  // Configuration
  output wire [15:0]      cfg_enable,
  output wire [15:0]      cfg_unpack,
  output wire [16*60-1:0] cfg_ring_base,
  output wire [16*4-1:0]  cfg_ring_size,
  output wire [16*16-1:0] cfg_prod_idx,
  output wire [16*27-1:0] cfg_stride,
  output wire [16*59-1:0] cfg_status_base,
  output wire [19:0]      irq_enable,
  output reg              irq_clear_valid,
  output reg  [19:0]      irq_clear_mask,

  // Core levels
  input  wire [19:0]      irq_status,
  input  wire             irq_level,
  input  wire [15:0]      cnt_bad_completions,
  input  wire [16*16-1:0] cnt_port,
  input  wire [16*16-1:0] cnt_cons_idx,
  input  wire [16*16-1:0] cnt_frames_done,
  input  wire [16*16-1:0] cnt_frames_dropped,
  input  wire [16*16-1:0] cnt_lines_dropped,
  input  wire [16*3-1:0]  stream_status
);

  localparam [31:0] ID_VALUE = 32'h43534944;
  localparam [31:0] PACKERS_VALUE = PACKERS;

  // Word addresses
  localparam [9:0] WORD_ID = 10'h000;
  localparam [9:0] WORD_PACKERS = 10'h001;
  localparam [9:0] WORD_IRQ_STATUS = 10'h004;
  localparam [9:0] WORD_IRQ_ENABLE = 10'h005;
  localparam [9:0] WORD_BAD_COMPLETIONS = 10'h006;
  localparam [9:0] WORD_PORTS = 10'h008;

  // Stream s holds the 16 words from 0x100 + 64s, word block 4 + s
  localparam [5:0] STREAM_BLOCK = 6'd4;

  // Stream fields
  localparam [3:0] FIELD_CTRL = 4'h0;
  localparam [3:0] FIELD_STATUS = 4'h1;
  localparam [3:0] FIELD_RING_BASE_LO = 4'h2;
  localparam [3:0] FIELD_RING_BASE_HI = 4'h3;
  localparam [3:0] FIELD_RING_SIZE = 4'h4;
  localparam [3:0] FIELD_PROD_IDX = 4'h5;
  localparam [3:0] FIELD_CONS_IDX = 4'h6;
  localparam [3:0] FIELD_LINE_STRIDE = 4'h7;
  localparam [3:0] FIELD_STATUS_BASE_LO = 4'h8;
  localparam [3:0] FIELD_STATUS_BASE_HI = 4'h9;
  localparam [3:0] FIELD_FRAMES_DONE = 4'ha;
  localparam [3:0] FIELD_FRAMES_DROPPED = 4'hb;
  localparam [3:0] FIELD_LINES_DROPPED = 4'hc;

  reg         aw_full;
  reg         w_full;
  reg         b_full;
  reg         ar_full;
  reg         r_full;
  reg  [9:0]  aw_word;
  reg  [31:0] w_data;
  reg  [3:0]  w_strobe;
  reg  [9:0]  ar_word;
  reg  [31:0] read_data;
  reg  [31:0] read_value;
  reg         irq_seen;

  // Handshakes, closed while the core side is in reset
  assign axil_awready = port_enable & ~aw_full & ~b_full;
  assign axil_wready = port_enable & ~w_full & ~b_full;
  assign axil_bvalid = port_enable & b_full;
  assign axil_bresp = 2'b00;
  assign axil_arready = port_enable & ~ar_full;
  assign axil_rvalid = port_enable & r_full;
  assign axil_rresp = 2'b00;
  assign axil_rdata = read_data;
  assign irq = port_enable & irq_seen;

  // Bits 1:0 of a byte address are ignored
  wire [3:0] unused_address_bits = {axil_awaddr[1:0], axil_araddr[1:0]};

  wire aw_taken = axil_awvalid & axil_awready;
  wire w_taken = axil_wvalid & axil_wready;
  wire ar_taken = axil_arvalid & axil_arready;

  // A write can only be accepted with the response channel free, so a full
  // address and data pair always fires at once.
  wire write_fire = aw_full & w_full;
  wire read_fire = ar_full & ~r_full & ~write_fire;

  always @(posedge clk) begin
    if (reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      b_full <= 1'b0;
      ar_full <= 1'b0;
      r_full <= 1'b0;
    end else begin
      if (aw_taken)
        aw_full <= 1'b1;
      else if (write_fire)
        aw_full <= 1'b0;
      if (w_taken)
        w_full <= 1'b1;
      else if (write_fire)
        w_full <= 1'b0;
      if (write_fire)
        b_full <= 1'b1;
      else if (axil_bvalid & axil_bready)
        b_full <= 1'b0;
      if (ar_taken)
        ar_full <= 1'b1;
      else if (read_fire)
        ar_full <= 1'b0;
      if (read_fire)
        r_full <= 1'b1;
      else if (axil_rvalid & axil_rready)
        r_full <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (aw_taken)
      aw_word <= axil_awaddr[11:2];
  end

  always @(posedge clk) begin
    if (w_taken) begin
      w_data <= axil_wdata;
      w_strobe <= axil_wstrb;
    end
  end

  always @(posedge clk) begin
    if (ar_taken)
      ar_word <= axil_araddr[11:2];
  end

  // Write decode
  wire [5:0]  write_block = aw_word[9:4] - STREAM_BLOCK;
  wire        write_streams = (aw_word[9:4] >= STREAM_BLOCK) & (write_block[5:4] == 2'b00);
  wire [3:0]  write_stream = write_block[3:0];
  wire [3:0]  write_field = aw_word[3:0];
  wire [31:0] write_data = reset ? 32'd0 : w_data;

  // Global registers
  csr_word #(.MSB(19), .LSB(0)) u_irq_enable (
    .clk     (clk),
    .reset   (reset),
    .test_en (test_en),
    .write   (write_fire & (aw_word == WORD_IRQ_ENABLE)),
    .strobe  (w_strobe[2:0]),
    .data    (write_data[19:0]),
    .value   (irq_enable)
  );

  wire [19:0] strobe_mask = {{4{w_strobe[2]}}, {8{w_strobe[1]}}, {8{w_strobe[0]}}};

  always @(posedge clk) begin
    if (reset) begin
      irq_clear_valid <= 1'b0;
      irq_clear_mask <= 20'd0;
    end else begin
      irq_clear_valid <= write_fire & (aw_word == WORD_IRQ_STATUS);
      irq_clear_mask <= w_data[19:0] & strobe_mask;
    end
  end

  // Stream registers
  wire [16*2-1:0] control;

  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : stream
      localparam [3:0] INDEX = s;
      wire selected = write_fire & write_streams & (write_stream == INDEX);

      csr_word #(.MSB(1), .LSB(0)) u_ctrl (
        .clk     (clk),
        .reset   (reset),
        .test_en (test_en),
        .write   (selected & (write_field == FIELD_CTRL)),
        .strobe  (w_strobe[0:0]),
        .data    (write_data[1:0]),
        .value   (control[s*2 +: 2])
      );

      csr_word #(.MSB(31), .LSB(4)) u_ring_base_lo (
        .clk     (clk),
        .reset   (reset),
        .test_en (test_en),
        .write   (selected & (write_field == FIELD_RING_BASE_LO)),
        .strobe  (w_strobe[3:0]),
        .data    (write_data[31:4]),
        .value   (cfg_ring_base[s*60 +: 28])
      );

      csr_word #(.MSB(31), .LSB(0)) u_ring_base_hi (
        .clk     (clk),
        .reset   (reset),
        .test_en (test_en),
        .write   (selected & (write_field == FIELD_RING_BASE_HI)),
        .strobe  (w_strobe[3:0]),
        .data    (write_data[31:0]),
        .value   (cfg_ring_base[s*60 + 28 +: 32])
      );

      csr_word #(.MSB(3), .LSB(0)) u_ring_size (
        .clk     (clk),
        .reset   (reset),
        .test_en (test_en),
        .write   (selected & (write_field == FIELD_RING_SIZE)),
        .strobe  (w_strobe[0:0]),
        .data    (write_data[3:0]),
        .value   (cfg_ring_size[s*4 +: 4])
      );

      csr_word #(.MSB(15), .LSB(0)) u_prod_idx (
        .clk     (clk),
        .reset   (reset),
        .test_en (test_en),
        .write   (selected & (write_field == FIELD_PROD_IDX)),
        .strobe  (w_strobe[1:0]),
        .data    (write_data[15:0]),
        .value   (cfg_prod_idx[s*16 +: 16])
      );

      csr_word #(.MSB(31), .LSB(5)) u_line_stride (
        .clk     (clk),
        .reset   (reset),
        .test_en (test_en),
        .write   (selected & (write_field == FIELD_LINE_STRIDE)),
        .strobe  (w_strobe[3:0]),
        .data    (write_data[31:5]),
        .value   (cfg_stride[s*27 +: 27])
      );

      csr_word #(.MSB(31), .LSB(5)) u_status_base_lo (
        .clk     (clk),
        .reset   (reset),
        .test_en (test_en),
        .write   (selected & (write_field == FIELD_STATUS_BASE_LO)),
        .strobe  (w_strobe[3:0]),
        .data    (write_data[31:5]),
        .value   (cfg_status_base[s*59 +: 27])
      );

      csr_word #(.MSB(31), .LSB(0)) u_status_base_hi (
        .clk     (clk),
        .reset   (reset),
        .test_en (test_en),
        .write   (selected & (write_field == FIELD_STATUS_BASE_HI)),
        .strobe  (w_strobe[3:0]),
        .data    (write_data[31:0]),
        .value   (cfg_status_base[s*59 + 27 +: 32])
      );

      assign cfg_enable[s] = control[s*2];
      assign cfg_unpack[s] = control[s*2 + 1];
    end
  endgenerate

  // Read decode
  wire [5:0]  read_block = ar_word[9:4] - STREAM_BLOCK;
  wire        read_streams = (ar_word[9:4] >= STREAM_BLOCK) & (read_block[5:4] == 2'b00);
  wire [3:0]  read_stream = read_block[3:0];
  wire [3:0]  read_field = ar_word[3:0];
  wire [9:0]  port_offset = ar_word - WORD_PORTS;
  wire        read_ports = (ar_word >= WORD_PORTS) & (port_offset[9:4] == 6'd0);

  always @(*) begin
    read_value = 32'd0;
    if (read_streams) begin
      case (read_field)
        FIELD_CTRL: read_value = {30'd0, control[read_stream*2 +: 2]};
        FIELD_STATUS: read_value = {29'd0, stream_status[read_stream*3 +: 3]};
        FIELD_RING_BASE_LO: read_value = {cfg_ring_base[read_stream*60 +: 28], 4'd0};
        FIELD_RING_BASE_HI: read_value = cfg_ring_base[read_stream*60 + 28 +: 32];
        FIELD_RING_SIZE: read_value = {28'd0, cfg_ring_size[read_stream*4 +: 4]};
        FIELD_PROD_IDX: read_value = {16'd0, cfg_prod_idx[read_stream*16 +: 16]};
        FIELD_CONS_IDX: read_value = {16'd0, cnt_cons_idx[read_stream*16 +: 16]};
        FIELD_LINE_STRIDE: read_value = {cfg_stride[read_stream*27 +: 27], 5'd0};
        FIELD_STATUS_BASE_LO: read_value = {cfg_status_base[read_stream*59 +: 27], 5'd0};
        FIELD_STATUS_BASE_HI: read_value = cfg_status_base[read_stream*59 + 27 +: 32];
        FIELD_FRAMES_DONE: read_value = {16'd0, cnt_frames_done[read_stream*16 +: 16]};
        FIELD_FRAMES_DROPPED: read_value = {16'd0, cnt_frames_dropped[read_stream*16 +: 16]};
        FIELD_LINES_DROPPED: read_value = {16'd0, cnt_lines_dropped[read_stream*16 +: 16]};
        default: read_value = 32'd0;
      endcase
    end else if (read_ports) begin
      read_value = {16'd0, cnt_port[port_offset[3:0]*16 +: 16]};
    end else begin
      case (ar_word)
        WORD_ID: read_value = ID_VALUE;
        WORD_PACKERS: read_value = PACKERS_VALUE;
        WORD_IRQ_STATUS: read_value = {12'd0, irq_status};
        WORD_IRQ_ENABLE: read_value = {12'd0, irq_enable};
        WORD_BAD_COMPLETIONS: read_value = {16'd0, cnt_bad_completions};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Read data and interrupt
  always @(posedge clk) begin
    if (reset) begin
      read_data <= 32'd0;
      irq_seen <= 1'b0;
    end else begin
      if (read_fire)
        read_data <= read_value;
      irq_seen <= irq_level;
    end
  end

endmodule
