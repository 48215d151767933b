`default_nettype none
// Invariants of buffer front 1 (ports 2 and 3) under which its chunk
// entries' filling state goes unseen: a filling entry never decides a
// stream's busy bit, and never answers the free check of a line open, a new
// chunk or a frame close. Packer 1 feeds the front, packer 0's channel is
// free, and the address generator is cut down to its answers.

// Answers of the address generator as the buffer can see them: it takes a
// request only when idle, and answers each line open and frame close once,
// a cycle or more after taking it and no later than the next take
module answer_model (
  input  wire           clk,
  input  wire           reset,
  input  wire           ag_req_valid,
  output wire           ag_req_ready,
  input  wire [2:0]     ag_req_kind,
  output wire           ag_rsp_valid,
  output wire           ag_rsp_accept,
  input  wire           ready_choice,
  input  wire           answer_choice,
  input  wire           accept_choice
);

  reg  pending;
  wire answer_now = pending & answer_choice;
  wire taken = ag_req_valid & ag_req_ready;
  wire answered_kind = (ag_req_kind == 3'd1) | (ag_req_kind == 3'd4);

  assign ag_req_ready = ready_choice & (~pending | answer_now);
  assign ag_rsp_valid = answer_now;
  assign ag_rsp_accept = accept_choice;

  always @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else
      pending <= (pending & ~answer_now) | (taken & answered_kind);
  end

endmodule

module filling_check (
  input  wire           clk,
  input  wire           reset,
  input  wire [1:0]     rxq_valid,
  input  wire [3:0]     rxq_kind,
  input  wire [5:0]     rxq_bytes,
  input  wire [63:0]    rxq_data,
  input  wire [15:0]    cfg_unpack,
  input  wire [7:0]     stream_ecc_low,
  input  wire           pk0_valid,
  input  wire [1:0]     pk0_kind,
  input  wire [3:0]     pk0_stream,
  input  wire [255:0]   pk0_data,
  input  wire [5:0]     pk0_bytes,
  input  wire           pk0_first,
  input  wire           pk0_last,
  input  wire [16:0]    pk0_line_bytes,
  input  wire [7:0]     pk0_flags,
  input  wire           rd_valid,
  input  wire [4:0]     rd_entry,
  input  wire [2:0]     rd_beat,
  input  wire           ck_free_valid,
  input  wire [4:0]     ck_free_entry,
  input  wire [31:0]    ag_addr_ok,
  input  wire [15:0]    stop_close,
  input  wire [143:0]   ag_rsp_record,
  input  wire [7:0]     start_clear_high,
  input  wire           ready_choice,
  input  wire           answer_choice,
  input  wire           accept_choice
);

  wire [1:0]     rxq_ready;
  wire           pk0_ready;
  wire [31:0]    ck_ready;
  wire [287:0]   ck_bytes;
  wire [31:0]    ck_status;
  wire [255:0]   rd_data;
  wire [15:0]    wcb_busy;
  wire [3:0]     ev_ecc_corrected;
  wire [3:0]     ev_ecc_dropped;
  wire [3:0]     ev_crc;
  wire [3:0]     ev_overflow;

  // FIFO read ports of ports 2 and 3, by the rules of the csidma
  // specification (Receive front end): an entry stays until it is taken, a
  // payload word holds 1 to 4 bytes, and a long packet's header is followed
  // by payload words and its end entry, with no other entry between
  wire [1:0]  fifo_valid;
  wire [3:0]  fifo_kind;
  wire [5:0]  fifo_bytes;
  wire [63:0] fifo_data;

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
      reg        waiting;
      reg        in_packet;
      reg [1:0]  held_kind;
      reg [2:0]  held_bytes;
      reg [31:0] held_data;

      wire [1:0]  offered_kind = rxq_kind[2*lane +: 2];
      wire [1:0]  packet_kind = (offered_kind == 2'd2) ? 2'd2 : 2'd1;
      wire [1:0]  between_kind = (offered_kind == 2'd3) ? 2'd3 : 2'd0;
      wire [1:0]  kind = waiting ? held_kind : (in_packet ? packet_kind : between_kind);
      wire [2:0]  offered_bytes = rxq_bytes[3*lane +: 3];
      wire        out_of_range = (kind == 2'd1) & ((offered_bytes == 3'd0) | (offered_bytes > 3'd4));
      wire [2:0]  bytes = waiting ? held_bytes : (out_of_range ? 3'd4 : offered_bytes);
      wire [31:0] data = waiting ? held_data : rxq_data[32*lane +: 32];
      wire        valid = waiting | rxq_valid[lane];
      wire        taken = valid & rxq_ready[lane];

      assign fifo_valid[lane] = valid;
      assign fifo_kind[2*lane +: 2] = kind;
      assign fifo_bytes[3*lane +: 3] = bytes;
      assign fifo_data[32*lane +: 32] = data;

      always @(posedge clk) begin
        if (reset) begin
          waiting <= 1'b0;
          in_packet <= 1'b0;
        end else begin
          waiting <= valid & ~rxq_ready[lane];
          if (taken & (kind == 2'd0))
            in_packet <= 1'b1;
          if (taken & (kind == 2'd2))
            in_packet <= 1'b0;
        end
        held_kind <= kind;
        held_bytes <= bytes;
        held_data <= data;
      end
    end
  endgenerate

  wire           pk1_valid;
  wire [1:0]     pk1_kind;
  wire [3:0]     pk1_stream;
  wire [255:0]   pk1_data;
  wire [5:0]     pk1_bytes;
  wire           pk1_first;
  wire           pk1_last;
  wire [16:0]    pk1_line_bytes;
  wire [7:0]     pk1_flags;
  wire           pk1_ready;
  wire [15:0]    stream_ecc_high;
  wire [255:0]   stream_frame;

  csi_packer #(
    .NPORTS     (2),
    .FIRST_PORT (2)
  ) u_packer (
    .clk              (clk),
    .reset            (reset),
    .test_en          (1'b0),
    .rxq_valid        (fifo_valid),
    .rxq_ready        (rxq_ready),
    .rxq_kind         (fifo_kind),
    .rxq_bytes        (fifo_bytes),
    .rxq_data         (fifo_data),
    .cfg_unpack       (cfg_unpack),
    .pk_valid         (pk1_valid),
    .pk_ready         (pk1_ready),
    .pk_kind          (pk1_kind),
    .pk_stream        (pk1_stream),
    .pk_data          (pk1_data),
    .pk_bytes         (pk1_bytes),
    .pk_first         (pk1_first),
    .pk_last          (pk1_last),
    .pk_line_bytes    (pk1_line_bytes),
    .pk_flags         (pk1_flags),
    .ev_ecc_corrected (ev_ecc_corrected),
    .ev_ecc_dropped   (ev_ecc_dropped),
    .ev_crc           (ev_crc),
    .ev_overflow      (ev_overflow),
    .stream_ecc       (stream_ecc_high),
    .stream_frame     (stream_frame),
    .start_clear      ({start_clear_high, 8'd0})
  );

  wire         ag_req_valid;
  wire         ag_req_ready;
  wire [2:0]     ag_req_kind;
  wire [3:0]     ag_req_stream;
  wire         ag_req_slot;
  wire         ag_req_parity;
  wire [15:0]    start_set;
  wire [16:0]    ag_req_bytes;
  wire [7:0]     ag_req_flags;
  wire         ag_rsp_valid;
  wire         ag_rsp_accept;

  answer_model u_answers (
    .clk           (clk),
    .reset         (reset),
    .ag_req_valid  (ag_req_valid),
    .ag_req_ready  (ag_req_ready),
    .ag_req_kind   (ag_req_kind),
    .ag_rsp_valid  (ag_rsp_valid),
    .ag_rsp_accept (ag_rsp_accept),
    .ready_choice  (ready_choice),
    .answer_choice (answer_choice),
    .accept_choice (accept_choice)
  );

  wcb #(
    .PACKERS (2)
  ) u_wcb (
    .clk           (clk),
    .reset         (reset),
    .test_en       (1'b0),
    .pk_valid      ({pk1_valid, pk0_valid}),
    .pk_ready      ({pk1_ready, pk0_ready}),
    .pk_kind       ({pk1_kind, pk0_kind}),
    .pk_stream     ({pk1_stream, pk0_stream}),
    .pk_data       ({pk1_data, pk0_data}),
    .pk_bytes      ({pk1_bytes, pk0_bytes}),
    .pk_first      ({pk1_first, pk0_first}),
    .pk_last       ({pk1_last, pk0_last}),
    .pk_line_bytes ({pk1_line_bytes, pk0_line_bytes}),
    .pk_flags      ({pk1_flags, pk0_flags}),
    .ag_req_valid  (ag_req_valid),
    .ag_req_ready  (ag_req_ready),
    .ag_req_kind   (ag_req_kind),
    .ag_req_stream (ag_req_stream),
    .ag_req_slot   (ag_req_slot),
    .ag_req_parity (ag_req_parity),
    .start_set     (start_set),
    .ag_req_bytes  (ag_req_bytes),
    .ag_req_flags  (ag_req_flags),
    .ag_rsp_valid  (ag_rsp_valid),
    .ag_rsp_accept (ag_rsp_accept),
    .ag_rsp_record (ag_rsp_record),
    .ag_addr_ok    (ag_addr_ok),
    .stop_close    (stop_close),
    .stream_ecc    ({stream_ecc_high[15:8], stream_ecc_low}),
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

  // Front 1's state
  localparam [3:0] STAGE_LINE = 4'd2;
  localparam [3:0] STAGE_SLOT = 4'd3;
  localparam [3:0] STAGE_CLOSE_SLOT = 4'd9;
  localparam [1:0] ENTRY_FREE = 2'd0;
  localparam [1:0] ENTRY_FILLING = 2'd1;

  wire [31:0] entry_state = u_wcb.g_front[1].u_front.entry_state;
  wire [7:0]  stream_inside = u_wcb.g_front[1].u_front.stream_inside;
  wire [7:0]  pending_stream = u_wcb.g_front[1].u_front.pending_stream;
  wire [7:0]  item_stream_hit = u_wcb.g_front[1].u_front.item_stream_hit;
  wire        stage_holds = u_wcb.g_front[1].u_front.stage_holds;
  wire [3:0]  stage = u_wcb.g_front[1].u_front.stage;
  wire [3:0]  item_stream = u_wcb.g_front[1].u_front.item_stream;
  wire        item_fill_slot = u_wcb.g_front[1].u_front.item_fill_slot;
  wire [7:0]  busy = u_wcb.g_front[1].u_front.busy;

  reg  [7:0]  busy_without_filling;
  reg         filling_seen;
  integer     s;

  always @* begin
    for (s = 0; s < 8; s = s + 1) begin
      busy_without_filling[s] = stream_inside[s]
                              | pending_stream[s]
                              | ((entry_state[4*s +: 2] != ENTRY_FREE) & (entry_state[4*s +: 2] != ENTRY_FILLING))
                              | ((entry_state[4*s + 2 +: 2] != ENTRY_FREE) & (entry_state[4*s + 2 +: 2] != ENTRY_FILLING))
                              | (stage_holds & item_stream_hit[s]);
    end
  end

  wire [3:0] fill_entry = {item_stream[2:0], item_fill_slot};
  wire       fill_checked = (stage == STAGE_LINE) | (stage == STAGE_SLOT) | (stage == STAGE_CLOSE_SLOT);

  always @* begin
    filling_seen = fill_checked & (entry_state[2*fill_entry +: 2] == ENTRY_FILLING);
  end

  always @* begin
    assert (busy_without_filling == busy);
    assert (!filling_seen);
  end

endmodule
