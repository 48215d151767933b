// Packer for NPORTS adjacent camera ports, from FIRST_PORT on. Each port has
// its own lane, which unpacks its lines and builds 256-bit beats, and the lanes
// take turns at one registered output that carries beats, frame starts, frame
// ends and dropped lines. A stalled output stalls the lanes and through them
// the receive FIFOs, which then overflow as the front ends decide.
module csi_packer #(
  parameter NPORTS = 2,
  parameter FIRST_PORT = 0
) (
  input  wire                clk,
  input  wire                reset,
  input  wire                test_en,
  input  wire [NPORTS-1:0]   rxq_valid,
  output wire [NPORTS-1:0]   rxq_ready,
  input  wire [2*NPORTS-1:0] rxq_kind,
  input  wire [3*NPORTS-1:0] rxq_bytes,
  input  wire [32*NPORTS-1:0] rxq_data,
  input  wire [15:0]         cfg_unpack,
  output reg                 pk_valid,
  input  wire                pk_ready,
  output reg  [1:0]          pk_kind,
  output reg  [3:0]          pk_stream,
  output reg  [255:0]        pk_data,
  output reg  [5:0]          pk_bytes,
  output reg                 pk_first,
  output reg                 pk_last,
  output wire [16:0]         pk_line_bytes,
  output reg  [7:0]          pk_flags,
  output wire [3:0]          ev_ecc_corrected,
  output wire [3:0]          ev_ecc_dropped,
  output wire [3:0]          ev_crc,
  output wire [3:0]          ev_overflow,
  output wire [15:0]         stream_ecc
);

  localparam [1:0] FIRST = FIRST_PORT[1:0];

  // Other packers' streams are read there
  wire [15:0] unused_unpack;

  assign unused_unpack = cfg_unpack;

  // Lane outputs
  wire [NPORTS-1:0]     length_request;
  wire [NPORTS-1:0]     length_raw12;
  wire [16*NPORTS-1:0]  length_word_count;
  wire [NPORTS-1:0]     offer_valid;
  wire [2*NPORTS-1:0]   offer_kind;
  wire [2*NPORTS-1:0]   offer_channel;
  wire [256*NPORTS-1:0] offer_data;
  wire [6*NPORTS-1:0]   offer_bytes;
  wire [NPORTS-1:0]     offer_first;
  wire [NPORTS-1:0]     offer_last;
  wire [17*NPORTS-1:0]  offer_number;
  wire [8*NPORTS-1:0]   offer_flags;
  wire [NPORTS-1:0]     lane_ecc_corrected;
  wire [NPORTS-1:0]     lane_ecc_dropped;
  wire [NPORTS-1:0]     lane_crc;
  wire [NPORTS-1:0]     lane_overflow;
  reg  [NPORTS-1:0]     length_granted;
  reg  [NPORTS-1:0]     grant;
  wire [NPORTS-1:0]     taken;

  // Shared line-length multiplier, lowest lane first
  reg         length_start;
  reg  [1:0]  length_start_tag;
  reg         length_start_raw12;
  reg  [15:0] length_start_count;
  wire        length_done;
  wire [1:0]  length_tag;
  wire [16:0] length_bytes;
  integer     lane;

  always @(*) begin
    length_granted = {NPORTS{1'b0}};
    length_start = 1'b0;
    length_start_tag = 2'd0;
    length_start_raw12 = 1'b0;
    length_start_count = 16'd0;
    for (lane = NPORTS - 1; lane >= 0; lane = lane - 1) begin
      if (length_request[lane]) begin
        length_granted = {NPORTS{1'b0}};
        length_granted[lane] = 1'b1;
        length_start = 1'b1;
        length_start_tag = lane[1:0];
        length_start_raw12 = length_raw12[lane];
        length_start_count = length_word_count[16*lane +: 16];
      end
    end
  end

  csi_line_length u_line_length (
    .clk        (clk),
    .reset      (reset),
    .start      (length_start),
    .start_tag  (length_start_tag),
    .raw12      (length_start_raw12),
    .word_count (length_start_count),
    .done       (length_done),
    .done_tag   (length_tag),
    .line_bytes (length_bytes)
  );

  // Lanes
  genvar index;
  generate
    for (index = 0; index < NPORTS; index = index + 1) begin : g_lane
      csi_packer_lane #(
        .LANE (index)
      ) u_lane (
        .clk               (clk),
        .reset             (reset),
        .test_en           (test_en),
        .rxq_valid         (rxq_valid[index]),
        .rxq_ready         (rxq_ready[index]),
        .rxq_kind          (rxq_kind[2*index +: 2]),
        .rxq_bytes         (rxq_bytes[3*index +: 3]),
        .rxq_data          (rxq_data[32*index +: 32]),
        .cfg_unpack        (cfg_unpack[4*(FIRST_PORT+index) +: 4]),
        .length_request    (length_request[index]),
        .length_raw12      (length_raw12[index]),
        .length_word_count (length_word_count[16*index +: 16]),
        .length_granted    (length_granted[index]),
        .length_done       (length_done),
        .length_tag        (length_tag),
        .length_bytes      (length_bytes),
        .offer_valid       (offer_valid[index]),
        .offer_kind        (offer_kind[2*index +: 2]),
        .offer_channel     (offer_channel[2*index +: 2]),
        .offer_data        (offer_data[256*index +: 256]),
        .offer_bytes       (offer_bytes[6*index +: 6]),
        .offer_first       (offer_first[index]),
        .offer_last        (offer_last[index]),
        .offer_number      (offer_number[17*index +: 17]),
        .offer_flags       (offer_flags[8*index +: 8]),
        .offer_taken       (taken[index]),
        .ev_ecc_corrected  (lane_ecc_corrected[index]),
        .ev_ecc_dropped    (lane_ecc_dropped[index]),
        .ev_crc            (lane_crc[index]),
        .ev_overflow       (lane_overflow[index]),
        .channel_ecc       (stream_ecc[4*(FIRST_PORT+index) +: 4])
      );

      assign ev_ecc_corrected[FIRST_PORT+index] = lane_ecc_corrected[index];
      assign ev_ecc_dropped[FIRST_PORT+index] = lane_ecc_dropped[index];
      assign ev_crc[FIRST_PORT+index] = lane_crc[index];
      assign ev_overflow[FIRST_PORT+index] = lane_overflow[index];
    end

    for (index = 0; index < 4; index = index + 1) begin : g_other_port
      if (index < FIRST_PORT || index >= FIRST_PORT + NPORTS) begin : g_unused
        assign ev_ecc_corrected[index] = 1'b0;
        assign ev_ecc_dropped[index] = 1'b0;
        assign ev_crc[index] = 1'b0;
        assign ev_overflow[index] = 1'b0;
        assign stream_ecc[4*index +: 4] = 4'd0;
      end
    end
  endgenerate

  // Round robin from the lane after the last one served
  reg [1:0] last_served;
  reg       found;

  always @(*) begin
    grant = {NPORTS{1'b0}};
    found = 1'b0;
    for (lane = 0; lane < NPORTS; lane = lane + 1) begin
      if (!found && offer_valid[lane] && lane > last_served) begin
        grant[lane] = 1'b1;
        found = 1'b1;
      end
    end
    for (lane = 0; lane < NPORTS; lane = lane + 1) begin
      if (!found && offer_valid[lane] && lane <= last_served) begin
        grant[lane] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // Output register
  wire load;

  assign load = (!pk_valid || pk_ready) && offer_valid != {NPORTS{1'b0}};
  assign taken = grant & {NPORTS{load}};

  reg  [1:0]   chosen_kind;
  reg  [3:0]   chosen_stream;
  reg  [255:0] chosen_data;
  reg  [5:0]   chosen_bytes;
  reg          chosen_first;
  reg          chosen_last;
  reg  [16:0]  chosen_number;
  reg  [7:0]   chosen_flags;
  reg  [1:0]   chosen_lane;
  reg  [255:0] byte_mask;
  integer      dword;

  always @(*) begin
    chosen_kind = 2'd0;
    chosen_stream = 4'd0;
    chosen_data = 256'd0;
    chosen_bytes = 6'd0;
    chosen_first = 1'b0;
    chosen_last = 1'b0;
    chosen_number = 17'd0;
    chosen_flags = 8'd0;
    chosen_lane = 2'd0;
    for (lane = 0; lane < NPORTS; lane = lane + 1) begin
      if (grant[lane]) begin
        chosen_kind = offer_kind[2*lane +: 2];
        chosen_stream = {FIRST + lane[1:0], offer_channel[2*lane +: 2]};
        chosen_data = offer_data[256*lane +: 256];
        chosen_bytes = offer_bytes[6*lane +: 6];
        chosen_first = offer_first[lane];
        chosen_last = offer_last[lane];
        chosen_number = offer_number[17*lane +: 17];
        chosen_flags = offer_flags[8*lane +: 8];
        chosen_lane = lane[1:0];
      end
    end
  end

  // Bytes past the end of a short beat go out as zeros, by whole dwords
  // because only the last dword of a line can be partial and it arrives zero-filled
  always @(*) begin
    for (dword = 0; dword < 8; dword = dword + 1) begin
      byte_mask[32*dword +: 32] = ({26'd0, chosen_bytes} > 4 * dword) ? 32'hFFFF_FFFF : 32'h0000_0000;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pk_valid <= 1'b0;
      last_served <= 2'd0;
    end else if (load) begin
      pk_valid <= 1'b1;
      last_served <= chosen_lane;
    end else if (pk_ready) begin
      pk_valid <= 1'b0;
    end
  end

  reg [16:0] pk_number;

  always @(posedge clk) begin
    if (load) begin
      pk_kind <= chosen_kind;
      pk_stream <= chosen_stream;
      pk_bytes <= chosen_bytes;
      pk_first <= chosen_first;
      pk_last <= chosen_last;
      pk_number <= chosen_number;
      pk_flags <= chosen_flags;
    end
  end

  assign pk_line_bytes = pk_number;

  wire data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .test_en   (test_en),
    .gated_clk (data_clk)
  );

  always @(posedge data_clk) begin
    pk_data <= chosen_data & byte_mask;
  end

endmodule
