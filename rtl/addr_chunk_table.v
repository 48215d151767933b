// Destination address of each chunk entry, bits 63:5
module addr_chunk_table #(
  parameter ENTRIES = 32,
  parameter INDEX_BITS = 5
) (
  input  wire                  clk,
  input  wire                  test_en,
  input  wire                  write,
  input  wire [INDEX_BITS-1:0] write_entry,
  input  wire [63:5]           write_address,
  input  wire [INDEX_BITS-1:0] read_entry,
  output wire [63:5]           read_address
);

  wire [ENTRIES*59-1:0] table_all;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : entry
      localparam [INDEX_BITS-1:0] INDEX = e;
      wire       entry_clk;
      reg [63:5] address;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write & (write_entry == INDEX)),
        .test_en   (test_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        address <= write_address;
      end

      assign table_all[e*59 +: 59] = address;
    end
  endgenerate

  assign read_address = table_all[read_entry*59 +: 59];

endmodule
