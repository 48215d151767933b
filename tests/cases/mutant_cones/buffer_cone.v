`default_nettype none
// The buffer of csidma, as built or with another line byte count on the
// frame ends of packer 0 (OTHER_NUMBER 1) or on all its items (2)
module buffer_cone #(
  parameter OTHER_NUMBER = 0
) (
  input  wire              clk,
  input  wire              reset,
  input  wire [1:0]        pk_valid,
  output wire [1:0]        pk_ready_seen,
  input  wire [3:0]        pk_kind,
  input  wire [7:0]        pk_stream,
  input  wire [511:0]      pk_data,
  input  wire [11:0]       pk_bytes,
  input  wire [1:0]        pk_first,
  input  wire [1:0]        pk_last,
  input  wire [33:0]       pk_line_bytes,
  input  wire [15:0]       pk_flags,
  output wire [3:0]        ag_req_valid,
  input  wire [3:0]        ag_req_ready,
  output wire [11:0]       ag_req_kind,
  output wire [7:0]        ag_req_channel,
  output wire [3:0]        ag_req_slot,
  output wire [67:0]       ag_req_bytes,
  output wire [23:0]       ag_req_received,
  output wire [31:0]       ag_req_flags,
  output wire [15:0]       ag_req_queued,
  input  wire              ag_rsp_valid,
  input  wire              ag_rsp_accept,
  input  wire              ag_rsp_close,
  input  wire [3:0]        ag_rsp_stream,
  input  wire [143:0]      ag_rsp_record,
  input  wire [31:0]       ag_addr_ok,
  input  wire [15:0]       stop_close,
  input  wire [15:0]       stream_ecc,
  output wire [31:0]       ck_ready,
  output wire [287:0]      ck_bytes,
  output wire [31:0]       ck_status,
  input  wire              rd_valid,
  input  wire [4:0]        rd_entry,
  input  wire [2:0]        rd_beat,
  output wire [255:0]      rd_data,
  input  wire              ck_free_valid,
  input  wire [4:0]        ck_free_entry,
  output wire [15:0]       wcb_busy,
  input  wire [16:0]       other_line_bytes
);

  // The packer reads pk_ready only while it offers an item
  wire [1:0] pk_ready;

  assign pk_ready_seen = pk_ready & pk_valid;

  // Items of packer 0 that carry the other count
  wire other_count = ((OTHER_NUMBER == 1) & (pk_kind[1:0] == 2'd2)) | (OTHER_NUMBER == 2);

  wcb #(
    .PACKERS (2)
  ) u_wcb (
    .clk              (clk),
    .reset            (reset),
    .test_en          (1'b0),
    .pk_valid         (pk_valid),
    .pk_ready         (pk_ready),
    .pk_kind          (pk_kind),
    .pk_stream        (pk_stream),
    .pk_data          (pk_data),
    .pk_bytes         (pk_bytes),
    .pk_first         (pk_first),
    .pk_last          (pk_last),
    .pk_line_bytes    ({pk_line_bytes[33:17], other_count ? other_line_bytes : pk_line_bytes[16:0]}),
    .pk_flags         (pk_flags),
    .ag_req_valid     (ag_req_valid),
    .ag_req_ready     (ag_req_ready),
    .ag_req_kind      (ag_req_kind),
    .ag_req_channel   (ag_req_channel),
    .ag_req_slot      (ag_req_slot),
    .ag_req_bytes     (ag_req_bytes),
    .ag_req_received  (ag_req_received),
    .ag_req_flags     (ag_req_flags),
    .ag_req_queued    (ag_req_queued),
    .ag_rsp_valid     (ag_rsp_valid),
    .ag_rsp_accept    (ag_rsp_accept),
    .ag_rsp_close     (ag_rsp_close),
    .ag_rsp_stream    (ag_rsp_stream),
    .ag_rsp_record    (ag_rsp_record),
    .ag_addr_ok       (ag_addr_ok),
    .stop_close       (stop_close),
    .stream_ecc       (stream_ecc),
    .ck_ready         (ck_ready),
    .ck_bytes         (ck_bytes),
    .ck_status        (ck_status),
    .rd_valid         (rd_valid),
    .rd_entry         (rd_entry),
    .rd_beat          (rd_beat),
    .rd_data          (rd_data),
    .ck_free_valid    (ck_free_valid),
    .ck_free_entry    (ck_free_entry),
    .wcb_busy         (wcb_busy)
  );

endmodule
