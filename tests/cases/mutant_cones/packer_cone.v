`default_nettype none
// Packer 0 of csidma, with the rule of its FIFO read port that a payload word
// holds 1 to 4 bytes (csidma specification, Receive front end)
module packer_cone #(
  parameter BYTE_RULE = 1
) (
  input  wire         clk,
  input  wire         reset,
  input  wire [1:0]   rxq_valid,
  output wire [1:0]   rxq_ready,
  input  wire [3:0]   rxq_kind,
  input  wire [5:0]   rxq_bytes,
  input  wire [63:0]  rxq_data,
  input  wire [15:0]  cfg_unpack,
  output wire         pk_valid,
  input  wire         pk_ready,
  output wire [1:0]   pk_kind,
  output wire [3:0]   pk_stream,
  output wire [255:0] pk_data,
  output wire [5:0]   pk_bytes,
  output wire         pk_first,
  output wire         pk_last,
  output wire [16:0]  pk_line_bytes,
  output wire [7:0]   pk_flags,
  output wire [3:0]   ev_ecc_corrected,
  output wire [3:0]   ev_ecc_dropped,
  output wire [3:0]   ev_crc,
  output wire [3:0]   ev_overflow,
  output wire [15:0]  stream_ecc
);

  // Payload byte counts
  wire [5:0] legal_bytes;

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
      wire [1:0] kind = rxq_kind[2*lane +: 2];
      wire [2:0] bytes = rxq_bytes[3*lane +: 3];
      wire       out_of_range = (kind == 2'd1) & ((bytes == 3'd0) | (bytes > 3'd4));

      assign legal_bytes[3*lane +: 3] = (BYTE_RULE != 0) & out_of_range ? 3'd4 : bytes;
    end
  endgenerate

  csi_packer #(
    .NPORTS     (2),
    .FIRST_PORT (0)
  ) u_packer (
    .clk              (clk),
    .reset            (reset),
    .test_en          (1'b0),
    .rxq_valid        (rxq_valid),
    .rxq_ready        (rxq_ready),
    .rxq_kind         (rxq_kind),
    .rxq_bytes        (legal_bytes),
    .rxq_data         (rxq_data),
    .cfg_unpack       (cfg_unpack),
    .pk_valid         (pk_valid),
    .pk_ready         (pk_ready),
    .pk_kind          (pk_kind),
    .pk_stream        (pk_stream),
    .pk_data          (pk_data),
    .pk_bytes         (pk_bytes),
    .pk_first         (pk_first),
    .pk_last          (pk_last),
    .pk_line_bytes    (pk_line_bytes),
    .pk_flags         (pk_flags),
    .ev_ecc_corrected (ev_ecc_corrected),
    .ev_ecc_dropped   (ev_ecc_dropped),
    .ev_crc           (ev_crc),
    .ev_overflow      (ev_overflow),
    .stream_ecc       (stream_ecc)
  );

endmodule
