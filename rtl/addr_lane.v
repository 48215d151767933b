// Address generator lane of one camera port. It serves the port's requests,
// frame starts included, one at a time and in order, in two to five cycles
// each, while the lanes of the other ports run beside it. Each stream keeps
// its next line's placement in the shared context RAM, and its stride,
// record counts, frame number, descriptor index and status address in flops
// here, so a frame start writes the RAM once and a close reads nothing from
// it. The descriptor take, the RAM ports and the answer to the buffer are
// shared with the other lanes and granted by addr_gen.
module addr_lane #(
  parameter [1:0] PORT = 2'd0
) (
  input  wire            clk,
  input  wire            reset,
  input  wire            test_en,

  // Configuration of the port's streams
  input  wire [3:0]      cfg_enable,
  input  wire [4*27-1:0] cfg_stride,
  input  wire [4*59-1:0] cfg_status_base,

  // Head of the port's request queue
  input  wire            req_valid,
  output wire            req_ready,
  input  wire [2:0]      req_kind,
  input  wire [1:0]      req_channel,
  input  wire            req_slot,
  input  wire [16:0]     req_bytes,
  input  wire [5:0]      req_received,
  input  wire [7:0]      req_flags,
  input  wire [3:0]      req_queued,

  // Descriptor take and the descriptor that it brings
  input  wire [3:0]      de_avail,
  input  wire [4*4-1:0]  de_ring_order,
  output wire            take_request,
  output wire [1:0]      take_channel,
  input  wire            take_grant,
  input  wire            desc_valid,
  input  wire [1:0]      desc_channel,
  input  wire [63:5]     desc_buffer,
  input  wire [31:5]     desc_length,
  input  wire [15:0]     desc_index,

  // Context RAM entries of the port's streams. A binding writes at once,
  // ahead of the other lanes.
  output wire            ctx_read_request,
  output wire [2:0]      ctx_read_entry,
  input  wire            ctx_read_grant,
  input  wire [91:0]     ctx_read_data,
  output wire            ctx_write_request,
  output wire            ctx_write_now,
  output wire [2:0]      ctx_write_entry,
  output wire [91:0]     ctx_write_data,
  input  wire            ctx_write_grant,

  // Answer to the buffer
  output reg             rsp_request,
  input  wire            rsp_grant,
  output reg             rsp_accept,
  output reg             rsp_close,
  output reg             rsp_bank,
  output reg  [1:0]      rsp_channel,
  output reg  [143:0]    rsp_record,

  // Chunk addresses of the port's eight entries
  input  wire [2:0]      ck_addr_sel,
  output wire [63:5]     ck_addr,
  input  wire            free_valid,
  input  wire [2:0]      free_entry,
  output reg  [7:0]      addr_ok,

  // Events and stream state
  output reg  [3:0]      ev_frame_dropped,
  output reg  [3:0]      ev_line_dropped,
  output reg  [3:0]      stop_close,
  output reg  [3:0]      st_frame_open,
  output reg  [3:0]      idle
);

  localparam [2:0] KIND_FRAME_START = 3'd0;
  localparam [2:0] KIND_LINE_OPEN = 3'd1;
  localparam [2:0] KIND_CHUNK_OPEN = 3'd2;
  localparam [2:0] KIND_LINE_END = 3'd3;
  localparam [2:0] KIND_FRAME_CLOSE = 3'd4;
  localparam [2:0] KIND_LINE_SINGLE = 3'd5;

  localparam [3:0] STATE_IDLE = 4'd0;
  localparam [3:0] STATE_START = 4'd1;
  localparam [3:0] STATE_LINE_CHECK = 4'd2;
  localparam [3:0] STATE_TAKE = 4'd3;
  localparam [3:0] STATE_WAIT_DESC = 4'd4;
  localparam [3:0] STATE_LINE_ADVANCE = 4'd7;
  localparam [3:0] STATE_CHUNK_LOW = 4'd8;
  localparam [3:0] STATE_CHUNK_WRITE = 4'd9;
  localparam [3:0] STATE_LINE_END = 4'd10;
  localparam [3:0] STATE_CLOSE_WAIT = 4'd11;
  localparam [3:0] STATE_CLOSE = 4'd12;
  localparam [3:0] STATE_PLACE_READ = 4'd13;
  localparam [3:0] STATE_PLACE_LOAD = 4'd14;

  // A stream's placement is its even context entry, and the odd ones are
  // not used
  localparam ENTRY_PLACE = 1'b0;

  // One chunk is 256 bytes, 8 in units of 32 bytes
  localparam [26:0] CHUNK_STEP = 27'd8;

  integer      i;

  reg  [3:0]   state;
  reg  [2:0]   work_kind;
  reg  [1:0]   work_channel;
  reg  [3:0]   work_select;
  reg          work_slot;
  reg  [16:0]  work_line_bytes;
  reg  [5:0]   work_received;
  reg  [7:0]   work_request_flags;
  reg  [15:0]  work_frame;

  reg  [3:0]   frame_open;
  reg          line_active;
  reg  [1:0]   line_channel;

  reg  [63:5]  work_base;
  reg  [31:5]  work_step;
  reg  [26:0]  work_room;
  reg          work_exhausted;
  reg          work_open;
  reg          work_enable;
  reg          work_available;
  reg          work_line;
  reg  [14:0]  work_mask;
  reg          check_accept;
  reg          check_overrun;
  reg          checked;

  // A request is taken in any idle cycle. A line check or a close waits
  // while the lane's last answer still waits for its grant.
  wire         lane_free = (state == STATE_IDLE);
  wire         request_taken = req_valid & req_ready;
  wire [1:0]   next_channel = req_channel;
  wire [3:0]   next_select = 4'd1 << req_channel;

  assign req_ready = lane_free;

  // Stride, counts and frame flops of the streams. The stride is read for
  // the request that the lane takes, the rest for the one that it serves.
  wire [26:0]  stride_out;
  wire [99:0]  count_out;
  wire         count_write;
  wire [99:0]  count_in;
  wire         bind_now;
  wire [31:0]  frame_out;
  wire [63:5]  status_out;
  wire [63:5]  sum;
  reg          bound;
  reg          status_due;
  reg  [3:0]   bound_select;

  reg  [63:5]  status_base_selected;
  reg  [3:0]   ring_order_selected;

  always @(*) begin
    status_base_selected = 59'd0;
    ring_order_selected = 4'd0;
    for (i = 0; i < 4; i = i + 1) begin
      status_base_selected = status_base_selected | (cfg_status_base[i*59 +: 59] & {59{work_select[i]}});
      ring_order_selected = ring_order_selected | (de_ring_order[i*4 +: 4] & {4{next_select[i]}});
    end
  end

  addr_stream_regs #(
    .STREAMS (4)
  ) u_streams (
    .clk           (clk),
    .test_en       (test_en),
    .write_select  (work_select),
    .stride_select (next_select),
    .count_select  (work_select),
    .stride_write  (bind_now),
    .stride_in     (cfg_stride),
    .count_write   (count_write),
    .count_in      (count_in),
    .frame_write   (bind_now),
    .frame_in      ({work_frame, desc_index}),
    .status_select (bound_select),
    .status_write  (status_due),
    .status_in     (sum),
    .stride_out    (stride_out),
    .count_out     (count_out),
    .frame_out     (frame_out),
    .status_out    (status_out)
  );

  // Status address of a binding: the adder's sum two cycles after it, while
  // the lane may already serve its next request
  always @(posedge clk) begin
    if (reset) begin
      bound <= 1'b0;
      status_due <= 1'b0;
    end else begin
      bound <= bind_now;
      status_due <= bound;
    end
  end

  // The select of the cycle after a binding names the bound stream, since
  // the next request is taken at the end of that cycle at the earliest
  always @(posedge clk) begin
    bound_select <= work_select;
  end

  // Chunk cursor: the address of the open line's last chunk
  reg  [63:5]  cursor;

  // Request registers and the working copy of the stream, loaded in every
  // idle cycle from the channel that the lane looks at. The adder sees
  // work_base and work_step, so the sum is ready two cycles after the load.
  always @(posedge clk) begin
    if (lane_free) begin
      work_kind <= req_kind;
      work_channel <= next_channel;
      work_select <= next_select;
      work_slot <= req_slot;
      work_line_bytes <= req_bytes;
      work_received <= req_received;
      work_request_flags <= req_flags;
      work_open <= |(frame_open & next_select);
      work_enable <= |(cfg_enable & next_select);
      work_available <= |(de_avail & next_select);
      work_line <= line_active & (line_channel == next_channel);
      work_mask <= ~(15'h7fff << ring_order_selected);
    end
  end

  // Placement entry read for a line: next line base [91:33], room left
  // [32:6], exhausted [5]
  always @(posedge clk) begin
    if (state == STATE_PLACE_LOAD) begin
      work_room <= ctx_read_data[32:6];
      work_exhausted <= ctx_read_data[5];
    end
  end

  // Adder operands: the line base and stride, the chunk cursor and one
  // chunk, or the status base and the ring slot at a binding. The adder
  // takes its operands a cycle after they are loaded, so a request taken
  // in the cycle after a binding leaves the binding's sum as it is.
  wire [14:0]  ring_slot = desc_index[14:0] & work_mask;

  always @(posedge clk) begin
    if (lane_free) begin
      work_base <= cursor;
      if (req_valid & (req_kind == KIND_CHUNK_OPEN))
        work_step <= CHUNK_STEP;
      else
        work_step <= stride_out;
    end else if (state == STATE_PLACE_LOAD) begin
      work_base <= ctx_read_data[91:33];
    end else if (bind_now) begin
      work_base <= status_base_selected;
      work_step <= {12'd0, ring_slot};
    end
  end

  addr_split_adder u_adder (
    .clk    (clk),
    .base   (work_base),
    .addend (work_step),
    .sum    (sum)
  );

  // Frame number of a start
  always @(posedge clk) begin
    if (lane_free)
      work_frame <= req_bytes[15:0];
  end

  // Descriptor binding. A stream disabled while its descriptor is awaited
  // gives the frame up, because the descriptor engine forgets that
  // descriptor. The status slot wraps at the ring order that the engine
  // sampled for its own run, so the two units never disagree on the ring size.
  wire         bind_ok = work_enable & work_available;
  wire         stream_enable = |(cfg_enable & work_select);
  wire         stream_available = |(de_avail & work_select);

  assign bind_now = (state == STATE_WAIT_DESC) & desc_valid & (desc_channel == work_channel);
  assign take_request = ((state == STATE_START) & bind_ok) | (state == STATE_TAKE);
  assign take_channel = work_channel;

  // Line check and its answer, straight from the placement entry as it is
  // read, or a cycle later from its copy when the last answer still waits
  wire         load_check = (state == STATE_PLACE_LOAD) & ~rsp_request;
  wire         late_check = (state == STATE_LINE_CHECK) & ~checked & ~rsp_request;
  wire         line_check = load_check | late_check;
  wire [26:0]  check_room = load_check ? ctx_read_data[32:6] : work_room;
  wire         check_exhausted = load_check ? ctx_read_data[5] : work_exhausted;
  wire         line_fits = ~check_exhausted & ({check_room, 5'd0} >= {15'd0, work_line_bytes});
  wire         line_accept = work_open & work_enable & line_fits;
  wire [27:0]  room_difference = {1'b0, work_room} - {1'b0, work_step};

  always @(posedge clk) begin
    if (line_check) begin
      check_accept <= line_accept;
      check_overrun <= work_open & work_enable & ~line_fits;
    end
  end

  always @(posedge clk) begin
    if (state == STATE_PLACE_LOAD)
      checked <= load_check;
    else if (late_check)
      checked <= 1'b1;
  end

  // A line's placement read is asked for in the cycle that the request is
  // taken, and again until granted. A write lands in the RAM a cycle after
  // its grant, so no read goes in the cycle after one of the lane's own
  // writes. A close goes on once the last answer is granted and no binding
  // of the lane is one cycle old, so a status address is written by then.
  reg          wrote;

  always @(posedge clk) begin
    if (reset)
      wrote <= 1'b0;
    else
      wrote <= ctx_write_request & ctx_write_grant;
  end

  wire         head_line = (req_kind == KIND_LINE_OPEN) | (req_kind == KIND_LINE_SINGLE);
  wire         take_read = lane_free & req_valid & ~wrote & head_line;
  wire         place_read = (state == STATE_PLACE_READ);
  wire         close_go = ~rsp_request & ~bound;

  // Sequencer
  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_taken) begin
            case (req_kind)
              KIND_FRAME_START: state <= STATE_START;
              KIND_LINE_OPEN: state <= ctx_read_grant ? STATE_PLACE_LOAD : STATE_PLACE_READ;
              KIND_LINE_SINGLE: state <= ctx_read_grant ? STATE_PLACE_LOAD : STATE_PLACE_READ;
              KIND_CHUNK_OPEN: state <= STATE_CHUNK_LOW;
              KIND_LINE_END: state <= STATE_LINE_END;
              KIND_FRAME_CLOSE: state <= close_go ? STATE_CLOSE : STATE_CLOSE_WAIT;
              default: state <= STATE_IDLE;
            endcase
          end
        end
        STATE_START: begin
          if (~bind_ok)
            state <= STATE_IDLE;
          else if (take_grant)
            state <= STATE_WAIT_DESC;
          else
            state <= STATE_TAKE;
        end
        STATE_TAKE: begin
          if (take_grant)
            state <= STATE_WAIT_DESC;
          else if (~stream_available)
            state <= STATE_IDLE;
        end
        STATE_WAIT_DESC: begin
          if (bind_now | ~stream_enable)
            state <= STATE_IDLE;
        end
        STATE_PLACE_READ: begin
          if (ctx_read_grant)
            state <= STATE_PLACE_LOAD;
        end
        STATE_PLACE_LOAD: state <= STATE_LINE_CHECK;
        STATE_LINE_CHECK: begin
          if (checked | late_check) begin
            if (work_open)
              state <= STATE_LINE_ADVANCE;
            else
              state <= STATE_IDLE;
          end
        end
        STATE_LINE_ADVANCE: begin
          if (ctx_write_grant)
            state <= STATE_IDLE;
        end
        STATE_CHUNK_LOW: state <= STATE_CHUNK_WRITE;
        STATE_CLOSE_WAIT: begin
          if (close_go)
            state <= STATE_CLOSE;
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Record arithmetic. The record counts the lines that an enabled frame
  // drops: overruns and long packets that the packer dropped. A single-beat
  // line is opened and ended by one request.
  // A line advances once its placement write is granted
  wire         advance = (state == STATE_LINE_ADVANCE) & ctx_write_grant;
  wire         single = (work_kind == KIND_LINE_SINGLE);
  wire         line_end = (state == STATE_LINE_END);
  wire         count_line = (line_end & work_line) | (advance & single & check_accept);
  wire         count_drop = (advance & check_overrun) | (line_end & ~work_line & work_open & work_enable);
  wire [3:0]   line_flags = {work_request_flags[7], 1'b0, work_request_flags[2], work_request_flags[0]};
  wire [3:0]   overrun_flag = check_overrun ? 4'b0100 : 4'b0000;
  wire [3:0]   flag_set = (advance & ~check_accept) ? overrun_flag : line_flags;
  wire [16:0]  line_written = single ? {11'd0, work_received} : work_line_bytes;

  // Sums first and the choice last, so that the state decode stays off the carry chains
  wire [31:0]  work_written = count_out[99:68];
  wire [31:0]  work_bytes = count_out[67:36];
  wire [31:0]  work_dropped = count_out[35:4];
  wire [3:0]   work_flags = count_out[3:0];
  wire [31:0]  written_sum = work_written + 32'd1;
  wire [31:0]  bytes_sum = work_bytes + {15'd0, line_written};
  wire [31:0]  dropped_sum = work_dropped + 32'd1;
  wire [31:0]  written_next = count_line ? written_sum : work_written;
  wire [31:0]  bytes_next = count_line ? bytes_sum : work_bytes;
  wire [31:0]  dropped_next = count_drop ? dropped_sum : work_dropped;

  assign count_write = bind_now | count_line | count_drop;
  assign count_in = bind_now ? 100'd0 : {written_next, bytes_next, dropped_next, work_flags | flag_set};

  // Context writes: the placement bound from the descriptor, and the
  // placement advanced by one stride a line (also for a line that did not
  // fit)
  assign ctx_write_now = bind_now;
  assign ctx_write_request = bind_now | (state == STATE_LINE_ADVANCE);
  assign ctx_write_entry = {work_channel, ENTRY_PLACE};
  assign ctx_write_data = bind_now ? {desc_buffer, desc_length, 6'd0}
                        : {sum, room_difference[26:0], work_exhausted | room_difference[27], 5'd0};

  // Context reads: the placement for a line
  assign ctx_read_request = take_read | place_read;
  assign ctx_read_entry = {lane_free ? req_channel : work_channel, ENTRY_PLACE};

  wire         unused_ctx_bits = |{ctx_read_data[4:0]};

  wire         close_now = (state == STATE_CLOSE);

  // Frame state. The frame opens at its binding, so that a stop from then on
  // closes it.
  always @(posedge clk) begin
    if (reset) begin
      frame_open <= 4'd0;
    end else begin
      if (bind_now)
        frame_open <= frame_open | work_select;
      if (close_now)
        frame_open <= frame_open & ~work_select;
    end
  end

  // Open line of the port. A single-beat line never opens it.
  always @(posedge clk) begin
    if (reset) begin
      line_active <= 1'b0;
      line_channel <= 2'd0;
    end else if (advance & check_accept & ~single) begin
      line_active <= 1'b1;
      line_channel <= work_channel;
    end else if (line_end & work_line) begin
      line_active <= 1'b0;
    end
  end

  wire         cursor_write = (advance & check_accept & ~single) | (state == STATE_CHUNK_WRITE);
  wire         cursor_clk;

  clock_gate u_cursor_gate (
    .clk       (clk),
    .enable    (cursor_write),
    .test_en   (test_en),
    .gated_clk (cursor_clk)
  );

  always @(posedge cursor_clk) begin
    cursor <= advance ? work_base : sum;
  end

  // Chunk address table. A line's first chunk is written with the line
  // base when the line is accepted, a further chunk with its step's sum,
  // and a status chunk at the close from the stream's status flops.
  wire         chunk_write = (advance & check_accept) | (close_now & work_open) | (state == STATE_CHUNK_WRITE);
  wire [63:5]  chunk_address = close_now ? status_out : advance ? work_base : sum;

  addr_chunk_table #(
    .ENTRIES    (8),
    .INDEX_BITS (3)
  ) u_table (
    .clk           (clk),
    .test_en       (test_en),
    .write         (chunk_write),
    .write_entry   ({work_channel, work_slot}),
    .write_address (chunk_address),
    .read_entry    (ck_addr_sel),
    .read_address  (ck_addr)
  );

  // Address ready flags: cleared at open and at free, set once written
  wire         open_request = (req_kind == KIND_CHUNK_OPEN) | (req_kind == KIND_LINE_OPEN)
                            | (req_kind == KIND_LINE_SINGLE) | (req_kind == KIND_FRAME_CLOSE);
  wire [7:0]   open_clear = (request_taken & open_request) ? (8'd1 << {req_channel, req_slot}) : 8'd0;
  wire [7:0]   free_clear = free_valid ? (8'd1 << free_entry) : 8'd0;
  wire [7:0]   written_set = chunk_write ? (8'd1 << {work_channel, work_slot}) : 8'd0;

  always @(posedge clk) begin
    if (reset)
      addr_ok <= 8'd0;
    else
      addr_ok <= (addr_ok & ~open_clear & ~free_clear) | written_set;
  end

  // Answer, held until granted
  always @(posedge clk) begin
    if (reset) begin
      rsp_request <= 1'b0;
      rsp_accept <= 1'b0;
      rsp_close <= 1'b0;
    end else if (line_check | close_now) begin
      rsp_request <= 1'b1;
      rsp_accept <= line_check ? line_accept : work_open;
      rsp_close <= close_now;
    end else if (rsp_grant) begin
      rsp_request <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (line_check | close_now) begin
      rsp_channel <= work_channel;
      rsp_bank <= work_slot;
    end
  end

  // A close's record, kept until its answer is granted
  wire [7:0]   record_flags = work_request_flags | {work_flags[3], 3'b000, work_flags[2:1], 1'b0, work_flags[0]};
  wire         record_clk;

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (close_now),
    .test_en   (test_en),
    .gated_clk (record_clk)
  );

  always @(posedge record_clk) begin
    rsp_record <= {frame_out[15:0], work_bytes, work_dropped, work_written,
                   record_flags, 4'd0, PORT, work_channel, frame_out[31:16]};
  end


  // Events
  wire         frame_dropped = (state == STATE_START) & work_enable & ~bind_ok;
  wire         line_dropped = (line_check & ~line_accept) | (line_end & ~work_line);

  always @(posedge clk) begin
    if (reset) begin
      ev_frame_dropped <= 4'd0;
      ev_line_dropped <= 4'd0;
    end else begin
      ev_frame_dropped <= frame_dropped ? work_select : 4'd0;
      ev_line_dropped <= line_dropped ? work_select : 4'd0;
    end
  end

  // Stop requests and idle. A stop is held from the fall of ENABLE until its
  // close is taken, even if ENABLE is set again meanwhile. A close that is
  // taken or in progress masks its stream's stop, so the buffer never sees
  // the level after its close.
  wire [3:0]   close_taken = (request_taken & (req_kind == KIND_FRAME_CLOSE)) ? next_select : 4'd0;
  wire         busy = (state != STATE_IDLE);
  wire [3:0]   close_busy = (busy & (work_kind == KIND_FRAME_CLOSE)) ? work_select : 4'd0;
  wire [3:0]   stream_busy = busy ? work_select : 4'd0;
  wire [3:0]   line_streams = line_active ? (4'd1 << line_channel) : 4'd0;

  always @(posedge clk) begin
    if (reset) begin
      stop_close <= 4'd0;
      st_frame_open <= 4'd0;
      idle <= 4'hf;
    end else begin
      stop_close <= frame_open & (~cfg_enable | stop_close) & ~close_taken & ~close_busy;
      st_frame_open <= frame_open;
      idle <= ~(frame_open | stream_busy | line_streams | req_queued);
    end
  end

endmodule
