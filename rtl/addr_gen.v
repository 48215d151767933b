// Address generator. It binds a descriptor to each frame, accepts or drops
// each line by the room left in the buffer, gives each chunk its address and
// builds the frame's status record at close. One lane for each port serves
// that port's requests, so the four ports are served side by side. The lanes
// share the descriptor take, the two ports of the context RAM, which holds
// each stream's next line placement, and the answer to the buffer. Each of
// these goes to one lane a cycle, in round robin, except that a descriptor
// binding writes its placement at once.
module addr_gen (
  input  wire             clk,
  input  wire             reset,
  input  wire             test_en,

  // Configuration
  input  wire [15:0]      cfg_enable,
  input  wire [16*27-1:0] cfg_stride,
  input  wire [16*59-1:0] cfg_status_base,

  // Requests, the head of each port's queue
  input  wire [3:0]       ag_req_valid,
  output wire [3:0]       ag_req_ready,
  input  wire [4*3-1:0]   ag_req_kind,
  input  wire [4*2-1:0]   ag_req_channel,
  input  wire [3:0]       ag_req_slot,
  input  wire [4*17-1:0]  ag_req_bytes,
  input  wire [4*6-1:0]   ag_req_received,
  input  wire [4*8-1:0]   ag_req_flags,
  input  wire [15:0]      ag_req_queued,

  // Answers
  output reg              ag_rsp_valid,
  output reg              ag_rsp_accept,
  output reg              ag_rsp_close,
  output reg  [3:0]       ag_rsp_stream,
  output reg  [143:0]     ag_rsp_record,
  output wire [31:0]      ag_addr_ok,
  output wire [15:0]      stop_close,

  // Chunk addresses and frees from egress
  input  wire [4:0]       ck_addr_sel,
  output reg  [63:5]      ck_addr,
  input  wire             ck_free_valid,
  input  wire [4:0]       ck_free_entry,
  input  wire             ck_free_status,

  // Descriptor engine
  input  wire [15:0]      de_avail,
  output wire             take_valid,
  input  wire             take_ready,
  output reg  [3:0]       take_stream,
  input  wire             de_desc_valid,
  input  wire [3:0]       de_desc_stream,
  input  wire [63:5]      de_desc_buffer,
  input  wire [31:5]      de_desc_length,
  input  wire [15:0]      de_desc_index,
  input  wire [16*4-1:0]  de_ring_order,

  // Events and stream state
  output reg  [15:0]      ev_frame_done,
  output wire [15:0]      ev_frame_dropped,
  output wire [15:0]      ev_line_dropped,
  output wire [15:0]      st_frame_open,
  output wire [15:0]      ag_idle
);

  integer      i;

  wire [3:0]   take_request;
  wire [4*2-1:0] take_channel;
  wire [3:0]   take_grant;
  wire [3:0]   read_request;
  wire [4*3-1:0] read_entry;
  wire [3:0]   read_grant;
  wire [3:0]   write_request;
  wire [3:0]   write_now;
  wire [4*3-1:0] write_entry;
  wire [4*92-1:0] write_data;
  wire [3:0]   write_grant;
  wire [3:0]   rsp_request;
  wire [3:0]   rsp_grant;
  wire [3:0]   rsp_accept;
  wire [3:0]   rsp_close;
  wire [3:0]   rsp_bank;
  wire [4*2-1:0] rsp_channel;
  wire [4*144-1:0] rsp_record;
  wire [4*59-1:0] lane_addr;
  wire [91:0]  ctx_rd_data;

  // Lanes
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_lane
      localparam [1:0] PORT = p;

      addr_lane #(
        .PORT (PORT)
      ) u_lane (
        .clk               (clk),
        .reset             (reset),
        .test_en           (test_en),
        .cfg_enable        (cfg_enable[4*p +: 4]),
        .cfg_stride        (cfg_stride[4*27*p +: 4*27]),
        .cfg_status_base   (cfg_status_base[4*59*p +: 4*59]),
        .req_valid         (ag_req_valid[p]),
        .req_ready         (ag_req_ready[p]),
        .req_kind          (ag_req_kind[3*p +: 3]),
        .req_channel       (ag_req_channel[2*p +: 2]),
        .req_slot          (ag_req_slot[p]),
        .req_bytes         (ag_req_bytes[17*p +: 17]),
        .req_received      (ag_req_received[6*p +: 6]),
        .req_flags         (ag_req_flags[8*p +: 8]),
        .req_queued        (ag_req_queued[4*p +: 4]),
        .de_avail          (de_avail[4*p +: 4]),
        .de_ring_order     (de_ring_order[4*4*p +: 4*4]),
        .take_request      (take_request[p]),
        .take_channel      (take_channel[2*p +: 2]),
        .take_grant        (take_grant[p]),
        .desc_valid        (de_desc_valid & (de_desc_stream[3:2] == PORT)),
        .desc_channel      (de_desc_stream[1:0]),
        .desc_buffer       (de_desc_buffer),
        .desc_length       (de_desc_length),
        .desc_index        (de_desc_index),
        .ctx_read_request  (read_request[p]),
        .ctx_read_entry    (read_entry[3*p +: 3]),
        .ctx_read_grant    (read_grant[p]),
        .ctx_read_data     (ctx_rd_data),
        .ctx_write_request (write_request[p]),
        .ctx_write_now     (write_now[p]),
        .ctx_write_entry   (write_entry[3*p +: 3]),
        .ctx_write_data    (write_data[92*p +: 92]),
        .ctx_write_grant   (write_grant[p]),
        .rsp_request       (rsp_request[p]),
        .rsp_grant         (rsp_grant[p]),
        .rsp_accept        (rsp_accept[p]),
        .rsp_close         (rsp_close[p]),
        .rsp_bank          (rsp_bank[p]),
        .rsp_channel       (rsp_channel[2*p +: 2]),
        .rsp_record        (rsp_record[144*p +: 144]),
        .ck_addr_sel       (ck_addr_sel[2:0]),
        .ck_addr           (lane_addr[59*p +: 59]),
        .free_valid        (ck_free_valid & (ck_free_entry[4:3] == PORT)),
        .free_entry        (ck_free_entry[2:0]),
        .addr_ok           (ag_addr_ok[8*p +: 8]),
        .ev_frame_dropped  (ev_frame_dropped[4*p +: 4]),
        .ev_line_dropped   (ev_line_dropped[4*p +: 4]),
        .stop_close        (stop_close[4*p +: 4]),
        .st_frame_open     (st_frame_open[4*p +: 4]),
        .idle              (ag_idle[4*p +: 4])
      );
    end
  endgenerate

  // Round-robin picks, one-hot, from the lane after the last one served
  function [3:0] round_robin;
    input [3:0] request;
    input [3:0] last;
    reg   [3:0] upper;
    begin
      upper = request & ~((last << 1) - 4'd1);
      if (|upper)
        round_robin = upper & (~upper + 4'd1);
      else
        round_robin = request & (~request + 4'd1);
    end
  endfunction

  function [1:0] lane_number;
    input [3:0] select;
    integer     n;
    begin
      lane_number = 2'd0;
      for (n = 0; n < 4; n = n + 1)
        lane_number = lane_number | ({2{select[n]}} & n[1:0]);
    end
  endfunction

  // Descriptor take
  reg  [3:0]   take_last;
  wire [3:0]   take_pick = round_robin(take_request, take_last);
  wire [1:0]   take_lane = lane_number(take_pick);

  always @(*) begin
    take_stream = {take_lane, 2'd0};
    for (i = 0; i < 4; i = i + 1)
      take_stream[1:0] = take_stream[1:0] | ({2{take_pick[i]}} & take_channel[2*i +: 2]);
  end

  assign take_valid = |take_request;
  assign take_grant = take_ready ? take_pick : 4'd0;

  always @(posedge clk) begin
    if (reset)
      take_last <= 4'd1;
    else if (take_valid & take_ready)
      take_last <= take_pick;
  end

  // Context RAM, one placement entry a stream at the even address. The odd
  // addresses are not used. At most one lane binds in a cycle, since
  // descriptors come one a cycle, and its write goes first.
  reg  [3:0]   read_last;
  reg  [3:0]   write_last;
  wire [3:0]   read_pick = round_robin(read_request, read_last);
  wire [3:0]   write_pick = (|write_now) ? write_now : round_robin(write_request, write_last);
  wire         ctx_read = |read_request;
  wire         ctx_write = |write_request;
  reg  [2:0]   read_entry_picked;
  reg  [2:0]   write_entry_picked;
  reg  [91:0]  write_selected;

  assign read_grant = read_pick;
  assign write_grant = write_pick;

  always @(*) begin
    read_entry_picked = 3'd0;
    write_entry_picked = 3'd0;
    write_selected = 92'd0;
    for (i = 0; i < 4; i = i + 1) begin
      read_entry_picked = read_entry_picked | ({3{read_pick[i]}} & read_entry[3*i +: 3]);
      write_entry_picked = write_entry_picked | ({3{write_pick[i]}} & write_entry[3*i +: 3]);
      write_selected = write_selected | ({92{write_pick[i]}} & write_data[92*i +: 92]);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      read_last <= 4'd1;
      write_last <= 4'd1;
    end else begin
      if (ctx_read)
        read_last <= read_pick;
      if (ctx_write)
        write_last <= write_pick;
    end
  end

  // Writes are registered, to keep the adders and the pick off the macro's
  // setup. A lane reads an entry two cycles after its write at the earliest.
  reg          ctx_write_held;
  reg  [4:0]   ctx_write_address;
  reg  [91:0]  ctx_write_data;
  wire         ctx_hold_clk;

  always @(posedge clk) begin
    if (reset)
      ctx_write_held <= 1'b0;
    else
      ctx_write_held <= ctx_write;
  end

  clock_gate u_ctx_hold_gate (
    .clk       (clk),
    .enable    (ctx_write),
    .test_en   (test_en),
    .gated_clk (ctx_hold_clk)
  );

  always @(posedge ctx_hold_clk) begin
    ctx_write_address <= {lane_number(write_pick), write_entry_picked};
    ctx_write_data <= write_selected;
  end

  ctx_ram u_ctx (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (ctx_write_held),
    .wr_addr (ctx_write_address),
    .wr_data (ctx_write_data),
    .rd_en   (ctx_read),
    .rd_addr ({lane_number(read_pick), read_entry_picked}),
    .rd_data (ctx_rd_data)
  );

  // Answers. The record of an accepted close is written into its bank in
  // the answer cycle, and the buffer's bank arbitration needs records to
  // one bank at least three cycles apart, so such an answer waits two
  // cycles after the last record to its bank.
  reg  [3:0]   rsp_last;
  reg  [1:0]   bank0_gap;
  reg  [1:0]   bank1_gap;
  wire [3:0]   rsp_writes = rsp_close & rsp_accept;
  wire [3:0]   rsp_blocked = rsp_writes & ((~rsp_bank & {4{bank0_gap != 2'd0}}) | (rsp_bank & {4{bank1_gap != 2'd0}}));
  wire [3:0]   rsp_eligible = rsp_request & ~rsp_blocked;
  wire [3:0]   rsp_pick = round_robin(rsp_eligible, rsp_last);
  wire         rsp_any = |rsp_eligible;
  wire         record_granted = |(rsp_pick & rsp_writes);
  wire         record_bank = |(rsp_pick & rsp_bank);

  assign rsp_grant = rsp_pick;

  always @(posedge clk) begin
    if (reset) begin
      rsp_last <= 4'd1;
      bank0_gap <= 2'd0;
      bank1_gap <= 2'd0;
      ag_rsp_valid <= 1'b0;
      ag_rsp_accept <= 1'b0;
      ag_rsp_close <= 1'b0;
    end else begin
      if (rsp_any)
        rsp_last <= rsp_pick;
      if (record_granted & ~record_bank)
        bank0_gap <= 2'd2;
      else if (bank0_gap != 2'd0)
        bank0_gap <= bank0_gap - 2'd1;
      if (record_granted & record_bank)
        bank1_gap <= 2'd2;
      else if (bank1_gap != 2'd0)
        bank1_gap <= bank1_gap - 2'd1;
      ag_rsp_valid <= rsp_any;
      ag_rsp_accept <= |(rsp_pick & rsp_accept);
      ag_rsp_close <= |(rsp_pick & rsp_close);
    end
  end

  reg  [1:0]   rsp_channel_picked;

  always @(*) begin
    rsp_channel_picked = 2'd0;
    for (i = 0; i < 4; i = i + 1)
      rsp_channel_picked = rsp_channel_picked | ({2{rsp_pick[i]}} & rsp_channel[2*i +: 2]);
  end

  always @(posedge clk) begin
    if (rsp_any)
      ag_rsp_stream <= {lane_number(rsp_pick), rsp_channel_picked};
  end

  // The granted lane holds its record for the cycle after the grant
  always @(*) begin
    ag_rsp_record = rsp_record[144*ag_rsp_stream[3:2] +: 144];
  end

  // Chunk addresses by entry: lane, then the entry within it
  always @(*) begin
    ck_addr = lane_addr[59*ck_addr_sel[4:3] +: 59];
  end

  // Frame done
  always @(posedge clk) begin
    if (reset)
      ev_frame_done <= 16'd0;
    else
      ev_frame_done <= (ck_free_valid & ck_free_status) ? (16'd1 << ck_free_entry[4:1]) : 16'd0;
  end

endmodule
