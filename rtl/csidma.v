// csidma top: the units, their clocks and resets, and the ports
module csidma #(
  parameter PACKERS = 2
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         rx_clk,
  input  wire         rx_rst_n,

  input  wire [31:0]  csi0_data,
  input  wire         csi0_valid,
  input  wire         csi0_sop,
  input  wire [31:0]  csi1_data,
  input  wire         csi1_valid,
  input  wire         csi1_sop,
  input  wire [31:0]  csi2_data,
  input  wire         csi2_valid,
  input  wire         csi2_sop,
  input  wire [31:0]  csi3_data,
  input  wire         csi3_valid,
  input  wire         csi3_sop,

  output wire         fab_up,
  output wire         fab_tx_valid,
  output wire         fab_tx_sop,
  output wire         fab_tx_eop,
  output wire [255:0] fab_tx_data,
  input  wire         fab_tx_ph_credit,
  input  wire [4:0]   fab_tx_pd_credit,
  input  wire         fab_tx_nph_credit,
  input  wire         fab_rx_valid,
  input  wire         fab_rx_sop,
  input  wire         fab_rx_eop,
  input  wire [127:0] fab_rx_data,

  input  wire [11:0]  axil_awaddr,
  input  wire [11:0]  axil_araddr,
  input  wire         axil_awvalid,
  input  wire         axil_wvalid,
  input  wire         axil_bready,
  input  wire         axil_arvalid,
  input  wire         axil_rready,
  input  wire [31:0]  axil_wdata,
  input  wire [3:0]   axil_wstrb,
  output wire         axil_awready,
  output wire         axil_wready,
  output wire         axil_bvalid,
  output wire         axil_arready,
  output wire         axil_rvalid,
  output wire [1:0]   axil_bresp,
  output wire [1:0]   axil_rresp,
  output wire [31:0]  axil_rdata,
  output wire         irq,
  output wire         ctl_phase,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [39:0]  scan_in,
  output wire [39:0]  scan_out
);

  // Clocks and resets
  wire ctl_clk;
  wire core_reset;
  wire ctl_reset;
  wire rx_reset;
  wire rx_reset_core;
  wire core_reset_rx;
  wire port_enable;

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

  // Register outputs
  wire [15:0]      cfg_enable;
  wire [15:0]      cfg_unpack;
  wire [16*60-1:0] cfg_ring_base;
  wire [16*4-1:0]  cfg_ring_size;
  wire [16*16-1:0] cfg_prod_idx;
  wire [16*27-1:0] cfg_stride;
  wire [16*59-1:0] cfg_status_base;

  // Receive ports, gathered per port
  wire [4*32-1:0] csi_data = {csi3_data, csi2_data, csi1_data, csi0_data};
  wire [3:0]      csi_valid = {csi3_valid, csi2_valid, csi1_valid, csi0_valid};
  wire [3:0]      csi_sop = {csi3_sop, csi2_sop, csi1_sop, csi0_sop};

  wire [3:0]      rxq_valid;
  wire [3:0]      rxq_ready;
  wire [4*2-1:0]  rxq_kind;
  wire [4*3-1:0]  rxq_bytes;
  wire [4*32-1:0] rxq_data;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_port
      wire        fifo_wr_valid;
      wire [1:0]  fifo_wr_kind;
      wire [2:0]  fifo_wr_bytes;
      wire [31:0] fifo_wr_data;
      wire [3:0]  fifo_wr_free;

      csi_rx u_csi_rx (
        .clk           (rx_clk),
        .reset         (rx_reset),
        .core_reset_rx (core_reset_rx),
        .csi_data      (csi_data[32*port +: 32]),
        .csi_valid     (csi_valid[port]),
        .csi_sop       (csi_sop[port]),
        .wr_valid      (fifo_wr_valid),
        .wr_kind       (fifo_wr_kind),
        .wr_bytes      (fifo_wr_bytes),
        .wr_data       (fifo_wr_data),
        .wr_free       (fifo_wr_free)
      );

      rx_fifo u_rx_fifo (
        .rx_clk        (rx_clk),
        .core_reset_rx (core_reset_rx),
        .test_en       (scan_en),
        .wr_valid      (fifo_wr_valid),
        .wr_kind       (fifo_wr_kind),
        .wr_bytes      (fifo_wr_bytes),
        .wr_data       (fifo_wr_data),
        .wr_free       (fifo_wr_free),
        .core_clk      (core_clk),
        .core_reset    (core_reset),
        .rx_reset_core (rx_reset_core),
        .rxq_valid     (rxq_valid[port]),
        .rxq_ready     (rxq_ready[port]),
        .rxq_kind      (rxq_kind[2*port +: 2]),
        .rxq_bytes     (rxq_bytes[3*port +: 3]),
        .rxq_data      (rxq_data[32*port +: 32])
      );
    end
  endgenerate

  // Packers
  // Port i goes to packer i*PACKERS/4, so each packer serves a run of
  // neighbouring ports from FIRST_PORT on.
  wire [PACKERS-1:0]       pk_valid;
  wire [PACKERS-1:0]       pk_ready;
  wire [PACKERS*2-1:0]     pk_kind;
  wire [PACKERS*4-1:0]     pk_stream;
  wire [PACKERS*256-1:0]   pk_data;
  wire [PACKERS*6-1:0]     pk_bytes;
  wire [PACKERS-1:0]       pk_first;
  wire [PACKERS-1:0]       pk_last;
  wire [PACKERS*17-1:0]    pk_line_bytes;
  wire [PACKERS*8-1:0]     pk_flags;

  wire [(PACKERS+1)*4-1:0] ecc_corrected_any;
  wire [(PACKERS+1)*4-1:0] ecc_dropped_any;
  wire [(PACKERS+1)*4-1:0] crc_any;
  wire [(PACKERS+1)*4-1:0] overflow_any;
  wire [(PACKERS+1)*16-1:0] stream_ecc_any;

  assign ecc_corrected_any[3:0] = 4'b0;
  assign ecc_dropped_any[3:0] = 4'b0;
  assign crc_any[3:0] = 4'b0;
  assign overflow_any[3:0] = 4'b0;
  assign stream_ecc_any[15:0] = 16'b0;

  genvar packer;
  generate
    for (packer = 0; packer < PACKERS; packer = packer + 1) begin : g_packer
      localparam FIRST = (4 * packer + PACKERS - 1) / PACKERS;
      localparam NEXT = (4 * (packer + 1) + PACKERS - 1) / PACKERS;
      localparam COUNT = NEXT - FIRST;

      wire [3:0] packer_ecc_corrected;
      wire [3:0] packer_ecc_dropped;
      wire [3:0] packer_crc;
      wire [3:0] packer_overflow;
      wire [15:0] packer_stream_ecc;

      csi_packer #(
        .NPORTS     (COUNT),
        .FIRST_PORT (FIRST)
      ) u_packer (
        .clk              (core_clk),
        .reset            (core_reset),
        .test_en          (scan_en),
        .cfg_unpack       (cfg_unpack),
        .rxq_valid        (rxq_valid[FIRST +: COUNT]),
        .rxq_ready        (rxq_ready[FIRST +: COUNT]),
        .rxq_kind         (rxq_kind[2*FIRST +: 2*COUNT]),
        .rxq_bytes        (rxq_bytes[3*FIRST +: 3*COUNT]),
        .rxq_data         (rxq_data[32*FIRST +: 32*COUNT]),
        .pk_valid         (pk_valid[packer]),
        .pk_ready         (pk_ready[packer]),
        .pk_kind          (pk_kind[2*packer +: 2]),
        .pk_stream        (pk_stream[4*packer +: 4]),
        .pk_data          (pk_data[256*packer +: 256]),
        .pk_bytes         (pk_bytes[6*packer +: 6]),
        .pk_first         (pk_first[packer]),
        .pk_last          (pk_last[packer]),
        .pk_line_bytes    (pk_line_bytes[17*packer +: 17]),
        .pk_flags         (pk_flags[8*packer +: 8]),
        .ev_ecc_corrected (packer_ecc_corrected),
        .ev_ecc_dropped   (packer_ecc_dropped),
        .ev_crc           (packer_crc),
        .ev_overflow      (packer_overflow),
        .stream_ecc       (packer_stream_ecc)
      );

      assign ecc_corrected_any[4*packer+4 +: 4] = ecc_corrected_any[4*packer +: 4] | packer_ecc_corrected;
      assign ecc_dropped_any[4*packer+4 +: 4] = ecc_dropped_any[4*packer +: 4] | packer_ecc_dropped;
      assign crc_any[4*packer+4 +: 4] = crc_any[4*packer +: 4] | packer_crc;
      assign overflow_any[4*packer+4 +: 4] = overflow_any[4*packer +: 4] | packer_overflow;
      assign stream_ecc_any[16*packer+16 +: 16] = stream_ecc_any[16*packer +: 16] | packer_stream_ecc;
    end
  endgenerate

  wire [3:0] ev_ecc_corrected = ecc_corrected_any[4*PACKERS +: 4];
  wire [3:0] ev_ecc_dropped = ecc_dropped_any[4*PACKERS +: 4];
  wire [3:0] ev_crc = crc_any[4*PACKERS +: 4];
  wire [3:0] ev_overflow = overflow_any[4*PACKERS +: 4];
  wire [15:0] stream_ecc = stream_ecc_any[16*PACKERS +: 16];

  // Write-combining buffer
  wire [3:0]   ag_req_valid;
  wire [3:0]   ag_req_ready;
  wire [11:0]  ag_req_kind;
  wire [7:0]   ag_req_channel;
  wire [3:0]   ag_req_slot;
  wire [67:0]  ag_req_bytes;
  wire [23:0]  ag_req_received;
  wire [31:0]  ag_req_flags;
  wire [15:0]  ag_req_queued;
  wire         ag_rsp_valid;
  wire         ag_rsp_accept;
  wire         ag_rsp_close;
  wire [3:0]   ag_rsp_stream;
  wire [143:0] ag_rsp_record;
  wire [31:0]  ag_addr_ok;
  wire [15:0]  stop_close;

  wire [31:0]   ck_ready;
  wire [32*9-1:0] ck_bytes;
  wire [31:0]   ck_status;
  wire          rd_valid;
  wire [4:0]    rd_entry;
  wire [2:0]    rd_beat;
  wire [255:0]  rd_data;
  wire          ck_free_valid;
  wire [4:0]    ck_free_entry;
  wire          ck_free_status;
  wire [15:0]   wcb_busy;

  wcb #(
    .PACKERS (PACKERS)
  ) u_wcb (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_en       (scan_en),
    .pk_valid      (pk_valid),
    .pk_ready      (pk_ready),
    .pk_kind       (pk_kind),
    .pk_stream     (pk_stream),
    .pk_data       (pk_data),
    .pk_bytes      (pk_bytes),
    .pk_first      (pk_first),
    .pk_last       (pk_last),
    .pk_line_bytes (pk_line_bytes),
    .pk_flags      (pk_flags),
    .ag_req_valid    (ag_req_valid),
    .ag_req_ready    (ag_req_ready),
    .ag_req_kind     (ag_req_kind),
    .ag_req_channel  (ag_req_channel),
    .ag_req_slot     (ag_req_slot),
    .ag_req_bytes    (ag_req_bytes),
    .ag_req_received (ag_req_received),
    .ag_req_flags    (ag_req_flags),
    .ag_req_queued   (ag_req_queued),
    .ag_rsp_valid  (ag_rsp_valid),
    .ag_rsp_accept (ag_rsp_accept),
    .ag_rsp_close  (ag_rsp_close),
    .ag_rsp_stream (ag_rsp_stream),
    .ag_rsp_record (ag_rsp_record),
    .ag_addr_ok    (ag_addr_ok),
    .stop_close    (stop_close),
    .stream_ecc    (stream_ecc),
    .ck_ready      (ck_ready),
    .ck_bytes      (ck_bytes),
    .ck_status     (ck_status),
    .rd_valid      (rd_valid),
    .rd_entry      (rd_entry),
    .rd_beat       (rd_beat),
    .rd_data       (rd_data),
    .ck_free_valid (ck_free_valid),
    .ck_free_entry (ck_free_entry),
    .wcb_busy      (wcb_busy)
  );

  // Address generator
  wire [4:0]  ck_addr_sel;
  wire [63:5] ck_addr;
  wire [15:0] ev_frame_done;
  wire [15:0] ev_frame_dropped;
  wire [15:0] ev_line_dropped;
  wire [15:0] st_frame_open;
  wire [15:0] ag_idle;

  wire [15:0] de_avail;
  wire        take_valid;
  wire        take_ready;
  wire [3:0]  take_stream;
  wire        de_desc_valid;
  wire [3:0]  de_desc_stream;
  wire [63:5] de_desc_buffer;
  wire [31:5] de_desc_length;
  wire [15:0] de_desc_index;
  wire [16*4-1:0] de_ring_order;

  addr_gen u_addr_gen (
    .clk              (core_clk),
    .reset            (core_reset),
    .test_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .cfg_stride       (cfg_stride),
    .cfg_status_base  (cfg_status_base),
    .ag_req_valid     (ag_req_valid),
    .ag_req_ready     (ag_req_ready),
    .ag_req_kind      (ag_req_kind),
    .ag_req_channel   (ag_req_channel),
    .ag_req_slot      (ag_req_slot),
    .ag_req_bytes     (ag_req_bytes),
    .ag_req_received  (ag_req_received),
    .ag_req_flags     (ag_req_flags),
    .ag_rsp_valid     (ag_rsp_valid),
    .ag_rsp_accept    (ag_rsp_accept),
    .ag_rsp_close     (ag_rsp_close),
    .ag_rsp_stream    (ag_rsp_stream),
    .ag_rsp_record    (ag_rsp_record),
    .ag_addr_ok       (ag_addr_ok),
    .stop_close       (stop_close),
    .ag_req_queued    (ag_req_queued),
    .ck_addr_sel      (ck_addr_sel),
    .ck_addr          (ck_addr),
    .ck_free_valid    (ck_free_valid),
    .ck_free_entry    (ck_free_entry),
    .ck_free_status   (ck_free_status),
    .ev_frame_done    (ev_frame_done),
    .ev_frame_dropped (ev_frame_dropped),
    .ev_line_dropped  (ev_line_dropped),
    .st_frame_open    (st_frame_open),
    .ag_idle          (ag_idle),
    .de_avail         (de_avail),
    .take_valid       (take_valid),
    .take_ready       (take_ready),
    .take_stream      (take_stream),
    .de_desc_valid    (de_desc_valid),
    .de_desc_stream   (de_desc_stream),
    .de_desc_buffer   (de_desc_buffer),
    .de_desc_length   (de_desc_length),
    .de_desc_index    (de_desc_index),
    .de_ring_order    (de_ring_order)
  );

  // Descriptor engine
  wire        rdreq_valid;
  wire        rdreq_ready;
  wire [63:4] rdreq_addr;
  wire [2:0]  rdreq_count;
  wire [4:0]  rdreq_tag;
  wire        rdreq_waiting;
  wire [4:0]  rdreq_waiting_tag;
  wire [15:0] de_idle;
  wire [15:0] st_fetch_error;
  wire        ev_bad_completion;
  wire [15:0] stream_idle;

  desc_engine u_desc_engine (
    .clk               (core_clk),
    .reset             (core_reset),
    .test_en           (scan_en),
    .cfg_enable        (cfg_enable),
    .cfg_ring_base     (cfg_ring_base),
    .cfg_ring_size     (cfg_ring_size),
    .cfg_prod_idx      (cfg_prod_idx),
    .stream_idle       (stream_idle),
    .fab_rx_valid      (fab_rx_valid),
    .fab_rx_sop        (fab_rx_sop),
    .fab_rx_eop        (fab_rx_eop),
    .fab_rx_data       (fab_rx_data),
    .rdreq_valid       (rdreq_valid),
    .rdreq_ready       (rdreq_ready),
    .rdreq_addr        (rdreq_addr),
    .rdreq_count       (rdreq_count),
    .rdreq_tag         (rdreq_tag),
    .rdreq_waiting     (rdreq_waiting),
    .rdreq_waiting_tag (rdreq_waiting_tag),
    .de_avail          (de_avail),
    .take_valid        (take_valid),
    .take_ready        (take_ready),
    .take_stream       (take_stream),
    .de_desc_valid     (de_desc_valid),
    .de_desc_stream    (de_desc_stream),
    .de_desc_buffer    (de_desc_buffer),
    .de_desc_length    (de_desc_length),
    .de_desc_index     (de_desc_index),
    .de_ring_order     (de_ring_order),
    .de_idle           (de_idle),
    .st_fetch_error    (st_fetch_error),
    .ev_bad_completion (ev_bad_completion)
  );

  // Egress
  egress u_egress (
    .clk               (core_clk),
    .reset             (core_reset),
    .test_en           (scan_en),
    .ck_ready          (ck_ready),
    .ck_bytes          (ck_bytes),
    .ck_status         (ck_status),
    .ck_addr_sel       (ck_addr_sel),
    .ck_addr           (ck_addr),
    .rd_valid          (rd_valid),
    .rd_entry          (rd_entry),
    .rd_beat           (rd_beat),
    .rd_data           (rd_data),
    .ck_free_valid     (ck_free_valid),
    .ck_free_entry     (ck_free_entry),
    .ck_free_status    (ck_free_status),
    .rdreq_valid       (rdreq_valid),
    .rdreq_ready       (rdreq_ready),
    .rdreq_addr        (rdreq_addr),
    .rdreq_count       (rdreq_count),
    .rdreq_tag         (rdreq_tag),
    .rdreq_waiting     (rdreq_waiting),
    .rdreq_waiting_tag (rdreq_waiting_tag),
    .fab_tx_valid      (fab_tx_valid),
    .fab_tx_sop        (fab_tx_sop),
    .fab_tx_eop        (fab_tx_eop),
    .fab_tx_data       (fab_tx_data),
    .fab_tx_ph_credit  (fab_tx_ph_credit),
    .fab_tx_pd_credit  (fab_tx_pd_credit),
    .fab_tx_nph_credit (fab_tx_nph_credit),
    .fab_up            (fab_up)
  );

  // Registers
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
  wire [16*3-1:0]  stream_status;

  csr_regs #(
    .PACKERS (PACKERS)
  ) u_csr_regs (
    .clk                 (ctl_clk),
    .reset               (ctl_reset),
    .test_en             (scan_en),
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

  csr_counters u_csr_counters (
    .clk                 (core_clk),
    .reset               (core_reset),
    .test_en             (scan_en),
    .ctl_phase           (ctl_phase),
    .ev_ecc_corrected    (ev_ecc_corrected),
    .ev_ecc_dropped      (ev_ecc_dropped),
    .ev_crc              (ev_crc),
    .ev_overflow         (ev_overflow),
    .ev_bad_completion   (ev_bad_completion),
    .ev_frame_done       (ev_frame_done),
    .ev_frame_dropped    (ev_frame_dropped),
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

  // Idle bits of the stream status, read back by the descriptor engine
  genvar stream;

  generate
    for (stream = 0; stream < 16; stream = stream + 1) begin : g_stream_idle
      assign stream_idle[stream] = stream_status[stream*3];
    end
  endgenerate

  // Scan chains are stitched after placement
  assign scan_out = 40'b0;

endmodule
