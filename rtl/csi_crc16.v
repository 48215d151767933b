// Payload CRC-16 step over the first one to four bytes of a word
module csi_crc16 (
  input  wire [15:0] crc_in,
  input  wire [31:0] data,
  input  wire [2:0]  count,
  output reg  [15:0] crc_out
);

  // x^16 + x^12 + x^5 + 1, bits least significant first, so the register
  // shifts right and the reflected polynomial 0x8408 is folded in
  function [15:0] next_byte;
    input [15:0] crc;
    input [7:0]  value;
    integer bit_index;
    reg     feedback;
    begin
      next_byte = crc;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        feedback = next_byte[0] ^ value[bit_index];
        next_byte = {1'b0, next_byte[15:1]} ^ (feedback ? 16'h8408 : 16'h0000);
      end
    end
  endfunction

  wire [15:0] after_one;
  wire [15:0] after_two;
  wire [15:0] after_three;
  wire [15:0] after_four;

  assign after_one = next_byte(crc_in, data[7:0]);
  assign after_two = next_byte(after_one, data[15:8]);
  assign after_three = next_byte(after_two, data[23:16]);
  assign after_four = next_byte(after_three, data[31:24]);

  always @(*) begin
    case (count)
      3'd1:    crc_out = after_one;
      3'd2:    crc_out = after_two;
      3'd3:    crc_out = after_three;
      3'd4:    crc_out = after_four;
      default: crc_out = crc_in;
    endcase
  end

endmodule
