// CSI-2 packet header ECC check with single-bit correction
module csi_ecc (
  input  wire [31:0] header,
  output reg  [23:0] fixed,
  output wire        corrected,
  output wire        uncorrectable
);

  // Parity bits that each header bit enters, header bit 0 in the low six
  // bits. Every column has odd weight, so any double error gives an even,
  // nonzero syndrome that matches no column.
  localparam [143:0] COLUMNS = {
    6'b111011, 6'b110111, 6'b101111, 6'b011111,
    6'b111000, 6'b110100, 6'b110010, 6'b110001,
    6'b101100, 6'b101010, 6'b101001, 6'b100110,
    6'b100101, 6'b100011, 6'b011100, 6'b011010,
    6'b011001, 6'b010110, 6'b010101, 6'b010011,
    6'b001110, 6'b001101, 6'b001011, 6'b000111
  };

  reg  [5:0] parity;
  reg        column_match;
  wire [5:0] syndrome;
  wire       parity_bit_error;
  integer    position;
  integer    candidate;

  // Parity of the received bits
  always @(*) begin
    parity = 6'b000000;
    for (position = 0; position < 24; position = position + 1) begin
      if (header[position])
        parity = parity ^ COLUMNS[6*position +: 6];
    end
  end

  assign syndrome = parity ^ header[29:24];

  // Correction
  always @(*) begin
    fixed = header[23:0];
    column_match = 1'b0;
    for (candidate = 0; candidate < 24; candidate = candidate + 1) begin
      if (syndrome == COLUMNS[6*candidate +: 6]) begin
        fixed[candidate] = ~header[candidate];
        column_match = 1'b1;
      end
    end
  end

  // A lone syndrome bit is an error in the ECC byte itself
  assign parity_bit_error = (syndrome != 6'b000000) && ((syndrome & (syndrome - 6'd1)) == 6'b000000);
  assign corrected = column_match || parity_bit_error;
  assign uncorrectable = (syndrome != 6'b000000) && !corrected;

endmodule
