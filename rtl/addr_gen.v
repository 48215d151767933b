// Address generator. It binds a descriptor to each frame, accepts or drops
// each line by the room left in the buffer, gives each chunk its address and
// builds the frame's status record at close. Requests are served one at a
// time, so a line's context read always follows the previous line's
// write-back. Frame starts wait as flags beside the request queue and are
// served when the queue is empty, or ahead of a queued request that the
// front end sent after the start, which it marks by the stream's parity.
// Each stream has two context RAM entries, the next line's placement and the
// frame's number, index and status address, and keeps its stride and record
// counts in clock-gated flops.
module addr_gen (
  input  wire             clk,
  input  wire             reset,
  input  wire             test_en,

  // Configuration
  input  wire [15:0]      cfg_enable,
  input  wire [16*27-1:0] cfg_stride,
  input  wire [16*59-1:0] cfg_status_base,

  // Requests from the buffer
  input  wire             ag_req_valid,
  output wire             ag_req_ready,
  input  wire [2:0]       ag_req_kind,
  input  wire [3:0]       ag_req_stream,
  input  wire             ag_req_slot,
  input  wire [16:0]      ag_req_bytes,
  input  wire [7:0]       ag_req_flags,
  input  wire             ag_req_parity,
  output reg              ag_rsp_valid,
  output reg              ag_rsp_accept,
  output wire [143:0]     ag_rsp_record,
  output reg  [31:0]      ag_addr_ok,
  output reg  [15:0]      stop_close,

  // Frame starts and the packers' frame numbers
  input  wire [15:0]      start_set,
  input  wire [16*16-1:0] start_frame,
  output wire [15:0]      start_clear,

  // Chunk addresses and frees from egress
  input  wire [4:0]       ck_addr_sel,
  output wire [63:5]      ck_addr,
  input  wire             ck_free_valid,
  input  wire [4:0]       ck_free_entry,
  input  wire             ck_free_status,

  // Descriptor engine
  input  wire [15:0]      de_avail,
  output wire             take_valid,
  input  wire             take_ready,
  output wire [3:0]       take_stream,
  input  wire             de_desc_valid,
  input  wire [3:0]       de_desc_stream,
  input  wire [63:5]      de_desc_buffer,
  input  wire [31:5]      de_desc_length,
  input  wire [15:0]      de_desc_index,
  input  wire [16*4-1:0]  de_ring_order,

  // Events and stream state
  output reg  [15:0]      ev_frame_done,
  output reg  [15:0]      ev_frame_dropped,
  output reg  [15:0]      ev_line_dropped,
  output reg  [15:0]      st_frame_open,
  output reg  [15:0]      ag_idle
);

  localparam [2:0] KIND_FRAME_START = 3'd0;
  localparam [2:0] KIND_LINE_OPEN = 3'd1;
  localparam [2:0] KIND_CHUNK_OPEN = 3'd2;
  localparam [2:0] KIND_LINE_END = 3'd3;
  localparam [2:0] KIND_FRAME_CLOSE = 3'd4;

  localparam [3:0] STATE_IDLE = 4'd0;
  localparam [3:0] STATE_READ = 4'd1;
  localparam [3:0] STATE_START = 4'd2;
  localparam [3:0] STATE_TAKE = 4'd3;
  localparam [3:0] STATE_WAIT_DESC = 4'd4;
  localparam [3:0] STATE_BIND_LOW = 4'd5;
  localparam [3:0] STATE_BIND_WRITE = 4'd6;
  localparam [3:0] STATE_LINE_LOAD = 4'd7;
  localparam [3:0] STATE_LINE_CHECK = 4'd8;
  localparam [3:0] STATE_LINE_ADVANCE = 4'd9;
  localparam [3:0] STATE_CHUNK_WRITE = 4'd10;
  localparam [3:0] STATE_CHUNK_STEP = 4'd11;
  localparam [3:0] STATE_LINE_END = 4'd12;
  localparam [3:0] STATE_CLOSE = 4'd13;

  // Context entries of a stream
  localparam ENTRY_PLACE = 1'b0;
  localparam ENTRY_FRAME = 1'b1;

  // One chunk is 256 bytes, 8 in units of 32 bytes
  localparam [26:0] CHUNK_STEP = 27'd8;

  reg  [3:0]   state;
  reg  [2:0]   req_kind;
  reg  [3:0]   req_stream;
  reg  [15:0]  req_select;
  reg          req_slot;
  reg  [15:0]  req_frame;
  reg  [16:0]  req_bytes;
  reg  [7:0]   req_flags;

  reg  [15:0]  frame_open;

  reg  [3:0]   line_active;
  reg  [4*2-1:0] line_channel;

  reg  [63:5]  work_base;
  reg  [31:5]  work_step;
  reg  [26:0]  work_room;
  reg          work_exhausted;
  reg  [31:0]  work_written;
  reg  [31:0]  work_bytes;
  reg  [31:0]  work_dropped;
  reg  [3:0]   work_flags;
  reg          work_open;
  reg          work_enable;
  reg          work_available;
  reg          work_line;
  reg  [14:0]  work_mask;
  reg  [15:0]  work_frame;
  reg  [15:0]  work_index;
  reg          check_accept;
  reg          check_overrun;
  reg  [63:5]  selected_status_base;
  reg  [3:0]   ring_order;

  integer      i;

  wire         request_taken = ag_req_valid & ag_req_ready;
  wire [1:0]   port = req_stream[3:2];
  wire         busy = (state != STATE_IDLE);

  wire [26:0]  stride_out;
  wire [99:0]  count_out;
  wire [63:5]  sum;
  wire [91:0]  ctx_rd_data;
  wire [63:5]  cursor_out;

  // Frame starts waiting, and the parity of the starts taken so far. A
  // queued request whose parity differs from its stream's waits for the
  // start. Otherwise the queue goes first, and the lowest waiting stream is
  // taken when the queue is empty.
  reg  [15:0]  start_due;
  reg  [15:0]  start_parity;
  reg  [3:0]   start_stream;

  wire [15:0]  head_select = 16'd1 << ag_req_stream;
  wire         head_waits = ag_req_valid & (ag_req_parity != |(start_parity & head_select));
  wire [15:0]  due_first = start_due & (~start_due + 16'd1);
  wire [15:0]  start_pick = head_waits ? head_select : ag_req_valid ? 16'd0 : due_first;
  wire         start_taken = (state == STATE_IDLE) & (|start_pick);

  always @(*) begin
    start_stream = 4'd0;
    for (i = 0; i < 16; i = i + 1)
      start_stream = start_stream | ({4{start_pick[i]}} & i[3:0]);
  end

  always @(posedge clk) begin
    if (reset) begin
      start_due <= 16'd0;
      start_parity <= 16'd0;
    end else begin
      start_due <= (start_due & ~(start_taken ? start_pick : 16'd0)) | start_set;
      if (start_taken)
        start_parity <= start_parity ^ start_pick;
    end
  end

  // Request register
  assign ag_req_ready = (state == STATE_IDLE) & ~head_waits;

  always @(posedge clk) begin
    if (request_taken) begin
      req_kind <= ag_req_kind;
      req_stream <= ag_req_stream;
      req_select <= head_select;
      req_slot <= ag_req_slot;
      req_bytes <= ag_req_bytes;
      req_flags <= ag_req_flags;
    end else if (start_taken) begin
      req_kind <= KIND_FRAME_START;
      req_stream <= start_stream;
      req_select <= start_pick;
      req_slot <= 1'b0;
      req_bytes <= 17'd0;
      req_flags <= 8'd0;
    end
  end

  // The frame number is read from the packer in the cycle after the take,
  // which frees the packer's channel for its next frame start
  reg  [15:0]  selected_frame;

  always @(*) begin
    selected_frame = 16'd0;
    for (i = 0; i < 16; i = i + 1)
      selected_frame = selected_frame | (start_frame[i*16 +: 16] & {16{req_select[i]}});
  end

  wire         start_read = (state == STATE_READ) & (req_kind == KIND_FRAME_START);

  always @(posedge clk) begin
    if (start_read)
      req_frame <= selected_frame;
  end

  assign start_clear = start_read ? req_select : 16'd0;

  // Single-bit state of the request's stream
  wire         stream_open = |(frame_open & req_select);
  wire         stream_enable = |(cfg_enable & req_select);
  wire         stream_available = |(de_avail & req_select);

  // Line check, registered for the write-back in the next cycle
  wire         line_fits = ~work_exhausted & ({work_room, 5'd0} >= {15'd0, req_bytes});
  wire         line_accept = work_open & work_enable & line_fits;
  wire [27:0]  room_difference = {1'b0, work_room} - {1'b0, work_step};

  always @(posedge clk) begin
    if (state == STATE_LINE_CHECK) begin
      check_accept <= line_accept;
      check_overrun <= work_open & work_enable & ~line_fits;
    end
  end

  // Record arithmetic. The record counts the lines that an enabled frame
  // drops: overruns and long packets that the packer dropped.
  wire         advance = (state == STATE_LINE_ADVANCE);
  wire         count_line = (state == STATE_LINE_END) & work_line;
  wire         count_drop = (advance & check_overrun)
                          | ((state == STATE_LINE_END) & ~work_line & work_open & work_enable);
  wire [3:0]   line_flags = {req_flags[7], 1'b0, req_flags[2], req_flags[0]};
  wire [3:0]   flag_set = advance ? {1'b0, check_overrun, 2'b00} : line_flags;

  // Sums first and the choice last, so that the state decode stays off the carry chains
  wire [31:0]  written_sum = work_written + 32'd1;
  wire [31:0]  bytes_sum = work_bytes + {15'd0, req_bytes};
  wire [31:0]  dropped_sum = work_dropped + 32'd1;
  wire [31:0]  written_next = count_line ? written_sum : work_written;
  wire [31:0]  bytes_next = count_line ? bytes_sum : work_bytes;
  wire [31:0]  dropped_next = count_drop ? dropped_sum : work_dropped;

  // Descriptor binding. A stream disabled while its descriptor is awaited
  // gives the frame up,
  // because the descriptor engine forgets that descriptor. The status slot
  // wraps at the ring order that the engine sampled for its own run, so the
  // two units never disagree on the ring size.
  wire         bind_now = (state == STATE_WAIT_DESC) & de_desc_valid & (de_desc_stream == req_stream);
  wire         bind_ok = work_enable & work_available;

  always @(*) begin
    selected_status_base = 59'd0;
    ring_order = 4'd0;
    for (i = 0; i < 16; i = i + 1) begin
      selected_status_base = selected_status_base | (cfg_status_base[i*59 +: 59] & {59{req_select[i]}});
      ring_order = ring_order | (de_ring_order[i*4 +: 4] & {4{req_select[i]}});
    end
  end

  wire [14:0]  index_mask = ~(15'h7fff << ring_order);
  wire [14:0]  ring_slot = de_desc_index[14:0] & work_mask;

  // Sequencer
  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_taken | start_taken)
            state <= STATE_READ;
        end
        STATE_READ: begin
          case (req_kind)
            KIND_FRAME_START: state <= STATE_START;
            KIND_LINE_OPEN: state <= STATE_LINE_LOAD;
            KIND_CHUNK_OPEN: state <= STATE_CHUNK_WRITE;
            KIND_LINE_END: state <= STATE_LINE_END;
            KIND_FRAME_CLOSE: state <= STATE_CLOSE;
            default: state <= STATE_IDLE;
          endcase
        end
        STATE_START: begin
          if (bind_ok)
            state <= STATE_TAKE;
          else
            state <= STATE_IDLE;
        end
        STATE_TAKE: begin
          if (take_ready)
            state <= STATE_WAIT_DESC;
          else if (~stream_available)
            state <= STATE_IDLE;
        end
        STATE_WAIT_DESC: begin
          if (bind_now)
            state <= STATE_BIND_LOW;
          else if (~stream_enable)
            state <= STATE_IDLE;
        end
        STATE_BIND_LOW: state <= STATE_BIND_WRITE;
        STATE_LINE_LOAD: state <= STATE_LINE_CHECK;
        STATE_LINE_CHECK: begin
          if (work_open)
            state <= STATE_LINE_ADVANCE;
          else
            state <= STATE_IDLE;
        end
        STATE_CHUNK_WRITE: state <= STATE_CHUNK_STEP;
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Working copy of the stream. The adder sees work_base and work_step, so
  // each user loads them two cycles before it takes the sum. A chunk step
  // keeps its sum in work_base too, for the table write that follows.
  always @(posedge clk) begin
    if (state == STATE_READ) begin
      work_written <= count_out[99:68];
      work_bytes <= count_out[67:36];
      work_dropped <= count_out[35:4];
      work_flags <= count_out[3:0];
      work_open <= stream_open;
      work_enable <= stream_enable;
      work_available <= stream_available;
      work_line <= line_active[port] & (line_channel[port*2 +: 2] == req_stream[1:0]);
      work_mask <= index_mask;
    end
  end

  always @(posedge clk) begin
    if (state == STATE_LINE_LOAD) begin
      work_room <= ctx_rd_data[32:6];
      work_exhausted <= ctx_rd_data[5];
    end
  end

  always @(posedge clk) begin
    if (state == STATE_READ) begin
      if (req_kind == KIND_CHUNK_OPEN)
        work_base <= cursor_out;
      if (req_kind == KIND_CHUNK_OPEN)
        work_step <= CHUNK_STEP;
      else
        work_step <= stride_out;
    end else if (state == STATE_LINE_LOAD) begin
      work_base <= ctx_rd_data[91:33];
    end else if (state == STATE_CHUNK_STEP) begin
      work_base <= sum;
    end else if (bind_now) begin
      work_base <= selected_status_base;
      work_step <= {12'd0, ring_slot};
    end
  end

  always @(posedge clk) begin
    if (bind_now) begin
      work_index <= de_desc_index;
    end else if (state == STATE_CLOSE) begin
      work_index <= ctx_rd_data[16:1];
    end
  end

  always @(posedge clk) begin
    if (state == STATE_CLOSE) begin
      work_frame <= ctx_rd_data[32:17];
    end
  end

  addr_split_adder u_adder (
    .clk    (clk),
    .base   (work_base),
    .addend (work_step),
    .sum    (sum)
  );

  // Stride and record counts
  wire         count_write = bind_now | count_line | count_drop;
  wire [99:0]  count_in = bind_now ? 100'd0 : {written_next, bytes_next, dropped_next, work_flags | flag_set};

  addr_stream_regs u_streams (
    .clk          (clk),
    .test_en      (test_en),
    .select       (req_select),
    .stride_write (bind_now),
    .stride_in    (cfg_stride),
    .count_write  (count_write),
    .count_in     (count_in),
    .stride_out   (stride_out),
    .count_out    (count_out)
  );

  // Context RAM. Placement entry: next line base [91:33], room left [32:6],
  // exhausted [5]. Frame entry: status address [91:33], frame number
  // [32:17], descriptor index [16:1].
  wire         unused_ctx_bits = |{ctx_rd_data[4:0], ctx_rd_data[0]};

  wire         ctx_read = (state == STATE_READ)
                        & ((req_kind == KIND_LINE_OPEN) | (req_kind == KIND_FRAME_CLOSE));
  wire         ctx_read_entry = (req_kind == KIND_LINE_OPEN) ? ENTRY_PLACE : ENTRY_FRAME;
  wire         ctx_write = bind_now | (state == STATE_BIND_WRITE) | advance;
  wire         ctx_write_entry = (state == STATE_BIND_WRITE) ? ENTRY_FRAME : ENTRY_PLACE;
  wire [91:0]  ctx_wr_data = bind_now ? {de_desc_buffer, de_desc_length, 6'd0}
                           : advance ? {sum, room_difference[26:0], work_exhausted | room_difference[27], 5'd0}
                           : {sum, req_frame, work_index, 1'b0};

  // Writes are registered, to keep the adder off the macro's setup. A read
  // of the same entry comes two cycles later at the earliest.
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
    ctx_write_address <= {req_stream, ctx_write_entry};
    ctx_write_data <= ctx_wr_data;
  end

  ctx_ram u_ctx (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (ctx_write_held),
    .wr_addr (ctx_write_address),
    .wr_data (ctx_write_data),
    .rd_en   (ctx_read),
    .rd_addr ({req_stream, ctx_read_entry}),
    .rd_data (ctx_rd_data)
  );

  // Frame state
  always @(posedge clk) begin
    if (reset) begin
      frame_open <= 16'd0;
    end else begin
      if (state == STATE_BIND_WRITE)
        frame_open <= frame_open | req_select;
      if (state == STATE_CLOSE)
        frame_open <= frame_open & ~req_select;
    end
  end

  // Open line of each port
  // Written port by port with constant indices, because the synthesis
  // front end dropped the write of a part-select with a variable base.
  integer      open_port;

  always @(posedge clk) begin
    for (open_port = 0; open_port < 4; open_port = open_port + 1) begin
      if (reset) begin
        line_active[open_port] <= 1'b0;
        line_channel[open_port*2 +: 2] <= 2'd0;
      end else if (advance & check_accept & (port == open_port[1:0])) begin
        line_active[open_port] <= 1'b1;
        line_channel[open_port*2 +: 2] <= req_stream[1:0];
      end else if (count_line & (port == open_port[1:0])) begin
        line_active[open_port] <= 1'b0;
      end
    end
  end

  // Chunk cursor of each port: the address of the open line's last chunk
  wire         cursor_write = (advance & check_accept) | (state == STATE_CHUNK_STEP);
  wire [63:5]  cursor_in = advance ? work_base : sum;
  wire [4*59-1:0] cursor_all;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : cursor
      localparam [1:0] INDEX = p;
      wire       cursor_clk;
      reg [63:5] address;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (cursor_write & (port == INDEX)),
        .test_en   (test_en),
        .gated_clk (cursor_clk)
      );

      always @(posedge cursor_clk) begin
        address <= cursor_in;
      end

      assign cursor_all[p*59 +: 59] = address;
    end
  endgenerate

  // Read by the port's one-hot select
  reg  [63:5]  cursor_selected;
  wire [3:0]   port_select = {|req_select[15:12], |req_select[11:8], |req_select[7:4], |req_select[3:0]};

  always @(*) begin
    cursor_selected = 59'd0;
    for (i = 0; i < 4; i = i + 1)
      cursor_selected = cursor_selected | (cursor_all[i*59 +: 59] & {59{port_select[i]}});
  end

  assign cursor_out = cursor_selected;

  // Chunk address table. A line's first chunk is written with the line
  // base when the line is accepted, and a status chunk at the close from the
  // frame's context entry, so the next frame may bind at once. Any other
  // chunk is written in the cycle after its step, from work_base, while the
  // request registers still hold its entry.
  reg          chunk_stepped;

  always @(posedge clk) begin
    if (reset)
      chunk_stepped <= 1'b0;
    else
      chunk_stepped <= (state == STATE_CHUNK_STEP);
  end

  wire         close_request = (req_kind == KIND_FRAME_CLOSE);
  wire         chunk_write = (advance & check_accept) | ((state == STATE_CLOSE) & work_open) | chunk_stepped;
  wire [63:5]  chunk_address = close_request ? ctx_rd_data[91:33] : work_base;

  addr_chunk_table u_table (
    .clk           (clk),
    .test_en       (test_en),
    .write         (chunk_write),
    .write_entry   ({req_stream, req_slot}),
    .write_address (chunk_address),
    .read_entry    (ck_addr_sel),
    .read_address  (ck_addr)
  );

  // Address ready flags: cleared at open and at free, set once written
  wire         open_request = (ag_req_kind == KIND_CHUNK_OPEN) | (ag_req_kind == KIND_LINE_OPEN)
                            | (ag_req_kind == KIND_FRAME_CLOSE);
  wire [31:0]  open_clear = (request_taken & open_request)
                          ? (32'd1 << {ag_req_stream, ag_req_slot}) : 32'd0;
  wire [31:0]  free_clear = ck_free_valid ? (32'd1 << ck_free_entry) : 32'd0;
  wire [31:0]  written_set = chunk_write ? (32'd1 << {req_stream, req_slot}) : 32'd0;

  always @(posedge clk) begin
    if (reset)
      ag_addr_ok <= 32'd0;
    else
      ag_addr_ok <= (ag_addr_ok & ~open_clear & ~free_clear) | written_set;
  end

  // Responses
  always @(posedge clk) begin
    if (reset) begin
      ag_rsp_valid <= 1'b0;
      ag_rsp_accept <= 1'b0;
    end else begin
      ag_rsp_valid <= (state == STATE_LINE_CHECK) | (state == STATE_CLOSE);
      ag_rsp_accept <= (state == STATE_LINE_CHECK) ? line_accept : work_open;
    end
  end

  wire [7:0]   record_flags = req_flags | {work_flags[3], 3'b000, work_flags[2:1], 1'b0, work_flags[0]};

  assign ag_rsp_record = {work_index, work_bytes, work_dropped, work_written,
                          record_flags, 4'd0, req_stream, work_frame};

  // Descriptor take
  assign take_valid = (state == STATE_TAKE);
  assign take_stream = req_stream;

  // Events
  wire         frame_dropped = (state == STATE_START) & work_enable & ~bind_ok;
  wire         line_dropped = ((state == STATE_LINE_CHECK) & ~line_accept)
                            | ((state == STATE_LINE_END) & ~work_line);

  always @(posedge clk) begin
    if (reset) begin
      ev_frame_done <= 16'd0;
      ev_frame_dropped <= 16'd0;
      ev_line_dropped <= 16'd0;
    end else begin
      ev_frame_done <= (ck_free_valid & ck_free_status) ? (16'd1 << ck_free_entry[4:1]) : 16'd0;
      ev_frame_dropped <= frame_dropped ? req_select : 16'd0;
      ev_line_dropped <= line_dropped ? req_select : 16'd0;
    end
  end

  // Stop requests and idle. A stop is held from the fall of ENABLE until its
  // close is taken, even if ENABLE is set again meanwhile. A close that is
  // taken or in progress masks its stream's stop, so the buffer never sees
  // the level after its close.
  wire [15:0]  close_taken = (request_taken & (ag_req_kind == KIND_FRAME_CLOSE))
                           ? (16'd1 << ag_req_stream) : 16'd0;
  wire [15:0]  close_busy = (busy & (req_kind == KIND_FRAME_CLOSE)) ? req_select : 16'd0;
  wire [15:0]  stream_busy = busy ? req_select : 16'd0;
  wire [15:0]  line_streams;

  generate
    for (p = 0; p < 4; p = p + 1) begin : line_owner
      assign line_streams[p*4 +: 4] = line_active[p] ? (4'd1 << line_channel[p*2 +: 2]) : 4'd0;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      stop_close <= 16'd0;
      st_frame_open <= 16'd0;
      ag_idle <= 16'hffff;
    end else begin
      stop_close <= frame_open & (~cfg_enable | stop_close) & ~close_taken & ~close_busy;
      st_frame_open <= frame_open;
      ag_idle <= ~(frame_open | stream_busy | line_streams | start_due | start_set);
    end
  end

endmodule
