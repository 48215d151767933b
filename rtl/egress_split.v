// Split of a chunk at a 4 KB boundary, and the request header fields. The
// split follows from the held request; the header fields are registered in
// the cycle after the request is committed.
module egress_split (
  input  wire         clk,
  input  wire         test_en,
  input  wire         load,
  input  wire         req_read,
  input  wire [63:4]  req_addr,
  input  wire [8:0]   req_bytes,
  input  wire [2:0]   req_count,
  input  wire [4:0]   req_tag,
  output wire         split,
  output wire [3:0]   first_beats,
  output wire [3:0]   total_beats,
  output wire [127:0] first_header,
  output wire [127:0] second_header
);

  localparam [7:0] TYPE_WRITE = 8'h60;
  localparam [7:0] TYPE_READ = 8'h20;

  // Beats and the boundary. A chunk is 32-byte aligned, so only one that
  // starts in the last 256 bytes of a page can cross it.
  wire [6:0]  words = req_bytes[8:2] + {6'd0, |req_bytes[1:0]};
  wire [3:0]  room = 4'd8 - {1'b0, req_addr[7:5]};

  assign total_beats = req_bytes[8:5] + {3'd0, |req_bytes[4:0]};
  assign split = ~req_read & (req_addr[11:8] == 4'hf) & (total_beats > room);
  assign first_beats = split ? room : total_beats;

  wire [6:0]  first_words = split ? {room, 3'd0} : words;
  wire [6:0]  second_words = words - {room, 3'd0};

  // Header fields
  wire        field_clk;
  reg         field_read;
  reg  [6:0]  field_first_length;
  reg  [6:0]  field_second_length;
  reg  [4:0]  field_tag;
  reg  [63:4] field_first_addr;
  reg  [63:12] field_second_addr;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .test_en   (test_en),
    .gated_clk (field_clk)
  );

  // The second write starts on the next page, so its high part only increments
  always @(posedge field_clk) begin
    field_read <= req_read;
    field_first_length <= req_read ? {2'd0, req_count, 2'd0} : first_words;
    field_second_length <= second_words;
    field_tag <= req_read ? req_tag : 5'd0;
    field_first_addr <= req_addr;
    field_second_addr <= req_addr[63:12] + 52'd1;
  end

  assign first_header = {32'd0, field_first_addr, 4'd0, 6'd0, 3'd0, field_tag, 3'd0, field_first_length,
                         field_read ? TYPE_READ : TYPE_WRITE};
  assign second_header = {32'd0, field_second_addr, 12'd0, 6'd0, 8'd0, 3'd0, field_second_length, TYPE_WRITE};

endmodule
