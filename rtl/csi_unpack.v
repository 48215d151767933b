// Unpacks one payload entry of a line, after the bytes left over from the entries before it
module csi_unpack (
  input  wire [1:0]  format,
  input  wire        unpack,
  input  wire [31:0] residual,
  input  wire [2:0]  residual_count,
  input  wire [31:0] data,
  input  wire [2:0]  bytes,
  output reg  [63:0] out_data,
  output reg  [1:0]  out_dwords,
  output reg  [2:0]  out_tail,
  output reg  [31:0] next_residual,
  output reg  [2:0]  next_residual_count
);

  localparam [1:0] FORMAT_RAW8 = 2'd0;
  localparam [1:0] FORMAT_RAW10 = 2'd1;

  // Valid bytes only
  reg [31:0] clean;

  always @(*) begin
    case (bytes)
      3'd1:    clean = {24'd0, data[7:0]};
      3'd2:    clean = {16'd0, data[15:0]};
      3'd3:    clean = {8'd0, data[23:0]};
      default: clean = data;
    endcase
  end

  // Window of the left-over bytes followed by this entry
  reg  [63:0] window;
  wire [3:0]  total;

  always @(*) begin
    case (residual_count)
      3'd1:    window = {24'd0, clean, residual[7:0]};
      3'd2:    window = {16'd0, clean, residual[15:0]};
      3'd3:    window = {8'd0, clean, residual[23:0]};
      3'd4:    window = {clean, residual};
      default: window = {32'd0, clean};
    endcase
  end

  assign total = {1'b0, residual_count} + {1'b0, bytes};

  // Pixels as 16-bit containers
  wire [63:0] raw8_pixels;
  wire [63:0] raw10_pixels;
  wire [31:0] raw12_first;
  wire [31:0] raw12_second;

  assign raw8_pixels = {8'd0, clean[31:24], 8'd0, clean[23:16], 8'd0, clean[15:8], 8'd0, clean[7:0]};

  // The fifth byte of a RAW10 group holds the two low bits of each pixel
  assign raw10_pixels = {6'd0, window[31:24], window[39:38],
                         6'd0, window[23:16], window[37:36],
                         6'd0, window[15:8], window[35:34],
                         6'd0, window[7:0], window[33:32]};

  // The third byte of a RAW12 group holds the four low bits of both pixels
  assign raw12_first = {4'd0, window[15:8], window[23:20], 4'd0, window[7:0], window[19:16]};
  assign raw12_second = {4'd0, window[39:32], window[47:44], 4'd0, window[31:24], window[43:40]};

  always @(*) begin
    out_data = {32'd0, clean};
    out_dwords = 2'd1;
    out_tail = bytes;
    next_residual = 32'd0;
    next_residual_count = 3'd0;
    if (unpack) begin
      case (format)
        FORMAT_RAW8: begin
          out_data = raw8_pixels;
          out_dwords = (bytes > 3'd2) ? 2'd2 : 2'd1;
          out_tail = bytes[0] ? 3'd2 : 3'd4;
        end
        FORMAT_RAW10: begin
          out_data = raw10_pixels;
          out_tail = 3'd4;
          if (total >= 4'd5) begin
            out_dwords = 2'd2;
            next_residual = {8'd0, window[63:40]};
            next_residual_count = total[2:0] - 3'd5;
          end else begin
            out_dwords = 2'd0;
            next_residual = window[31:0];
            next_residual_count = total[2:0];
          end
        end
        default: begin
          out_tail = 3'd4;
          if (total >= 4'd6) begin
            out_data = {raw12_second, raw12_first};
            out_dwords = 2'd2;
            next_residual = {16'd0, window[63:48]};
            next_residual_count = total[2:0] - 3'd6;
          end else if (total >= 4'd3) begin
            out_data = {32'd0, raw12_first};
            out_dwords = 2'd1;
            next_residual = {8'd0, window[47:24]};
            next_residual_count = total[2:0] - 3'd3;
          end else begin
            out_dwords = 2'd0;
            next_residual = window[31:0];
            next_residual_count = total[2:0];
          end
        end
      endcase
    end
  end

endmodule
