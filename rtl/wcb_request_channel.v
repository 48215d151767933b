// Request channel from the buffer front ends to the address generator. The
// front ends' requests enter a queue of DEPTH places in round robin, and a
// front end goes on as soon as its request is queued. Line opens and frame
// closes are answered in request order, so a second queue keeps the owner,
// stream and kind of each one that awaits its answer and routes the answer
// back.
module wcb_request_channel #(
  parameter PACKERS = 2,
  // Frame starts bypass the queue, so four places cover frame boundaries on
  // all four ports at once
  parameter DEPTH = 4
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  test_en,

  // Front ends
  input  wire [PACKERS-1:0]    req_valid,
  input  wire [PACKERS*3-1:0]  req_kind,
  input  wire [PACKERS*4-1:0]  req_stream,
  input  wire [PACKERS-1:0]    req_slot,
  input  wire [PACKERS*17-1:0] req_bytes,
  input  wire [PACKERS*8-1:0]  req_flags,
  input  wire [PACKERS-1:0]    req_parity,
  output wire [PACKERS-1:0]    req_taken,
  output wire [PACKERS-1:0]    rsp_route,
  output wire                  rsp_close,
  output wire [3:0]            rsp_stream,

  // Address generator
  output wire                  ag_req_valid,
  input  wire                  ag_req_ready,
  output wire [2:0]            ag_req_kind,
  output wire [3:0]            ag_req_stream,
  output wire                  ag_req_slot,
  output wire [16:0]           ag_req_bytes,
  output wire [7:0]            ag_req_flags,
  output wire                  ag_req_parity,
  input  wire                  ag_rsp_valid
);

  localparam [2:0] REQ_LINE_OPEN = 3'd1;
  localparam [2:0] REQ_FRAME_CLOSE = 3'd4;

  localparam WIDTH = 34;

  localparam [PACKERS-1:0] ONE = 1;

  integer k;

  // Round robin pick, one-hot
  reg  [PACKERS-1:0] last;
  reg  [DEPTH-1:0]   filled;

  wire [PACKERS-1:0] upper = req_valid & ~((last << 1) - ONE);
  wire [PACKERS-1:0] upper_first = upper & (~upper + ONE);
  wire [PACKERS-1:0] any_first = req_valid & (~req_valid + ONE);
  wire [PACKERS-1:0] pick = (|upper) ? upper_first : any_first;
  wire               push = (|req_valid) & ~filled[DEPTH-1];
  wire               pop = filled[0] & ag_req_ready;

  reg  [2:0]  pick_kind;
  reg  [3:0]  pick_stream;
  reg         pick_slot;
  reg  [16:0] pick_bytes;
  reg  [7:0]  pick_flags;
  reg         pick_parity;

  always @* begin
    pick_kind = 3'd0;
    pick_stream = 4'd0;
    pick_slot = 1'b0;
    pick_bytes = 17'd0;
    pick_flags = 8'd0;
    pick_parity = 1'b0;
    for (k = 0; k < PACKERS; k = k + 1) begin
      pick_kind = pick_kind | ({3{pick[k]}} & req_kind[3*k +: 3]);
      pick_stream = pick_stream | ({4{pick[k]}} & req_stream[4*k +: 4]);
      pick_slot = pick_slot | (pick[k] & req_slot[k]);
      pick_bytes = pick_bytes | ({17{pick[k]}} & req_bytes[17*k +: 17]);
      pick_flags = pick_flags | ({8{pick[k]}} & req_flags[8*k +: 8]);
      pick_parity = pick_parity | (pick[k] & req_parity[k]);
    end
  end

  wire [WIDTH-1:0] pick_request = {pick_kind, pick_stream, pick_slot, pick_bytes, pick_flags, pick_parity};

  always @(posedge clk) begin
    if (reset)
      last <= {PACKERS{1'b0}};
    else if (push)
      last <= pick;
  end

  assign req_taken = push ? pick : {PACKERS{1'b0}};

  // Request queue, head in place 0. A push goes to the first free place, or
  // to the last filled one when the head leaves in the same cycle.
  always @(posedge clk) begin
    if (reset)
      filled <= {DEPTH{1'b0}};
    else if (push & ~pop)
      filled <= {filled[DEPTH-2:0], 1'b1};
    else if (pop & ~push)
      filled <= {1'b0, filled[DEPTH-1:1]};
  end

  wire [DEPTH-1:0]       first_free = ~filled & {filled[DEPTH-2:0], 1'b1};
  wire [DEPTH-1:0]       last_filled = filled & ~{1'b0, filled[DEPTH-1:1]};
  wire [DEPTH-1:0]       target = pop ? last_filled : first_free;
  wire [WIDTH*DEPTH-1:0] queue;

  genvar place;
  generate
    for (place = 0; place < DEPTH; place = place + 1) begin : g_place
      wire             place_clk;
      wire             place_push = push & target[place];
      wire [WIDTH-1:0] above;
      reg  [WIDTH-1:0] request;

      if (place == DEPTH - 1) begin : g_top
        assign above = request;
      end else begin : g_below
        assign above = queue[WIDTH*(place+1) +: WIDTH];
      end

      clock_gate u_gate (
        .clk       (clk),
        .enable    (place_push | pop),
        .test_en   (test_en),
        .gated_clk (place_clk)
      );

      always @(posedge place_clk) begin
        request <= place_push ? pick_request : above;
      end

      assign queue[WIDTH*place +: WIDTH] = request;
    end
  endgenerate

  assign ag_req_valid = filled[0];
  assign {ag_req_kind, ag_req_stream, ag_req_slot, ag_req_bytes, ag_req_flags, ag_req_parity} = queue[WIDTH-1:0];

  // Requests that await an answer. Each port has at most one line open and
  // one frame close waiting, so eight places suffice for the four ports.
  reg  [PACKERS-1:0] answer_owner [0:7];
  reg                answer_close [0:7];
  reg  [3:0]         answer_stream [0:7];
  reg  [2:0]         answer_write;
  reg  [2:0]         answer_read;

  wire               answer_push = push & ((pick_kind == REQ_LINE_OPEN) | (pick_kind == REQ_FRAME_CLOSE));

  always @(posedge clk) begin
    if (reset) begin
      answer_write <= 3'd0;
      answer_read <= 3'd0;
    end else begin
      if (answer_push)
        answer_write <= answer_write + 3'd1;
      if (ag_rsp_valid)
        answer_read <= answer_read + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (answer_push) begin
      answer_owner[answer_write] <= pick;
      answer_close[answer_write] <= (pick_kind == REQ_FRAME_CLOSE);
      answer_stream[answer_write] <= pick_stream;
    end
  end

  assign rsp_route = ag_rsp_valid ? answer_owner[answer_read] : {PACKERS{1'b0}};
  assign rsp_close = answer_close[answer_read];
  assign rsp_stream = answer_stream[answer_read];

endmodule
