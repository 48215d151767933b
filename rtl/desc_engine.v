// Descriptor engine. Each enabled stream keeps up to eight descriptors of its
// ring fetched ahead in the descriptor RAM, slot = ring count mod 8. A short
// sequencer picks one stream at a time, takes a free tag out of 32 and issues
// a read of up to four descriptors that never crosses the end of the ring.
// Completions are registered at the port, looked up by tag in the next cycle
// and written into the RAM the cycle after, ahead of the address generator's
// reads. A stopped stream forgets its slots, and its late completions are
// still counted off their tags but never written.
module desc_engine (
  input  wire             clk,
  input  wire             reset,
  input  wire             test_en,

  // Configuration
  input  wire [15:0]      cfg_enable,
  input  wire [16*60-1:0] cfg_ring_base,
  input  wire [16*4-1:0]  cfg_ring_size,
  input  wire [16*16-1:0] cfg_prod_idx,

  // Completions from the fabric
  input  wire             fab_rx_valid,
  input  wire             fab_rx_sop,
  input  wire             fab_rx_eop,
  input  wire [127:0]     fab_rx_data,

  // Read requests to egress
  output reg              rdreq_valid,
  input  wire             rdreq_ready,
  output reg  [63:4]      rdreq_addr,
  output reg  [2:0]       rdreq_count,
  output reg  [4:0]       rdreq_tag,

  // Descriptors to the address generator
  output wire [15:0]      de_avail,
  input  wire             take_valid,
  output wire             take_ready,
  input  wire [3:0]       take_stream,
  output reg              de_desc_valid,
  output reg  [3:0]       de_desc_stream,
  output reg  [63:5]      de_desc_buffer,
  output reg  [31:5]      de_desc_length,
  output reg  [15:0]      de_desc_index,

  // Status
  output wire [15:0]      de_idle,
  output reg  [15:0]      st_fetch_error,
  output reg              ev_bad_completion
);

  integer s;
  integer t;
  genvar  g;

  // Stream state
  reg  [15:0]      running;
  reg  [16*16-1:0] fetch_count;
  reg  [16*16-1:0] take_count;
  reg  [16*8-1:0]  slot_valid;
  reg  [16*4-1:0]  tags_out;
  wire [16*60-1:0] ring_base;
  wire [16*4-1:0]  ring_order;

  // A stream starts from idle with its indices at zero and its ring sampled
  wire [15:0] start = cfg_enable & ~running & de_idle;
  wire [15:0] stop = ~cfg_enable & running;

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_ring
      wire       ring_clk;
      wire [3:0] size = cfg_ring_size[g*4 +: 4];
      reg  [59:0] base;
      reg  [3:0]  order;

      clock_gate u_ring_gate (
        .clk       (clk),
        .enable    (start[g]),
        .test_en   (test_en),
        .gated_clk (ring_clk)
      );

      always @(posedge ring_clk) begin
        base <= cfg_ring_base[g*60 +: 60];
        order <= (size == 4'd0) ? 4'd1 : size;
      end

      assign ring_base[g*60 +: 60] = base;
      assign ring_order[g*4 +: 4] = order;
      assign de_idle[g] = ~running[g] & (tags_out[g*4 +: 4] == 4'd0);
    end
  endgenerate

  // Fetch eligibility, one register stage ahead of the sequencer
  reg  [15:0]     eligible;
  reg  [16*3-1:0] eligible_count;
  reg  [15:0]     eligible_next;
  reg  [16*3-1:0] count_next;
  reg  [15:0]     pending;
  reg  [3:0]      held;
  reg  [15:0]     to_end;
  reg  [3:0]      room;
  reg  [2:0]      count;

  always @(*) begin
    for (s = 0; s < 16; s = s + 1) begin
      pending = cfg_prod_idx[s*16 +: 16] - fetch_count[s*16 +: 16];
      held = fetch_count[s*16 +: 4] - take_count[s*16 +: 4];
      room = 4'd8 - held;
      to_end = (16'd1 << ring_order[s*4 +: 4]) - (fetch_count[s*16 +: 16] & ~(16'hffff << ring_order[s*4 +: 4]));
      count = 3'd4;
      if (pending < 16'd4)
        count = pending[2:0];
      if ({1'b0, room} < {2'b00, count})
        count = room[2:0];
      if (to_end < {13'd0, count})
        count = to_end[2:0];
      eligible_next[s] = running[s] & ~stop[s] & ~st_fetch_error[s] & (count != 3'd0);
      count_next[s*3 +: 3] = count;
    end
  end

  always @(posedge clk) begin
    eligible <= eligible_next;
    eligible_count <= count_next;
  end

  // Tag table
  reg  [31:0]    tag_busy;
  reg  [32*4-1:0] tag_stream;
  reg  [32*3-1:0] tag_slot;
  reg  [32*3-1:0] tag_left;

  reg  [4:0]     free_tag;
  reg            free_found;

  always @(*) begin
    free_tag = 5'd0;
    free_found = 1'b0;
    for (t = 31; t >= 0; t = t - 1) begin
      if (~tag_busy[t]) begin
        free_tag = t[4:0];
        free_found = 1'b1;
      end
    end
  end

  // Round robin over eligible streams
  reg  [3:0]     last_pick;
  reg  [3:0]     pick;
  reg            pick_found;
  reg  [3:0]     probe;

  always @(*) begin
    pick = 4'd0;
    pick_found = 1'b0;
    for (s = 16; s >= 1; s = s - 1) begin
      probe = last_pick + s[3:0];
      if (eligible[probe]) begin
        pick = probe;
        pick_found = 1'b1;
      end
    end
  end

  // Read sequencer
  localparam SEQ_IDLE = 2'd0;
  localparam SEQ_LOW  = 2'd1;
  localparam SEQ_HIGH = 2'd2;
  localparam SEQ_SEND = 2'd3;

  reg  [1:0]     seq_state;
  reg  [3:0]     seq_stream;
  reg  [2:0]     seq_count;
  reg  [4:0]     seq_tag;
  reg  [14:0]    seq_offset;
  reg  [59:0]    seq_base;
  reg  [7:0]     seq_low_sum;
  reg            seq_carry;

  wire           issue = (seq_state == SEQ_IDLE) & pick_found & free_found;
  wire [14:0]    pick_fetch = fetch_count[pick*16 +: 15];
  wire [3:0]     pick_order = ring_order[pick*4 +: 4];
  wire [8:0]     low_sum = {1'b0, seq_base[7:0]} + {1'b0, seq_offset[7:0]};

  always @(posedge clk) begin
    if (reset) begin
      seq_state <= SEQ_IDLE;
      last_pick <= 4'd15;
      rdreq_valid <= 1'b0;
    end else begin
      case (seq_state)
        SEQ_IDLE: begin
          if (issue) begin
            seq_state <= SEQ_LOW;
            last_pick <= pick;
          end
        end
        SEQ_LOW: seq_state <= SEQ_HIGH;
        SEQ_HIGH: begin
          seq_state <= SEQ_SEND;
          rdreq_valid <= 1'b1;
        end
        SEQ_SEND: begin
          if (rdreq_ready) begin
            seq_state <= SEQ_IDLE;
            rdreq_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Ring address, split at bit 12: bits 11:4 first, then bits 63:12 with the carry
  always @(posedge clk) begin
    if (issue) begin
      seq_stream <= pick;
      seq_count <= eligible_count[pick*3 +: 3];
      seq_tag <= free_tag;
      seq_offset <= pick_fetch[14:0] & ~(15'h7fff << pick_order);
      seq_base <= ring_base[pick*60 +: 60];
    end
  end

  always @(posedge clk) begin
    if (seq_state == SEQ_LOW) begin
      seq_low_sum <= low_sum[7:0];
      seq_carry <= low_sum[8];
    end
  end

  always @(posedge clk) begin
    if (seq_state == SEQ_HIGH) begin
      rdreq_addr <= {seq_base[59:8] + {45'd0, seq_offset[14:8]} + {51'd0, seq_carry}, seq_low_sum};
      rdreq_count <= seq_count;
      rdreq_tag <= seq_tag;
    end
  end

  // Completion input registers at the east edge
  reg            rx_valid;
  reg            rx_sop;
  reg            rx_eop;
  reg  [127:0]   rx_data;

  always @(posedge clk) begin
    if (reset) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= fab_rx_valid;
    end
  end

  always @(posedge clk) begin
    if (fab_rx_valid) begin
      rx_sop <= fab_rx_sop;
      rx_eop <= fab_rx_eop;
      rx_data <= fab_rx_data;
    end
  end

  // Tag lookup, the cycle after the header
  wire [4:0]     head_tag = rx_data[22:18];
  wire [2:0]     head_status = rx_data[41:39];
  wire [1:0]     head_skip = rx_data[37:36];
  wire           head_known = (rx_data[7:0] == 8'h4a) & (rx_data[25:23] == 3'd0) & tag_busy[head_tag];
  wire           header = rx_valid & rx_sop;
  wire           beat = rx_valid & ~rx_sop;

  reg            cpl_open;
  reg            cpl_good;
  reg            cpl_error;
  reg  [4:0]     cpl_tag;
  reg  [3:0]     cpl_stream;
  reg  [2:0]     cpl_slot;
  reg  [2:0]     cpl_left;

  wire [3:0]     lookup_stream = tag_stream[head_tag*4 +: 4];
  wire [2:0]     lookup_slot = tag_slot[head_tag*3 +: 3] + {1'b0, head_skip};
  wire [2:0]     lookup_left = tag_left[head_tag*3 +: 3];

  // Write of one descriptor, the cycle after its beat
  wire           beat_write = beat & cpl_open & cpl_good & (cpl_left != 3'd0) & running[cpl_stream];
  wire           beat_count = beat & cpl_open & (cpl_left != 3'd0);
  wire           beat_extra = beat & cpl_open & ~cpl_error & (cpl_left == 3'd0);
  wire           cpl_end = rx_valid & rx_eop & (rx_sop ? head_known : cpl_open);
  wire [2:0]     left_after = cpl_left - {2'd0, beat_count};
  wire           tag_done = cpl_end & (rx_sop ? (head_status != 3'd0) : (cpl_error | (left_after == 3'd0)));

  always @(posedge clk) begin
    if (reset) begin
      cpl_open <= 1'b0;
      ev_bad_completion <= 1'b0;
    end else begin
      ev_bad_completion <= (header & ~head_known) | beat_extra;
      if (header)
        cpl_open <= head_known & ~rx_eop;
      else if (rx_valid & rx_eop)
        cpl_open <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (header) begin
      cpl_tag <= head_tag;
      cpl_stream <= lookup_stream;
      cpl_slot <= lookup_slot;
      cpl_left <= lookup_left;
      cpl_good <= head_known & (head_status == 3'd0);
      cpl_error <= head_status != 3'd0;
    end else if (beat_count) begin
      cpl_slot <= cpl_slot + 3'd1;
      cpl_left <= left_after;
    end
  end

  // RAM port: a completion's write goes first, a take waits for it
  reg            ram_write;
  reg  [6:0]     ram_write_addr;
  reg  [127:0]   ram_write_data;
  reg  [3:0]     ram_write_stream;
  reg  [2:0]     ram_write_slot;

  always @(posedge clk) begin
    if (reset) begin
      ram_write <= 1'b0;
    end else begin
      ram_write <= beat_write;
    end
  end

  always @(posedge clk) begin
    if (beat_write) begin
      ram_write_addr <= {cpl_stream, cpl_slot};
      ram_write_data <= rx_data;
      ram_write_stream <= cpl_stream;
      ram_write_slot <= cpl_slot;
    end
  end

  assign take_ready = ~ram_write;

  wire           take = take_valid & take_ready;
  wire [15:0]    take_index = take_count[take_stream*16 +: 16];
  wire [127:0]   ram_rdata;

  desc_ram u_desc_ram (
    .clk   (clk),
    .en    (ram_write | take),
    .we    (ram_write),
    .addr  (ram_write ? ram_write_addr : {take_stream, take_index[2:0]}),
    .wdata (ram_write_data),
    .rdata (ram_rdata)
  );

  // Descriptor out, registered after the RAM
  reg            read_pending;
  reg  [3:0]     read_stream;
  reg  [15:0]    read_index;

  always @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      de_desc_valid <= 1'b0;
    end else begin
      read_pending <= take;
      de_desc_valid <= read_pending;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      read_stream <= take_stream;
      read_index <= take_index;
    end
  end

  // Reserved descriptor bits and the ignored low address and length bits
  wire           ram_unused = |{ram_rdata[127:96], ram_rdata[68:64], ram_rdata[4:0]};

  always @(posedge clk) begin
    if (read_pending) begin
      de_desc_stream <= read_stream;
      de_desc_index <= read_index;
      de_desc_buffer <= ram_rdata[63:5];
      de_desc_length <= ram_rdata[95:69];
    end
  end

  // Availability: the slot at the take index holds its descriptor
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_avail
      assign de_avail[g] = running[g] & slot_valid[g*8 + take_count[g*16 +: 3]];
    end
  endgenerate

  // Tag table updates
  always @(posedge clk) begin
    if (reset) begin
      tag_busy <= 32'd0;
    end else begin
      if (issue)
        tag_busy[free_tag] <= 1'b1;
      if (tag_done)
        tag_busy[rx_sop ? head_tag : cpl_tag] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (seq_state == SEQ_LOW) begin
      tag_stream[seq_tag*4 +: 4] <= seq_stream;
      tag_slot[seq_tag*3 +: 3] <= fetch_count[seq_stream*16 +: 3] - seq_count;
      tag_left[seq_tag*3 +: 3] <= seq_count;
    end
    if (cpl_end & ~rx_sop)
      tag_left[cpl_tag*3 +: 3] <= left_after;
  end

  // Stream state updates
  wire [3:0]     done_stream = rx_sop ? lookup_stream : cpl_stream;

  always @(posedge clk) begin
    if (reset) begin
      running <= 16'd0;
      st_fetch_error <= 16'd0;
      fetch_count <= {16*16{1'b0}};
      take_count <= {16*16{1'b0}};
      slot_valid <= {16*8{1'b0}};
      tags_out <= {16*4{1'b0}};
    end else begin
      for (s = 0; s < 16; s = s + 1) begin
        if (start[s]) begin
          running[s] <= 1'b1;
          st_fetch_error[s] <= 1'b0;
          fetch_count[s*16 +: 16] <= 16'd0;
          take_count[s*16 +: 16] <= 16'd0;
          slot_valid[s*8 +: 8] <= 8'd0;
        end else if (stop[s]) begin
          running[s] <= 1'b0;
          slot_valid[s*8 +: 8] <= 8'd0;
        end else begin
          if (issue & (pick == s[3:0]))
            fetch_count[s*16 +: 16] <= fetch_count[s*16 +: 16] + {13'd0, eligible_count[s*3 +: 3]};
          if (take & (take_stream == s[3:0])) begin
            take_count[s*16 +: 16] <= take_count[s*16 +: 16] + 16'd1;
            slot_valid[s*8 + {29'd0, take_count[s*16 +: 3]}] <= 1'b0;
          end
          if (ram_write & (ram_write_stream == s[3:0]))
            slot_valid[s*8 + {29'd0, ram_write_slot}] <= 1'b1;
          if (header & head_known & (head_status != 3'd0) & (lookup_stream == s[3:0]))
            st_fetch_error[s] <= 1'b1;
        end
        case ({issue & (pick == s[3:0]), tag_done & (done_stream == s[3:0])})
          2'b10: tags_out[s*4 +: 4] <= tags_out[s*4 +: 4] + 4'd1;
          2'b01: tags_out[s*4 +: 4] <= tags_out[s*4 +: 4] - 4'd1;
          default: tags_out[s*4 +: 4] <= tags_out[s*4 +: 4];
        endcase
      end
    end
  end

endmodule
