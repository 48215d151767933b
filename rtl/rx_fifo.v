// Receive FIFO of one port, eight entries of flops between rx_clk and
// core_clk with Gray pointers. The core side splits an end entry that carries
// the last payload bytes into a payload and an end. A receive reset alone
// leaves both pointers as they are, and the front end writes the close of a
// packet that it cut. On a core reset the receive side zeroes its pointer at
// once, while the core side holds its own until the receive side has seen the
// reset and only then zeroes it, so neither side ever reads a pointer that
// jumped.
module rx_fifo (
  input  wire        rx_clk,
  input  wire        core_reset_rx,
  input  wire        test_en,
  input  wire        wr_valid,
  input  wire [1:0]  wr_kind,
  input  wire [2:0]  wr_bytes,
  input  wire [31:0] wr_data,
  output wire [3:0]  wr_free,
  input  wire        core_clk,
  input  wire        core_reset,
  input  wire        rx_reset_core,
  output reg         rxq_valid,
  input  wire        rxq_ready,
  output reg  [1:0]  rxq_kind,
  output reg  [2:0]  rxq_bytes,
  output reg  [31:0] rxq_data
);

  localparam [1:0] KIND_PAYLOAD = 2'd1;
  localparam [1:0] KIND_END = 2'd2;

  function [3:0] to_gray;
    input [3:0] value;
    begin
      to_gray = value ^ {1'b0, value[3:1]};
    end
  endfunction

  function [3:0] from_gray;
    input [3:0] value;
    begin
      from_gray[3] = value[3];
      from_gray[2] = value[3] ^ value[2];
      from_gray[1] = value[3] ^ value[2] ^ value[1];
      from_gray[0] = value[3] ^ value[2] ^ value[1] ^ value[0];
    end
  endfunction

  // Write pointer
  reg  [3:0] wr_pointer;
  reg  [3:0] wr_gray;
  wire       write;
  wire [3:0] wr_pointer_next;

  // The front end lets only its marker and count entries through in a
  // receive reset
  assign write = wr_valid && !core_reset_rx;
  assign wr_pointer_next = wr_pointer + 4'd1;

  always @(posedge rx_clk) begin
    if (core_reset_rx) begin
      wr_pointer <= 4'd0;
      wr_gray <= 4'd0;
    end else if (write) begin
      wr_pointer <= wr_pointer_next;
      wr_gray <= to_gray(wr_pointer_next);
    end
  end

  // Entries
  wire [8*37-1:0] stored;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_entry
      wire       entry_clk;
      reg [36:0] entry;

      clock_gate u_gate (
        .clk       (rx_clk),
        .enable    (write && wr_pointer[2:0] == slot),
        .test_en   (test_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {wr_kind, wr_bytes, wr_data};
      end

      assign stored[37*slot +: 37] = entry;
    end
  endgenerate

  // Read pointer into rx_clk
  reg  [3:0] rd_gray;
  wire [3:0] rd_gray_rx;
  wire [3:0] rd_pointer_rx;

  genvar position;
  generate
    for (position = 0; position < 4; position = position + 1) begin : g_rd_sync
      sync_bit u_sync (
        .clk (rx_clk),
        .d   (rd_gray[position]),
        .q   (rd_gray_rx[position])
      );
    end
  endgenerate

  assign rd_pointer_rx = from_gray(rd_gray_rx);
  assign wr_free = 4'd8 - (wr_pointer - rd_pointer_rx);

  // Write pointer into core_clk
  wire [3:0] wr_gray_core;

  generate
    for (position = 0; position < 4; position = position + 1) begin : g_wr_sync
      sync_bit u_sync (
        .clk (core_clk),
        .d   (wr_gray[position]),
        .q   (wr_gray_core[position])
      );
    end
  endgenerate

  // Read side hold, long enough for core_reset_rx to rise
  reg  [4:0] core_hold_count;
  wire       core_hold_done;

  assign core_hold_done = core_hold_count[4];

  always @(posedge core_clk) begin
    if (!core_reset)
      core_hold_count <= 5'd0;
    else if (!core_hold_done)
      core_hold_count <= core_hold_count + 5'd1;
  end

  // Head entry
  reg  [3:0]  rd_pointer;
  reg  [36:0] head;
  wire        empty;
  wire [1:0]  head_kind;
  wire [2:0]  head_bytes;
  wire [31:0] head_data;
  wire        head_split;
  integer     index;

  always @(*) begin
    head = stored[36:0];
    for (index = 1; index < 8; index = index + 1) begin
      if (rd_pointer[2:0] == index[2:0])
        head = stored[37*index +: 37];
    end
  end

  assign head_kind = head[36:35];
  assign head_bytes = head[34:32];
  assign head_data = head[31:0];
  assign head_split = head_kind == KIND_END && head_bytes != 3'd0;
  assign empty = wr_gray_core == rd_gray || core_reset;

  // Output register
  reg  end_pending;
  reg  end_crc;
  wire take;
  wire pop;
  wire [3:0] rd_pointer_next;

  assign take = !rxq_valid || rxq_ready;
  assign pop = take && !end_pending && !empty;
  assign rd_pointer_next = rd_pointer + 4'd1;

  // With a receive reset too, the clear does not wait for the hold. The
  // receive side may still write its close entries against the jumped
  // pointer until core_reset_rx reaches it, but that reset then zeroes its
  // own pointer and drops them, and this side reads nothing while in reset.
  always @(posedge core_clk) begin
    if (core_reset && (core_hold_done || rx_reset_core)) begin
      rd_pointer <= 4'd0;
      rd_gray <= 4'd0;
    end else if (pop) begin
      rd_pointer <= rd_pointer_next;
      rd_gray <= to_gray(rd_pointer_next);
    end
  end

  always @(posedge core_clk) begin
    if (core_reset) begin
      rxq_valid <= 1'b0;
      end_pending <= 1'b0;
    end else if (take) begin
      if (end_pending) begin
        rxq_valid <= 1'b1;
        rxq_kind <= KIND_END;
        rxq_bytes <= 3'd0;
        rxq_data <= {31'd0, end_crc};
        end_pending <= 1'b0;
      end else if (!empty) begin
        rxq_valid <= 1'b1;
        rxq_kind <= head_split ? KIND_PAYLOAD : head_kind;
        rxq_bytes <= head_bytes;
        rxq_data <= head_split ? {16'd0, head_data[15:0]} : head_data;
        end_pending <= head_split;
        end_crc <= head_data[16];
      end else begin
        rxq_valid <= 1'b0;
      end
    end
  end

endmodule
