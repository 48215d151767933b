// Egress. A round robin over the streams' ready chunks, with one more turn
// for descriptor reads, picks one request at a time (cycle 1). Cycle 2 reads
// the chunk's size and address and checks credits, and commits the request
// once the fabric port is free for its header. The split at a 4 KB boundary
// is worked out in cycle 3, the header built in cycle 4 and sent in cycle 5,
// while the beats are read from the buffer from cycle 3 on, so that they
// follow the header with no gap and full chunks leave every nine cycles.
module egress (
  input  wire            clk,
  input  wire            reset,
  input  wire            test_en,

  // Buffer
  input  wire [31:0]     ck_ready,
  input  wire [32*9-1:0] ck_bytes,
  input  wire [31:0]     ck_status,
  output wire [4:0]      ck_addr_sel,
  input  wire [63:5]     ck_addr,
  output reg             rd_valid,
  output reg  [4:0]      rd_entry,
  output reg  [2:0]      rd_beat,
  input  wire [255:0]    rd_data,
  output reg             ck_free_valid,
  output reg  [4:0]      ck_free_entry,
  output reg             ck_free_status,

  // Descriptor reads
  input  wire            rdreq_valid,
  output wire            rdreq_ready,
  input  wire [63:4]     rdreq_addr,
  input  wire [2:0]      rdreq_count,
  input  wire [4:0]      rdreq_tag,
  output wire            rdreq_waiting,
  output wire [4:0]      rdreq_waiting_tag,

  // Fabric port
  output reg             fab_tx_valid,
  output reg             fab_tx_sop,
  output reg             fab_tx_eop,
  output reg  [255:0]    fab_tx_data,
  input  wire            fab_tx_ph_credit,
  input  wire [4:0]      fab_tx_pd_credit,
  input  wire            fab_tx_nph_credit,
  output reg             fab_up
);

  integer k;

  // Link state and credit returns at the port
  reg          ph_return;
  reg  [4:0]   pd_return;
  reg          nph_return;

  always @(posedge clk) begin
    if (reset) begin
      fab_up <= 1'b0;
      ph_return <= 1'b0;
      pd_return <= 5'd0;
      nph_return <= 1'b0;
    end else begin
      fab_up <= 1'b1;
      ph_return <= fab_tx_ph_credit;
      pd_return <= fab_tx_pd_credit;
      nph_return <= fab_tx_nph_credit;
    end
  end

  // Ready chunks (cycle 0). Each stream's chunks go in slot order, from
  // its own turn bit. An entry that has been picked stays masked until its
  // free has come back as a low ready, so it is never sent twice.
  reg  [31:0]  ready_seen;
  reg  [31:0]  sent;
  reg  [15:0]  turn;
  wire [31:0]  ready_open = ready_seen & ~sent;
  wire [15:0]  stream_request;

  always @(posedge clk) begin
    if (reset)
      ready_seen <= 32'd0;
    else
      ready_seen <= ck_ready;
  end

  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : stream
      assign stream_request[s] = turn[s] ? ready_open[2*s+1] : ready_open[2*s];
    end
  endgenerate

  // Descriptor read waiting for its turn
  reg          read_held;
  reg  [63:4]  read_addr;
  reg  [2:0]   read_count;
  reg  [4:0]   read_tag;
  wire         read_take = rdreq_valid & ~read_held;
  wire         read_clk;

  assign rdreq_ready = ~read_held;
  assign rdreq_waiting = read_held;
  assign rdreq_waiting_tag = read_tag;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_take),
    .test_en   (test_en),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk) begin
    read_addr <= rdreq_addr;
    read_count <= rdreq_count;
    read_tag <= rdreq_tag;
  end

  // Arbitration (cycle 1), only while the pick register is empty
  reg          pick_valid;
  reg          pick_read;
  reg  [4:0]   pick_entry;
  wire [16:0]  grant;
  wire         commit;
  wire         nph_ok;
  reg          read_offer;

  wire         arbitrate = ~pick_valid;
  wire         win = arbitrate & (read_offer | (|stream_request));

  egress_arbiter #(
    .WIDTH (17)
  ) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .advance (arbitrate),
    .request ({read_offer, stream_request}),
    .grant   (grant)
  );

  reg  [3:0]   grant_stream;
  reg          grant_slot;

  always @* begin
    grant_stream = 4'd0;
    grant_slot = 1'b0;
    for (k = 0; k < 16; k = k + 1) begin
      grant_stream = grant_stream | ({4{grant[k]}} & k[3:0]);
      grant_slot = grant_slot | (grant[k] & turn[k]);
    end
  end

  wire [4:0]   grant_entry = {grant_stream, grant_slot};
  wire [31:0]  grant_mask = (win & ~grant[16]) ? (32'd1 << grant_entry) : 32'd0;

  always @(posedge clk) begin
    if (reset)
      pick_valid <= 1'b0;
    else if (win)
      pick_valid <= 1'b1;
    else if (commit)
      pick_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (win) begin
      pick_read <= grant[16];
      pick_entry <= grant_entry;
    end
  end

  always @(posedge clk) begin
    if (reset)
      sent <= 32'd0;
    else
      sent <= (sent | grant_mask) & ready_seen;
  end

  always @(posedge clk) begin
    if (reset)
      turn <= 16'd0;
    else if (win & ~grant[16])
      turn[grant_stream] <= ~turn[grant_stream];
  end

  always @(posedge clk) begin
    if (reset)
      read_held <= 1'b0;
    else if (read_take)
      read_held <= 1'b1;
    else if (commit & pick_read)
      read_held <= 1'b0;
  end

  // Read offer. A read is offered only with a non-posted credit in hand, so
  // that posted writes pass a read that has none. The flop holds the next
  // cycle's read_held & nph_ok, to keep the credit count out of the
  // arbitration cycle. A read that stays held is not committing, so its
  // count can only grow, by nph_return. A picked read keeps its credit until
  // its commit, since only reads use it.
  wire         read_stays = read_take | (read_held & ~(commit & pick_read));

  always @(posedge clk) begin
    if (reset)
      read_offer <= 1'b0;
    else
      read_offer <= read_stays & (nph_ok | nph_return);
  end

  // Chunk table, address and credit check (cycle 2)
  wire [8:0]   pick_bytes = ck_bytes[9*pick_entry +: 9];
  wire         pick_status = ck_status[pick_entry];
  wire [4:0]   pd_need = pick_bytes[8:4] + {4'd0, |pick_bytes[3:0]};
  wire [3:0]   pick_beats = pick_bytes[8:5] + {3'd0, |pick_bytes[4:0]};
  wire         ph_ok;
  wire         pd_ok;
  wire         pd_full;

  assign ck_addr_sel = pick_entry;

  reg          second_slot;
  reg          seq_pending;
  wire         second_take;

  wire         credit_ok = pick_read ? nph_ok : (ph_ok & pd_ok);
  wire         port_free = ~rd_valid & ~second_slot & ~seq_pending;

  assign commit = pick_valid & credit_ok & port_free;

  egress_credits u_credits (
    .clk        (clk),
    .reset      (reset),
    .ph_return  (ph_return),
    .pd_return  (pd_return),
    .nph_return (nph_return),
    .ph_use     ((commit & ~pick_read) | second_take),
    .pd_use     ((commit & ~pick_read) ? pd_need : 5'd0),
    .nph_use    (commit & pick_read),
    .pd_need    (pd_need),
    .ph_ok      (ph_ok),
    .pd_ok      (pd_ok),
    .nph_ok     (nph_ok),
    .pd_full    (pd_full)
  );

  // Committed request, held until the next commit
  reg          req_read;
  reg  [4:0]   req_entry;
  reg          req_status;
  reg  [63:4]  req_addr;
  reg  [8:0]   req_bytes;
  reg  [2:0]   req_count;
  reg  [4:0]   req_tag;
  reg          commit_seen;
  wire         req_clk;

  clock_gate u_req_gate (
    .clk       (clk),
    .enable    (commit),
    .test_en   (test_en),
    .gated_clk (req_clk)
  );

  always @(posedge req_clk) begin
    req_read <= pick_read;
    req_entry <= pick_entry;
    req_status <= pick_status;
    req_addr <= pick_read ? read_addr : {ck_addr, 1'b0};
    req_bytes <= pick_bytes;
    req_count <= read_count;
    req_tag <= read_tag;
  end

  always @(posedge clk) begin
    if (reset)
      commit_seen <= 1'b0;
    else
      commit_seen <= commit;
  end

  // Split and header fields (cycle 3)
  wire         split;
  wire [3:0]   first_beats;
  wire [3:0]   total_beats;
  wire [127:0] first_header;
  wire [127:0] second_header;

  egress_split u_split (
    .clk           (clk),
    .test_en       (test_en),
    .load          (commit_seen),
    .req_read      (req_read),
    .req_addr      (req_addr),
    .req_bytes     (req_bytes),
    .req_count     (req_count),
    .req_tag       (req_tag),
    .split         (split),
    .first_beats   (first_beats),
    .total_beats   (total_beats),
    .first_header  (first_header),
    .second_header (second_header)
  );

  // Port slots. The header of a request takes the slot of its commit and
  // each beat the slot of its buffer read, so what leaves the port is the
  // slot sequence three cycles later. A split gives the second header a slot
  // of its own after the first write's last beat, once a posted header credit
  // is there. The split is known from the cycle after the commit, and the
  // earliest second header comes one slot later.
  reg  [3:0]   next_beat;
  reg          second_done;
  reg          read_last;

  wire         second_due = split & ~second_done & (next_beat == first_beats);
  wire         beat_last = (next_beat == total_beats - 4'd1);

  assign second_take = seq_pending & second_due & ph_ok;

  always @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
      second_slot <= 1'b0;
      seq_pending <= 1'b0;
    end else if (commit & ~pick_read) begin
      rd_valid <= 1'b1;
      second_slot <= 1'b0;
      seq_pending <= (pick_beats != 4'd1);
    end else if (seq_pending & second_due) begin
      rd_valid <= 1'b0;
      second_slot <= ph_ok;
    end else if (seq_pending) begin
      rd_valid <= 1'b1;
      second_slot <= 1'b0;
      seq_pending <= ~beat_last;
    end else begin
      rd_valid <= 1'b0;
      second_slot <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (commit & ~pick_read) begin
      rd_entry <= pick_entry;
      rd_beat <= 3'd0;
      read_last <= (pick_beats == 4'd1);
      next_beat <= 4'd1;
      second_done <= 1'b0;
    end else if (second_take) begin
      second_done <= 1'b1;
    end else if (seq_pending & ~second_due) begin
      rd_beat <= next_beat[2:0];
      read_last <= beat_last;
      next_beat <= next_beat + 4'd1;
    end
  end

  // Free the entry once its last beat has been read
  always @(posedge clk) begin
    if (reset)
      ck_free_valid <= 1'b0;
    else
      ck_free_valid <= rd_valid & read_last;
  end

  always @(posedge clk) begin
    ck_free_entry <= rd_entry;
    ck_free_status <= req_status;
  end

  // Slot sequence, delayed to meet the buffer's read data
  reg          first_delay;
  reg          second_delay;
  reg          beat_delay;
  reg          read_delay;
  reg  [2:0]   index_delay;
  reg          first_out;
  reg          second_out;
  reg          beat_out;
  reg          read_out;
  reg          eop_out;

  wire         beat_eop = ({1'b0, index_delay} == total_beats - 4'd1)
                        | (split & ({1'b0, index_delay} == first_beats - 4'd1));

  always @(posedge clk) begin
    if (reset) begin
      first_delay <= 1'b0;
      second_delay <= 1'b0;
      beat_delay <= 1'b0;
      first_out <= 1'b0;
      second_out <= 1'b0;
      beat_out <= 1'b0;
    end else begin
      first_delay <= commit;
      second_delay <= second_slot;
      beat_delay <= rd_valid;
      first_out <= first_delay;
      second_out <= second_delay;
      beat_out <= beat_delay;
    end
  end

  always @(posedge clk) begin
    read_delay <= commit & pick_read;
    index_delay <= rd_beat;
    read_out <= read_delay;
    eop_out <= (first_delay & read_delay) | (beat_delay & beat_eop);
  end

  // Fabric port registers (cycle 5 for a header)
  always @(posedge clk) begin
    if (reset) begin
      fab_tx_valid <= 1'b0;
      fab_tx_sop <= 1'b0;
      fab_tx_eop <= 1'b0;
    end else begin
      fab_tx_valid <= first_out | second_out | beat_out;
      fab_tx_sop <= first_out | second_out;
      fab_tx_eop <= eop_out;
    end
  end

  always @(posedge clk) begin
    fab_tx_data <= ({256{first_out}} & {128'd0, first_header})
                 | ({256{second_out}} & {128'd0, second_header})
                 | ({256{beat_out}} & rd_data);
  end

  // Ready-to-header bound. When egress is idle and holds the credits for a
  // full chunk, a chunk that becomes ready alone must have its header on the
  // port within nine cycles. A read without a non-posted credit is not
  // offered, so it leaves egress idle. A read whose credit comes back inside
  // the nine cycles takes its turn as contention, and the watch ends there,
  // because a chunk of another stream that became ready meanwhile may then
  // go first by the round robin.
  reg  [4:0]   header_entry;
  reg          sop_chunk;
  reg  [4:0]   sop_entry;
  reg          watch;
  reg  [3:0]   watch_cycles;
  reg  [4:0]   watch_entry;
  reg  [4:0]   ready_code;

  always @(posedge clk) begin
    if (commit_seen)
      header_entry <= req_entry;
  end

  always @(posedge clk) begin
    sop_chunk <= first_out & ~read_out;
    sop_entry <= header_entry;
  end

  always @* begin
    ready_code = 5'd0;
    for (k = 0; k < 32; k = k + 1)
      ready_code = ready_code | ({5{ck_ready[k]}} & k[4:0]);
  end

  wire         ready_alone = (ck_ready != 32'd0) & ((ck_ready & (ck_ready - 32'd1)) == 32'd0);
  wire         egress_idle = ~pick_valid & ~((read_held | rdreq_valid) & nph_ok) & ~commit_seen & ~seq_pending
                           & ~rd_valid & ~second_slot & ~first_delay & ~beat_delay & ~first_out & ~beat_out
                           & (ready_seen == 32'd0);
  wire         watch_start = ~watch & egress_idle & ready_alone & ph_ok & pd_full;

  always @(posedge clk) begin
    if (reset)
      watch <= 1'b0;
    else if (watch & fab_tx_sop & sop_chunk & (sop_entry == watch_entry))
      watch <= 1'b0;
    else if (watch & win & grant[16])
      watch <= 1'b0;
    else if (watch_start)
      watch <= 1'b1;
  end

  always @(posedge clk) begin
    if (watch_start) begin
      watch_cycles <= 4'd0;
      watch_entry <= ready_code;
    end else if (watch) begin
      watch_cycles <= watch_cycles + 4'd1;
    end
  end

  // The watch flops start anywhere, so the check waits for reset to end
  always @(posedge clk) begin
    if (watch & ~reset)
      assert (watch_cycles < 4'd9)
        else $error("egress: chunk %0d became ready at idle and its header took over nine cycles", watch_entry);
  end

endmodule
