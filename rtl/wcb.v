// Write-combining buffer. Each packer has a front end whose stage register
// holds one item and doubles as the beat's write stage. The two banks of four
// 64-bit lanes take one beat each a cycle, a frame record from the address
// generator's answer first, then one of the write stages. The read port for
// egress takes two cycles: the macro read, then the bank or write-stage
// select into the output register.
module wcb #(
  parameter PACKERS = 2
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   test_en,

  // Packer channels
  input  wire [PACKERS-1:0]     pk_valid,
  output wire [PACKERS-1:0]     pk_ready,
  input  wire [PACKERS*2-1:0]   pk_kind,
  input  wire [PACKERS*4-1:0]   pk_stream,
  input  wire [PACKERS*256-1:0] pk_data,
  input  wire [PACKERS*6-1:0]   pk_bytes,
  input  wire [PACKERS-1:0]     pk_first,
  input  wire [PACKERS-1:0]     pk_last,
  input  wire [PACKERS*17-1:0]  pk_line_bytes,
  input  wire [PACKERS*8-1:0]   pk_flags,

  // Address generator, one request queue per port
  output wire [3:0]             ag_req_valid,
  input  wire [3:0]             ag_req_ready,
  output wire [4*3-1:0]         ag_req_kind,
  output wire [4*2-1:0]         ag_req_channel,
  output wire [3:0]             ag_req_slot,
  output wire [4*17-1:0]        ag_req_bytes,
  output wire [4*6-1:0]         ag_req_received,
  output wire [4*8-1:0]         ag_req_flags,
  output wire [15:0]            ag_req_queued,
  input  wire                   ag_rsp_valid,
  input  wire                   ag_rsp_accept,
  input  wire                   ag_rsp_close,
  input  wire [3:0]             ag_rsp_stream,
  input  wire [143:0]           ag_rsp_record,
  input  wire [31:0]            ag_addr_ok,
  input  wire [15:0]            stop_close,
  input  wire [15:0]            stream_ecc,

  // Egress
  output wire [31:0]            ck_ready,
  output wire [32*9-1:0]        ck_bytes,
  output wire [31:0]            ck_status,
  input  wire                   rd_valid,
  input  wire [4:0]             rd_entry,
  input  wire [2:0]             rd_beat,
  output wire [255:0]           rd_data,
  input  wire                   ck_free_valid,
  input  wire [4:0]             ck_free_entry,

  output wire [15:0]            wcb_busy
);

  integer k;

  wire [PACKERS-1:0]     req_valid;
  wire [PACKERS*3-1:0]   req_kind;
  wire [PACKERS*4-1:0]   req_stream;
  wire [PACKERS-1:0]     req_slot;
  wire [PACKERS*17-1:0]  req_bytes;
  wire [PACKERS*6-1:0]   req_received;
  wire [PACKERS*8-1:0]   req_flags;
  wire [PACKERS-1:0]     req_taken;
  wire [PACKERS-1:0]     rsp_route;
  wire                   rsp_close = ag_rsp_close;
  wire [3:0]             rsp_stream = ag_rsp_stream;

  wire [PACKERS-1:0]     write_request;
  wire [PACKERS-1:0]     write_waiting;
  wire [PACKERS-1:0]     write_late;
  wire [PACKERS-1:0]     record_write;
  wire [PACKERS-1:0]     record_bank;
  wire [PACKERS-1:0]     write_bank;
  wire [PACKERS*7-1:0]   write_address;
  wire [PACKERS*256-1:0] write_data;
  wire [PACKERS-1:0]     write_grant;
  wire [PACKERS-1:0]     forward_valid;
  wire [PACKERS*8-1:0]   forward_index;

  // Front ends, one per packer, over the same ports as their packers
  genvar packer;
  generate
    for (packer = 0; packer < PACKERS; packer = packer + 1) begin : g_front
      localparam FIRST = (4 * packer + PACKERS - 1) / PACKERS;
      localparam NEXT = (4 * (packer + 1) + PACKERS - 1) / PACKERS;
      localparam COUNT = NEXT - FIRST;

      wcb_front #(
        .FIRST_PORT (FIRST),
        .NPORTS     (COUNT)
      ) u_front (
        .clk           (clk),
        .reset         (reset),
        .test_en       (test_en),
        .pk_valid      (pk_valid[packer]),
        .pk_ready      (pk_ready[packer]),
        .pk_kind       (pk_kind[2*packer +: 2]),
        .pk_stream     (pk_stream[4*packer +: 4]),
        .pk_data       (pk_data[256*packer +: 256]),
        .pk_bytes      (pk_bytes[6*packer +: 6]),
        .pk_first      (pk_first[packer]),
        .pk_last       (pk_last[packer]),
        .pk_line_bytes (pk_line_bytes[17*packer +: 17]),
        .pk_flags      (pk_flags[8*packer +: 8]),
        .req_valid     (req_valid[packer]),
        .req_kind      (req_kind[3*packer +: 3]),
        .req_stream    (req_stream[4*packer +: 4]),
        .req_slot      (req_slot[packer]),
        .req_bytes     (req_bytes[17*packer +: 17]),
        .req_received  (req_received[6*packer +: 6]),
        .req_flags     (req_flags[8*packer +: 8]),
        .req_taken     (req_taken[packer]),
        .rsp_valid     (rsp_route[packer]),
        .rsp_close     (rsp_close),
        .rsp_stream    (rsp_stream),
        .rsp_accept    (ag_rsp_accept),
        .record_write  (record_write[packer]),
        .record_bank   (record_bank[packer]),
        .write_request (write_request[packer]),
        .write_waiting (write_waiting[packer]),
        .write_late    (write_late[packer]),
        .write_bank    (write_bank[packer]),
        .write_address (write_address[7*packer +: 7]),
        .write_data    (write_data[256*packer +: 256]),
        .write_grant   (write_grant[packer]),
        .forward_valid (forward_valid[packer]),
        .forward_index (forward_index[8*packer +: 8]),
        .stop_close    (stop_close[4*FIRST +: 4*COUNT]),
        .stop_ecc      (stream_ecc[4*FIRST +: 4*COUNT]),
        .addr_ok       (ag_addr_ok[8*FIRST +: 8*COUNT]),
        .free_valid    (ck_free_valid),
        .free_entry    (ck_free_entry),
        .ready         (ck_ready[8*FIRST +: 8*COUNT]),
        .bytes         (ck_bytes[72*FIRST +: 72*COUNT]),
        .status        (ck_status[8*FIRST +: 8*COUNT]),
        .busy          (wcb_busy[4*FIRST +: 4*COUNT])
      );
    end
  endgenerate

  // Requests to the address generator
  wcb_request_channel #(
    .PACKERS (PACKERS)
  ) u_requests (
    .clk             (clk),
    .reset           (reset),
    .test_en         (test_en),
    .req_valid       (req_valid),
    .req_kind        (req_kind),
    .req_stream      (req_stream),
    .req_slot        (req_slot),
    .req_bytes       (req_bytes),
    .req_received    (req_received),
    .req_flags       (req_flags),
    .req_taken       (req_taken),
    .rsp_route       (rsp_route),
    .ag_req_valid    (ag_req_valid),
    .ag_req_ready    (ag_req_ready),
    .ag_req_kind     (ag_req_kind),
    .ag_req_channel  (ag_req_channel),
    .ag_req_slot     (ag_req_slot),
    .ag_req_bytes    (ag_req_bytes),
    .ag_req_received (ag_req_received),
    .ag_req_flags    (ag_req_flags),
    .ag_req_queued   (ag_req_queued),
    .ag_rsp_valid    (ag_rsp_valid),
    .ag_rsp_stream   (ag_rsp_stream[3:2])
  );

  // Frame records. Records to one bank come at least three cycles apart and
  // the record is only valid in its answer cycle, so it takes its bank in
  // that cycle.
  // It needs no forwarding entry, because its chunk shows ready only after
  // the write edge, and egress registers the ready flags, picks and commits
  // before its first read, three cycles after it sees one.
  wire         record_valid = |record_write;
  wire         record_slot = |(record_write & record_bank);
  wire         record0 = record_valid & ~record_slot;
  wire         record1 = record_valid & record_slot;
  wire [6:0]   record_address = {rsp_stream, 3'd0};

  // Bank arbitration
  wcb_write_arbiter #(
    .PACKERS (PACKERS)
  ) u_arbiter (
    .request (write_request),
    .waiting (write_waiting),
    .late    (write_late),
    .bank    (write_bank),
    .taken   ({record1, record0}),
    .grant   (write_grant)
  );

  // Write ports of both banks, a flat AND-OR over the record and the
  // granted stages
  wire [PACKERS-1:0] bank0_grant = write_grant & ~write_bank;
  wire [PACKERS-1:0] bank1_grant = write_grant & write_bank;

  reg  [6:0]   bank0_address;
  reg  [6:0]   bank1_address;
  reg  [255:0] bank0_write;
  reg  [255:0] bank1_write;

  always @* begin
    bank0_address = {7{record0}} & record_address;
    bank1_address = {7{record1}} & record_address;
    bank0_write = {256{record0}} & {112'd0, ag_rsp_record};
    bank1_write = {256{record1}} & {112'd0, ag_rsp_record};
    for (k = 0; k < PACKERS; k = k + 1) begin
      bank0_address = bank0_address | ({7{bank0_grant[k]}} & write_address[7*k +: 7]);
      bank1_address = bank1_address | ({7{bank1_grant[k]}} & write_address[7*k +: 7]);
      bank0_write = bank0_write | ({256{bank0_grant[k]}} & write_data[256*k +: 256]);
      bank1_write = bank1_write | ({256{bank1_grant[k]}} & write_data[256*k +: 256]);
    end
  end

  // Banks: bank 0 holds slot 0 of every stream, bank 1 slot 1
  wire [255:0] bank0_read;
  wire [255:0] bank1_read;
  wire [6:0]   read_address = {rd_entry[4:1], rd_beat};

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wcb_ram u_bank0 (
        .clk     (clk),
        .test_en (test_en),
        .wr_en   (record0 | (|bank0_grant)),
        .wr_addr (bank0_address),
        .wr_data (bank0_write[64*lane +: 64]),
        .rd_en   (rd_valid & ~rd_entry[0]),
        .rd_addr (read_address),
        .rd_data (bank0_read[64*lane +: 64])
      );

      wcb_ram u_bank1 (
        .clk     (clk),
        .test_en (test_en),
        .wr_en   (record1 | (|bank1_grant)),
        .wr_addr (bank1_address),
        .wr_data (bank1_write[64*lane +: 64]),
        .rd_en   (rd_valid & rd_entry[0]),
        .rd_addr (read_address),
        .rd_data (bank1_read[64*lane +: 64])
      );
    end
  endgenerate

  // Read port
  wcb_read_port #(
    .PACKERS (PACKERS)
  ) u_read (
    .clk           (clk),
    .reset         (reset),
    .rd_valid      (rd_valid),
    .rd_entry      (rd_entry),
    .rd_beat       (rd_beat),
    .bank0_data    (bank0_read),
    .bank1_data    (bank1_read),
    .forward_valid (forward_valid),
    .forward_index (forward_index),
    .forward_data  (write_data),
    .rd_data       (rd_data)
  );

endmodule
