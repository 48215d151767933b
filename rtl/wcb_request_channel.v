// Request channel from the buffer front ends to the address generator. Each
// port has its own queue of DEPTH places, in request order, which feeds that
// port's lane of the address generator, so a busy port never holds up the
// others. A front end's request goes to the queue of its stream's port, and
// the front end goes on as soon as it is queued. Frame starts are queued
// too, with their frame numbers, so a start and the requests of its frame
// stay in order. Answers carry their stream and go back to the front end
// that serves the stream's port.
module wcb_request_channel #(
  parameter PACKERS = 2,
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
  input  wire [PACKERS*6-1:0]  req_received,
  input  wire [PACKERS*8-1:0]  req_flags,
  output wire [PACKERS-1:0]    req_taken,
  output wire [PACKERS-1:0]    rsp_route,

  // Address generator, one queue head per port
  output wire [3:0]            ag_req_valid,
  input  wire [3:0]            ag_req_ready,
  output wire [4*3-1:0]        ag_req_kind,
  output wire [4*2-1:0]        ag_req_channel,
  output wire [3:0]            ag_req_slot,
  output wire [4*17-1:0]       ag_req_bytes,
  output wire [4*6-1:0]        ag_req_received,
  output wire [4*8-1:0]        ag_req_flags,
  output wire [15:0]           ag_req_queued,
  input  wire                  ag_rsp_valid,
  input  wire [3:2]            ag_rsp_stream
);

  // Request fields, from the top: kind, channel, slot, bytes, bytes
  // received, flags
  localparam WIDTH = 37;
  localparam CHANNEL_AT = 32;

  localparam [PACKERS-1:0] ONE = 1;

  wire [4*PACKERS-1:0] port_taken;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_port
      // Port q is served by front end q*PACKERS/4
      localparam OWNER = (q * PACKERS) / 4;
      localparam [1:0] PORT = q;

      reg  [DEPTH-1:0] filled;

      wire             push = req_valid[OWNER] & (req_stream[4*OWNER+2 +: 2] == PORT) & ~filled[DEPTH-1];
      wire             pop = filled[0] & ag_req_ready[q];
      wire [WIDTH-1:0] request = {req_kind[3*OWNER +: 3], req_stream[4*OWNER +: 2], req_slot[OWNER],
                                  req_bytes[17*OWNER +: 17], req_received[6*OWNER +: 6],
                                  req_flags[8*OWNER +: 8]};

      assign port_taken[PACKERS*q +: PACKERS] = push ? (ONE << OWNER) : {PACKERS{1'b0}};

      // Queue, head in place 0. A push goes to the first free place, or to
      // the last filled one when the head leaves in the same cycle.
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
      for (place = 0; place < DEPTH; place = place + 1) begin : g_place
        wire             place_clk;
        wire             place_push = push & target[place];
        wire [WIDTH-1:0] above;
        reg  [WIDTH-1:0] entry;

        if (place == DEPTH - 1) begin : g_top
          assign above = entry;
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
          entry <= place_push ? request : above;
        end

        assign queue[WIDTH*place +: WIDTH] = entry;
      end

      assign ag_req_valid[q] = filled[0];
      assign {ag_req_kind[3*q +: 3], ag_req_channel[2*q +: 2], ag_req_slot[q], ag_req_bytes[17*q +: 17],
              ag_req_received[6*q +: 6], ag_req_flags[8*q +: 8]} = queue[WIDTH-1:0];

      // Streams with a request in the queue, for their idle state
      reg [3:0] queued;
      integer   n;

      always @(*) begin
        queued = 4'd0;
        for (n = 0; n < DEPTH; n = n + 1)
          queued = queued | ({4{filled[n]}} & (4'd1 << queue[WIDTH*n + CHANNEL_AT +: 2]));
      end

      assign ag_req_queued[4*q +: 4] = queued;
    end
  endgenerate

  // A front end's request is taken by the queue of its port
  reg  [PACKERS-1:0] taken_any;
  reg  [PACKERS-1:0] route_any;
  integer            k;

  always @(*) begin
    taken_any = {PACKERS{1'b0}};
    route_any = {PACKERS{1'b0}};
    for (k = 0; k < 4; k = k + 1) begin
      taken_any = taken_any | port_taken[PACKERS*k +: PACKERS];
      if (ag_rsp_valid & (ag_rsp_stream[3:2] == k[1:0]))
        route_any = route_any | (ONE << ((k * PACKERS) / 4));
    end
  end

  assign req_taken = taken_any;
  assign rsp_route = route_any;

endmodule
