// Line length in memory of unpacked RAW10 and RAW12 lines, by constant multiplication
module csi_line_length (
  input  wire        clk,
  input  wire        reset,
  input  wire        start,
  input  wire [1:0]  start_tag,
  input  wire        raw12,
  input  wire [15:0] word_count,
  output reg         done,
  output reg  [1:0]  done_tag,
  output reg  [16:0] line_bytes
);

  // floor(x / 5) is (x * 0xCCCD) >> 18 and floor(x / 3) is (x * 0xAAAB) >> 17
  // for every 16-bit x. Both constants are 2 or 4 times (3 or 5) * 0x1111,
  // plus one, so each stage below has a single adder.
  reg        valid_1;
  reg        valid_2;
  reg        valid_3;
  reg [1:0]  tag_1;
  reg [1:0]  tag_2;
  reg [1:0]  tag_3;
  reg        raw12_1;
  reg        raw12_2;
  reg        raw12_3;
  reg [15:0] count_1;
  reg [15:0] count_2;
  reg [15:0] count_3;
  reg [18:0] times_small;
  reg [22:0] times_0x11;
  reg [31:0] scaled;

  wire [31:17] product;
  wire [16:0]  unused_product;
  wire [14:0]  quotient;

  always @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      done <= 1'b0;
    end else begin
      valid_1 <= start;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      done <= valid_3;
    end
  end

  // Three or five times
  always @(posedge clk) begin
    tag_1 <= start_tag;
    raw12_1 <= raw12;
    count_1 <= word_count;
    times_small <= {3'd0, word_count} + (raw12 ? {1'b0, word_count, 2'd0} : {2'd0, word_count, 1'b0});
  end

  // Times 0x11
  always @(posedge clk) begin
    tag_2 <= tag_1;
    raw12_2 <= raw12_1;
    count_2 <= count_1;
    times_0x11 <= {4'd0, times_small} + {times_small, 4'd0};
  end

  // Times 0x101, then twice or four times
  wire [30:0] times_0x1111;

  assign times_0x1111 = {8'd0, times_0x11} + {times_0x11, 8'd0};

  always @(posedge clk) begin
    tag_3 <= tag_2;
    raw12_3 <= raw12_2;
    count_3 <= count_2;
    scaled <= raw12_2 ? {times_0x1111, 1'b0} : {times_0x1111[29:0], 2'b00};
  end

  // Add one time and take the quotient's bytes in memory
  assign {product, unused_product} = scaled + {16'd0, count_3};
  assign quotient = raw12_3 ? product[31:17] : {1'b0, product[31:18]};

  always @(posedge clk) begin
    done_tag <= tag_3;
    line_bytes <= raw12_3 ? {quotient, 2'b00} : {quotient[13:0], 3'b000};
  end

endmodule
