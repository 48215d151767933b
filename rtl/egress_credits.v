// Fabric credit counters: posted header, posted data (16 bytes) and non-posted header
module egress_credits (
  input  wire        clk,
  input  wire        reset,
  input  wire        ph_return,
  input  wire [4:0]  pd_return,
  input  wire        nph_return,
  input  wire        ph_use,
  input  wire [4:0]  pd_use,
  input  wire        nph_use,
  input  wire [4:0]  pd_need,
  output wire        ph_ok,
  output wire        pd_ok,
  output wire        nph_ok,
  output wire        pd_full
);

  // Widths bound the fabric's allotments: 255 posted headers, 4,095 data
  // units of 16 bytes and 255 non-posted headers.
  reg  [7:0]  ph_count;
  reg  [11:0] pd_count;
  reg  [7:0]  nph_count;

  always @(posedge clk) begin
    if (reset) begin
      ph_count <= 8'd0;
      pd_count <= 12'd0;
      nph_count <= 8'd0;
    end else begin
      ph_count <= ph_count + {7'd0, ph_return} - {7'd0, ph_use};
      pd_count <= pd_count + {7'd0, pd_return} - {7'd0, pd_use};
      nph_count <= nph_count + {7'd0, nph_return} - {7'd0, nph_use};
    end
  end

  assign ph_ok = (ph_count != 8'd0);
  assign pd_ok = (pd_count >= {7'd0, pd_need});
  assign nph_ok = (nph_count != 8'd0);
  assign pd_full = (pd_count >= 12'd16);

endmodule
