// Read sequencer of the descriptor engine. It picks one stream whose want
// bit is set, round robin, sizes its read in the next cycle from the live
// indices, and issues it in the cycle after with the lowest free tag. The
// read waits in the request register until egress takes it, and only then
// does its tag enter the table. A read whose stream stops before egress
// takes it is dropped. A stream is held out of idle from the count cycle
// until its read is taken or dropped.
module desc_sequencer (
  input  wire             clk,
  input  wire             reset,
  input  wire             test_en,

  // Stream state
  input  wire [15:0]      want,
  input  wire [15:0]      running,
  input  wire [15:0]      stays_running,
  input  wire [16*16-1:0] fetch_count,
  input  wire [16*4-1:0]  take_low,
  input  wire [16*16-1:0] prod_idx,
  input  wire [16*4-1:0]  ring_order,
  input  wire [16*60-1:0] ring_base,
  input  wire [31:0]      tag_busy,

  // Read requests to egress
  output reg              rdreq_valid,
  input  wire             rdreq_ready,
  output reg  [63:4]      rdreq_addr,
  output reg  [2:0]       rdreq_count,
  output reg  [4:0]       rdreq_tag,

  // Stream updates
  output wire [15:0]      hold,
  output wire             advance_valid,
  output wire [3:0]       advance_stream,
  output wire [15:0]      advance_fetch,

  // The read that egress takes enters the tag table
  output wire             enter_valid,
  output wire [4:0]       enter_tag,
  output wire [3:0]       enter_stream,
  output wire [2:0]       enter_slot,
  output wire [2:0]       enter_count
);

  localparam PICK  = 2'd0;
  localparam COUNT = 2'd1;
  localparam ISSUE = 2'd2;
  localparam WAIT  = 2'd3;

  integer i;

  reg  [1:0]  state;
  reg  [3:0]  last_pick;
  reg  [3:0]  pick;

  // Round robin from the stream after the last pick
  reg  [3:0]  candidate;
  reg         candidate_found;
  wire [15:0] later = want & ~((16'd2 << last_pick) - 16'd1);

  always @(*) begin
    candidate = 4'd0;
    candidate_found = 1'b0;
    for (i = 15; i >= 0; i = i - 1) begin
      if (want[i]) begin
        candidate = i[3:0];
        candidate_found = 1'b1;
      end
    end
    for (i = 15; i >= 0; i = i - 1) begin
      if (later[i])
        candidate = i[3:0];
    end
  end

  // Count cycle: read length and the low address sum from the picked stream
  wire [15:0] picked_fetch = fetch_count[pick*16 +: 16];
  wire [3:0]  picked_take = take_low[pick*4 +: 4];
  wire [15:0] picked_prod = prod_idx[pick*16 +: 16];
  wire [3:0]  picked_order = ring_order[pick*4 +: 4];
  wire [7:0]  picked_base_low = ring_base[pick*60 +: 8];

  // Each limit is capped at four on its own, then the smallest is taken
  wire [15:0] posted = picked_prod - picked_fetch;
  wire [3:0]  used = picked_fetch[3:0] - picked_take;
  wire [14:0] mask = ~(15'h7fff << picked_order);
  wire [14:0] position = picked_fetch[14:0] & mask;
  wire        last_four = &(position[14:2] | ~mask[14:2]);
  wire [8:0]  low_sum = {1'b0, picked_base_low} + {1'b0, position[7:0]};

  wire [2:0]  posted_cap = (posted[15:2] != 14'd0) ? 3'd4 : {1'b0, posted[1:0]};
  wire [2:0]  room_cap = (used <= 4'd4) ? 3'd4 : 3'd0 - used[2:0];
  reg  [2:0]  end_cap;
  reg  [2:0]  length;

  always @(*) begin
    if (picked_order == 4'd1)
      end_cap = 3'd2 - {2'd0, position[0]};
    else if (last_four)
      end_cap = 3'd4 - {1'b0, position[1:0]};
    else
      end_cap = 3'd4;
    length = posted_cap;
    if (room_cap < length)
      length = room_cap;
    if (end_cap < length)
      length = end_cap;
  end

  reg  [15:0] seen_fetch;
  reg  [51:0] seen_base_high;
  reg  [2:0]  count;
  reg  [6:0]  position_high;
  reg  [7:0]  address_low;
  reg         carry;
  wire        count_load = (state == COUNT) & running[pick];
  wire        count_clk;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_load),
    .test_en   (test_en),
    .gated_clk (count_clk)
  );

  always @(posedge count_clk) begin
    seen_fetch <= picked_fetch;
    seen_base_high <= ring_base[pick*60 + 8 +: 52];
    count <= length;
    position_high <= position[14:8];
    address_low <= low_sum[7:0];
    carry <= low_sum[8];
  end

  // Issue cycle: high address sum and the lowest free tag
  reg  [4:0]  free_tag;
  reg         free_found;

  always @(*) begin
    free_tag = 5'd0;
    free_found = 1'b0;
    for (i = 31; i >= 0; i = i - 1) begin
      if (~tag_busy[i]) begin
        free_tag = i[4:0];
        free_found = 1'b1;
      end
    end
  end

  wire [51:0] address_high = seen_base_high + {45'd0, position_high} + {51'd0, carry};

  // A tag freed at the pick may have gone to the read that egress took since.
  // A stream that stops at this edge gets no read, so that the request
  // register only ever holds a read of a running stream.
  wire        issue = (state == ISSUE) & stays_running[pick] & (count != 3'd0) & free_found;
  wire        taken = rdreq_valid & rdreq_ready;
  wire        issue_clk;
  reg  [3:0]  request_stream;
  reg  [2:0]  request_slot;

  clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue),
    .test_en   (test_en),
    .gated_clk (issue_clk)
  );

  always @(posedge issue_clk) begin
    rdreq_addr <= {address_high, address_low};
    rdreq_count <= count;
    rdreq_tag <= free_tag;
    request_stream <= pick;
    request_slot <= seen_fetch[2:0];
  end

  // Sequence
  always @(posedge clk) begin
    if (reset) begin
      state <= PICK;
      last_pick <= 4'd15;
      rdreq_valid <= 1'b0;
    end else begin
      case (state)
        PICK: begin
          if (candidate_found) begin
            state <= COUNT;
            last_pick <= candidate;
          end
        end
        COUNT: begin
          if (running[pick])
            state <= ISSUE;
          else
            state <= PICK;
        end
        ISSUE: begin
          if (issue) begin
            state <= WAIT;
            rdreq_valid <= 1'b1;
          end else begin
            state <= PICK;
          end
        end
        // The read is dropped at the edge at which its stream stops. Its tag
        // never enters the table, and the stream's fetch index is not read
        // again before a start clears it.
        default: begin
          if (rdreq_ready | ~stays_running[request_stream]) begin
            state <= PICK;
            rdreq_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if ((state == PICK) & candidate_found)
      pick <= candidate;
  end

  // Stream updates
  genvar g;

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_hold
      localparam [3:0] STREAM = g;
      assign hold[g] = (((state == COUNT) | (state == ISSUE)) & (pick == STREAM))
                     | (rdreq_valid & (request_stream == STREAM));
    end
  endgenerate

  assign advance_valid = issue;
  assign advance_stream = pick;
  assign advance_fetch = seen_fetch + {13'd0, count};

  assign enter_valid = taken;
  assign enter_tag = rdreq_tag;
  assign enter_stream = request_stream;
  assign enter_slot = request_slot;
  assign enter_count = rdreq_count;

endmodule
