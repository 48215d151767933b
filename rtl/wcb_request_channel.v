// Request channel from the buffer front ends to the address generator. One
// output register is loaded in round robin from the front ends' requests.
// Line opens and frame closes are answered in request order, so a small queue
// of their owners routes each answer back.
module wcb_request_channel #(
  parameter PACKERS = 2
) (
  input  wire                clk,
  input  wire                reset,

  // Front ends
  input  wire [PACKERS-1:0]    req_valid,
  input  wire [PACKERS*3-1:0]  req_kind,
  input  wire [PACKERS*4-1:0]  req_stream,
  input  wire [PACKERS-1:0]    req_slot,
  input  wire [PACKERS*16-1:0] req_frame,
  input  wire [PACKERS*17-1:0] req_bytes,
  input  wire [PACKERS*8-1:0]  req_flags,
  output wire [PACKERS-1:0]    req_taken,
  output wire [PACKERS-1:0]    req_done,
  output wire [PACKERS-1:0]    rsp_route,

  // Address generator
  output reg                 ag_req_valid,
  input  wire                ag_req_ready,
  output reg  [2:0]          ag_req_kind,
  output reg  [3:0]          ag_req_stream,
  output reg                 ag_req_slot,
  output reg  [15:0]         ag_req_frame,
  output reg  [16:0]         ag_req_bytes,
  output reg  [7:0]          ag_req_flags,
  input  wire                ag_rsp_valid
);

  localparam [2:0] REQ_LINE_OPEN = 3'd1;
  localparam [2:0] REQ_FRAME_CLOSE = 3'd4;

  localparam [PACKERS-1:0] ONE = 1;

  integer k;

  // Round robin pick, one-hot
  reg  [PACKERS-1:0] last;
  reg  [PACKERS-1:0] owner;

  wire [PACKERS-1:0] upper = req_valid & ~((last << 1) - ONE);
  wire [PACKERS-1:0] upper_first = upper & (~upper + ONE);
  wire [PACKERS-1:0] any_first = req_valid & (~req_valid + ONE);
  wire [PACKERS-1:0] pick = (|upper) ? upper_first : any_first;
  wire               load = ~ag_req_valid & (|req_valid);
  wire               handshake = ag_req_valid & ag_req_ready;

  reg  [2:0]  pick_kind;
  reg  [3:0]  pick_stream;
  reg         pick_slot;
  reg  [15:0] pick_frame;
  reg  [16:0] pick_bytes;
  reg  [7:0]  pick_flags;

  always @* begin
    pick_kind = 3'd0;
    pick_stream = 4'd0;
    pick_slot = 1'b0;
    pick_frame = 16'd0;
    pick_bytes = 17'd0;
    pick_flags = 8'd0;
    for (k = 0; k < PACKERS; k = k + 1) begin
      pick_kind = pick_kind | ({3{pick[k]}} & req_kind[3*k +: 3]);
      pick_stream = pick_stream | ({4{pick[k]}} & req_stream[4*k +: 4]);
      pick_slot = pick_slot | (pick[k] & req_slot[k]);
      pick_frame = pick_frame | ({16{pick[k]}} & req_frame[16*k +: 16]);
      pick_bytes = pick_bytes | ({17{pick[k]}} & req_bytes[17*k +: 17]);
      pick_flags = pick_flags | ({8{pick[k]}} & req_flags[8*k +: 8]);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      ag_req_valid <= 1'b0;
      last <= {PACKERS{1'b0}};
    end else if (load) begin
      ag_req_valid <= 1'b1;
      last <= pick;
    end else if (handshake) begin
      ag_req_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      owner <= pick;
      ag_req_kind <= pick_kind;
      ag_req_stream <= pick_stream;
      ag_req_slot <= pick_slot;
      ag_req_frame <= pick_frame;
      ag_req_bytes <= pick_bytes;
      ag_req_flags <= pick_flags;
    end
  end

  assign req_taken = load ? pick : {PACKERS{1'b0}};
  assign req_done = handshake ? owner : {PACKERS{1'b0}};

  // Owners of the requests that wait for an answer. Each front end has at
  // most one, so four places always suffice.
  reg  [PACKERS-1:0] answer_owner [0:3];
  reg  [1:0]         answer_write;
  reg  [1:0]         answer_read;

  wire               answer_push = load & ((pick_kind == REQ_LINE_OPEN) | (pick_kind == REQ_FRAME_CLOSE));

  always @(posedge clk) begin
    if (reset) begin
      answer_write <= 2'd0;
      answer_read <= 2'd0;
    end else begin
      if (answer_push)
        answer_write <= answer_write + 2'd1;
      if (ag_rsp_valid)
        answer_read <= answer_read + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (answer_push)
      answer_owner[answer_write] <= pick;
  end

  assign rsp_route = ag_rsp_valid ? answer_owner[answer_read] : {PACKERS{1'b0}};

endmodule
