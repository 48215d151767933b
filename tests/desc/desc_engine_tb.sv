// Unit testbench of the descriptor engine
`timescale 1ns/1ps

module desc_engine_tb;

  // Clock, cycle count, errors
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("desc_engine_tb: ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // Device under test
  logic             reset = 1'b1;
  logic [15:0]      cfg_enable = '0;
  logic [16*60-1:0] cfg_ring_base = '0;
  logic [16*4-1:0]  cfg_ring_size = '0;
  logic [16*16-1:0] cfg_prod_idx = '0;
  logic             fab_rx_valid = 1'b0;
  logic             fab_rx_sop = 1'b0;
  logic             fab_rx_eop = 1'b0;
  logic [127:0]     fab_rx_data = '0;
  wire              rdreq_valid;
  wire              rdreq_ready;
  wire  [63:4]      rdreq_addr;
  wire  [2:0]       rdreq_count;
  wire  [4:0]       rdreq_tag;
  logic             egress_held = 1'b0;
  logic [4:0]       egress_tag = '0;
  wire  [15:0]      de_avail;
  logic             take_valid = 1'b0;
  wire              take_ready;
  logic [3:0]       take_stream = '0;
  wire              de_desc_valid;
  wire  [3:0]       de_desc_stream;
  wire  [63:5]      de_desc_buffer;
  wire  [31:5]      de_desc_length;
  wire  [15:0]      de_desc_index;
  wire  [16*4-1:0]  de_ring_order;
  wire  [15:0]      de_idle;
  wire  [15:0]      st_fetch_error;
  wire              ev_bad_completion;

  // STATUS.IDLE as the registers give it, with the stream's other units idle
  logic [15:0]      stream_idle = '1;

  always @(posedge clk)
    stream_idle <= de_idle;

  desc_engine dut (
    .clk               (clk),
    .reset             (reset),
    .test_en           (1'b0),
    .cfg_enable        (cfg_enable),
    .cfg_ring_base     (cfg_ring_base),
    .cfg_ring_size     (cfg_ring_size),
    .cfg_prod_idx      (cfg_prod_idx),
    .stream_idle       (stream_idle),
    .fab_rx_valid      (fab_rx_valid),
    .fab_rx_sop        (fab_rx_sop),
    .fab_rx_eop        (fab_rx_eop),
    .fab_rx_data       (fab_rx_data),
    .rdreq_valid       (rdreq_valid),
    .rdreq_ready       (rdreq_ready),
    .rdreq_addr        (rdreq_addr),
    .rdreq_count       (rdreq_count),
    .rdreq_tag         (rdreq_tag),
    .rdreq_waiting     (egress_held),
    .rdreq_waiting_tag (egress_tag),
    .de_avail          (de_avail),
    .take_valid        (take_valid),
    .take_ready        (take_ready),
    .take_stream       (take_stream),
    .de_desc_valid     (de_desc_valid),
    .de_desc_stream    (de_desc_stream),
    .de_desc_buffer    (de_desc_buffer),
    .de_desc_length    (de_desc_length),
    .de_desc_index     (de_desc_index),
    .de_ring_order     (de_ring_order),
    .de_idle           (de_idle),
    .st_fetch_error    (st_fetch_error),
    .ev_bad_completion (ev_bad_completion)
  );

  // Rings in host memory. Descriptor i of run r of stream s holds its own
  // identity, so a descriptor from the wrong slot, ring or run shows at once.
  logic [127:0] memory [logic [63:0]];
  logic [63:0]  ring_base [16];
  int           ring_length [16];
  int           run [16];
  int           posted [16];
  int           taken [16];
  int           fetched [16];
  int           run_count = 0;

  function automatic logic [127:0] descriptor(int s, int r, int i);
    logic [63:0] buffer = {8'hB0, 4'(s), 4'h0, 16'(r), 16'(i), 16'h0A1F};
    logic [31:0] length = {16'(i) ^ 16'h5A5A, 11'(r), 5'h1F};
    return {32'hDEADBEEF, length, buffer};
  endfunction

  // Ring bases straddle 4 KB boundaries so that the low address sum carries
  function automatic logic [63:0] pick_base(int s, int r);
    logic [63:0] base = 64'h0000_0040_0000_0000 | (64'(s) << 28) | (64'(r & 255) << 16);
    return base | {52'd0, 12'hF00 + 12'(16 * (r % 4))};
  endfunction

  function automatic int stream_of(logic [63:0] address);
    for (int s = 0; s < 16; s++)
      if (address >= ring_base[s] && address < ring_base[s] + 64'(16 * ring_length[s]))
        return s;
    return -1;
  endfunction

  // Fabric: reads sent by egress, completions queued beat by beat
  typedef struct {
    logic [63:0] address;
    int          count;
    int          queued;
    int          stream;
  } read_t;

  typedef struct {
    logic         sop;
    logic         eop;
    logic         bad;
    logic [127:0] data;
  } beat_t;

  read_t  reads [int];
  beat_t  beats [$];
  int     expected_bad = 0;
  int     seen_bad = 0;
  int     read_total = 0;
  int     sent_total = 0;
  int     completion_total = 0;
  int     error_total = 0;
  int     delivered_total = 0;
  int     stop_total = 0;
  bit     auto_complete = 1'b0;
  int     complete_percent = 30;
  int     stray_percent = 0;
  int     error_permille = 0;
  bit     gaps = 1'b0;

  // Egress as the engine sees it. It takes a read whenever it holds none, and
  // holds it, with rdreq_waiting high and the read's tag, until the read has
  // a non-posted credit and wins its turn. That takes two cycles at least,
  // and the read leaves for the fabric at the end of the last one.
  read_t  egress_read;
  int     held_since = 0;
  int     np_allotment = 4;
  int     np_credits = 4;
  bit     credit_withheld = 1'b0;
  int     return_percent = 100;
  int     turn_percent = 100;
  int     held_longest = 0;
  int     held_stray_total = 0;
  int     held_completion_total = 0;

  assign rdreq_ready = ~egress_held;

  // Completion of n descriptors of a read, from its next undelivered one
  task automatic queue_completion(int tag, int n, int status, bit bad = 1'b0);
    logic [63:0]  first = reads[tag].address + 64'(16 * reads[tag].queued);
    logic [127:0] header = '0;
    header[7:0] = 8'h4A;
    header[17:8] = 10'(4 * n);
    header[25:18] = 8'(tag);
    header[38:32] = 7'(16 * reads[tag].queued);
    header[41:39] = 3'(status);
    beats.push_back('{1'b1, 1'b0, bad, header});
    completion_total++;
    if (status != 0)
      error_total++;
    for (int k = 0; k < n; k++) begin
      logic [63:0] address = first + 64'(16 * k);
      logic [127:0] value = 128'hBAD0_BAD0_BAD0_BAD0_BAD0_BAD0_BAD0_BAD0;
      if (memory.exists(address))
        value = memory[address];
      else
        fail($sformatf("tag %0d reads address %h, where no descriptor was posted", tag, address));
      beats.push_back('{1'b0, k == n - 1, 1'b0, value});
    end
    reads[tag].queued += n;
    if (reads[tag].queued == reads[tag].count)
      reads.delete(tag);
  endtask

  // A completion for a tag that the fabric holds no read for
  task automatic queue_stray(int tag);
    logic [127:0] header = '0;
    header[7:0] = 8'h4A;
    header[17:8] = 10'd4;
    header[25:18] = 8'(tag);
    beats.push_back('{1'b1, 1'b0, 1'b1, header});
    beats.push_back('{1'b0, 1'b1, 1'b0, {4{32'h57A7_57A7}}});
  endtask

  // Address generator: one take at a time, each descriptor checked
  typedef struct {
    int stream;
    int run;
    int index;
  } take_t;

  take_t taking [$];
  bit    auto_take = 1'b0;
  int    take_percent = 40;

  // Link down: egress and the fabric forget their reads, and the credit
  // counts start again. It is taken between completions, so that every bad
  // completion sent is also counted.
  task automatic link_down(int cycles);
    bit saved = auto_complete;
    auto_complete = 1'b0;
    while (beats.size() != 0)
      @(negedge clk);
    repeat (4) @(negedge clk);
    auto_complete = saved;
    reset <= 1'b1;
    cfg_enable <= '0;
    cfg_prod_idx <= '0;
    take_valid <= 1'b0;
    fab_rx_valid <= 1'b0;
    repeat (cycles) @(negedge clk);
    np_credits = np_allotment;
    reads.delete();
    beats.delete();
    taking.delete();
    for (int s = 0; s < 16; s++) begin
      posted[s] = 0;
      taken[s] = 0;
      fetched[s] = 0;
      ring_length[s] = 0;
    end
    reset <= 1'b0;
  endtask

  // Ring order as the engine must sample it: ENABLE is registered on entry
  // and taken only with STATUS.IDLE, and the stream starts from idle in the
  // cycle after, with the RING_SIZE of that cycle
  logic [15:0] enable_seen = '0;
  logic [3:0]  order_expected [16];
  int          start_total [16];

  // A stream stops at the edge after its registered ENABLE falls, so egress
  // may take one of its reads in that last cycle but in none after it
  logic [15:0] enable_before = '0;

  always @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!reset && de_ring_order[s*4 +: 4] !== order_expected[s])
        fail($sformatf("stream %0d ring order %0d, expected %0d (RING_SIZE %0d)", s, de_ring_order[s*4 +: 4],
                       order_expected[s], cfg_ring_size[s*4 +: 4]));
      if (reset) begin
        order_expected[s] = 4'd1;
      end else if (de_idle[s] && enable_seen[s]) begin
        order_expected[s] = (cfg_ring_size[s*4 +: 4] == 4'd0) ? 4'd1 : cfg_ring_size[s*4 +: 4];
        start_total[s]++;
      end
    end
    enable_seen <= reset ? 16'd0 : cfg_enable & (enable_seen | stream_idle);
    enable_before <= enable_seen;
  end

  // Environment, one step a cycle
  logic held_next;
  logic [4:0] held_tag_next;

  always @(posedge clk) begin
    if (ev_bad_completion && !reset)
      seen_bad++;

    // Non-posted credits come back one a cycle at most
    if (!credit_withheld && np_credits < np_allotment && $urandom_range(99) < return_percent)
      np_credits++;

    // Held read leaves for the fabric
    held_next = egress_held;
    held_tag_next = egress_tag;
    if (reset) begin
      held_next = 1'b0;
    end else if (egress_held) begin
      if (cycle - held_since > held_longest)
        held_longest = cycle - held_since;
      if (cycle >= held_since + 2 && np_credits > 0 && $urandom_range(99) < turn_percent) begin
        np_credits--;
        held_next = 1'b0;
        reads[int'(egress_tag)] = egress_read;
        sent_total++;
      end
    end

    // Read taken by egress
    if (rdreq_valid && rdreq_ready && !reset) begin
      logic [63:0] address;
      int s;
      int count;
      address = {rdreq_addr, 4'h0};
      s = stream_of(address);
      count = int'(rdreq_count);
      if (reads.exists(int'(rdreq_tag)))
        fail($sformatf("read with tag %0d, which is still outstanding", rdreq_tag));
      if (count < 1 || count > 4)
        fail($sformatf("read of %0d descriptors", count));
      if (s < 0) begin
        fail($sformatf("read at %h is outside every ring", address));
      end else begin
        int position;
        if (!enable_before[s])
          fail($sformatf("stream %0d read taken by egress after ENABLE was cleared", s));
        if (st_fetch_error[s])
          fail($sformatf("stream %0d read taken by egress after a fetch error", s));
        position = int'((address - ring_base[s]) >> 4);
        if (position + count > ring_length[s])
          fail($sformatf("read of %0d at ring position %0d of %0d crosses the ring end", count, position, ring_length[s]));
        if (position != fetched[s] % ring_length[s])
          fail($sformatf("stream %0d read at position %0d, expected %0d", s, position, fetched[s] % ring_length[s]));
        if (fetched[s] + count > posted[s])
          fail($sformatf("stream %0d read beyond PROD_IDX (%0d + %0d > %0d)", s, fetched[s], count, posted[s]));
        fetched[s] += count;
      end
      egress_read = '{address, count, 0, s};
      held_since = cycle;
      held_next = 1'b1;
      held_tag_next = rdreq_tag;
      read_total++;
    end
    egress_held <= held_next;
    egress_tag <= held_tag_next;

    // Completion beats. Some strays go to the tag of the read that egress holds.
    if (auto_complete && beats.size() == 0 && !reset) begin
      if ($urandom_range(99) < stray_percent) begin
        int tag;
        tag = $urandom_range(255);
        if (held_next && $urandom_range(3) == 0)
          tag = int'(held_tag_next);
        if (!reads.exists(tag))
          queue_stray(tag);
      end else if (reads.size() > 0 && $urandom_range(99) < complete_percent) begin
        int keys [$];
        int tag;
        int left;
        keys.delete();
        foreach (reads[k])
          keys.push_back(k);
        tag = keys[$urandom_range(keys.size() - 1)];
        left = reads[tag].count - reads[tag].queued;
        queue_completion(tag, $urandom_range(left, 1), ($urandom_range(999) < error_permille) ? $urandom_range(7, 1) : 0);
      end
    end
    // A stray is sent only while its tag is free or held in egress, and never
    // into the edge at which egress could take a read with that tag
    if (beats.size() > 1 && beats[0].bad) begin
      int tag;
      tag = int'(beats[0].data[25:18]);
      if (reads.exists(tag) || (!held_next && !(rdreq_valid && int'(rdreq_tag) != tag))) begin
        void'(beats.pop_front());
        while (beats.size() > 0 && !beats[0].sop)
          void'(beats.pop_front());
      end
    end
    if (beats.size() > 0 && !(gaps && $urandom_range(3) == 0) && !reset) begin
      beat_t beat;
      beat = beats.pop_front();
      if (beat.bad)
        expected_bad++;
      if (beat.bad && held_next && beat.data[25:18] == {3'd0, held_tag_next})
        held_stray_total++;
      if (beat.sop && !beat.bad && held_next && credit_withheld)
        held_completion_total++;
      fab_rx_valid <= 1'b1;
      fab_rx_sop <= beat.sop;
      fab_rx_eop <= beat.eop;
      fab_rx_data <= beat.data;
    end else begin
      fab_rx_valid <= 1'b0;
      fab_rx_sop <= 1'b0;
      fab_rx_eop <= 1'b0;
      fab_rx_data <= {4{$urandom()}};
    end

    // Take port
    if (take_valid && take_ready && !reset) begin
      int s;
      s = int'(take_stream);
      if (!de_avail[s])
        fail($sformatf("take of stream %0d accepted without a descriptor", s));
      taking.push_back('{s, run[s], taken[s]});
      taken[s]++;
      take_valid <= 1'b0;
    end else if (take_valid && !de_avail[take_stream] && $urandom_range(3) == 0) begin
      take_valid <= 1'b0;
    end else if (!take_valid && auto_take && $urandom_range(99) < take_percent && de_avail != 16'd0) begin
      int s;
      do s = $urandom_range(15); while (!de_avail[s]);
      take_valid <= 1'b1;
      take_stream <= 4'(s);
    end

    if (de_desc_valid && !reset) begin
      if (taking.size() == 0) begin
        fail("descriptor out with no take");
      end else begin
        take_t t;
        logic [127:0] value;
        t = taking.pop_front();
        value = descriptor(t.stream, t.run, t.index);
        delivered_total++;
        if (de_desc_stream != 4'(t.stream) || de_desc_index != 16'(t.index)
            || de_desc_buffer != value[63:5] || de_desc_length != value[95:69])
          fail($sformatf("stream %0d descriptor %0d of run %0d: got stream %0d index %0d buffer %h length %h",
                         t.stream, t.index, t.run, de_desc_stream, de_desc_index, {de_desc_buffer, 5'd0},
                         {de_desc_length, 5'd0}));
      end
    end

    // Outputs known out of reset, and the request and descriptor fields while valid
    if (!reset) begin
      if ($isunknown({rdreq_valid, de_avail, take_ready, de_desc_valid, de_ring_order, de_idle, st_fetch_error,
                      ev_bad_completion}))
        fail($sformatf("unknown output: rdreq_valid %b de_avail %b take_ready %b de_desc_valid %b de_idle %b st_fetch_error %b ev_bad_completion %b",
                       rdreq_valid, de_avail, take_ready, de_desc_valid, de_idle, st_fetch_error, ev_bad_completion));
      if (rdreq_valid && $isunknown({rdreq_addr, rdreq_count, rdreq_tag}))
        fail($sformatf("unknown read request: address %h count %b tag %b", {rdreq_addr, 4'h0}, rdreq_count, rdreq_tag));
      if (de_desc_valid && $isunknown({de_desc_stream, de_desc_buffer, de_desc_length, de_desc_index}))
        fail($sformatf("unknown descriptor: stream %b index %h buffer %h length %h", de_desc_stream, de_desc_index,
                       {de_desc_buffer, 5'd0}, {de_desc_length, 5'd0}));
    end

    // Idle only with nothing of the stream left at egress or the fabric
    if (!reset) begin
      for (int s = 0; s < 16; s++) begin
        if (de_idle[s] && de_avail[s])
          fail($sformatf("stream %0d idle with a descriptor available", s));
        if (de_idle[s] && rdreq_valid && stream_of({rdreq_addr, 4'h0}) == s)
          fail($sformatf("stream %0d idle while its read waits for egress", s));
        if (de_idle[s] && egress_held && egress_read.stream == s)
          fail($sformatf("stream %0d idle while egress holds its read", s));
        if (de_idle[s])
          foreach (reads[k])
            if (reads[k].stream == s)
              fail($sformatf("stream %0d idle while tag %0d is outstanding", s, k));
      end
    end
  end

  // Driver. A new ring is written while the stream is idle, or while it
  // drains when ENABLE is to be set again before the drain ends.
  task automatic configure(int s, int size, bit draining = 1'b0);
    @(negedge clk);
    if (!de_idle[s] && !draining)
      fail($sformatf("stream %0d configured while not idle", s));
    run_count++;
    run[s] = run_count;
    ring_length[s] = 1 << ((size == 0) ? 1 : size);
    ring_base[s] = pick_base(s, run[s]);
    posted[s] = 0;
    taken[s] = 0;
    fetched[s] = 0;
    cfg_ring_base[s*60 +: 60] <= ring_base[s][63:4];
    cfg_ring_size[s*4 +: 4] <= 4'(size);
    cfg_prod_idx[s*16 +: 16] <= 16'd0;
  endtask

  task automatic start(int s, int size);
    configure(s, size);
    @(negedge clk);
    cfg_enable[s] <= 1'b1;
  endtask

  // The descriptors are in memory before PROD_IDX moves
  task automatic post(int s, int n);
    for (int k = 0; k < n; k++) begin
      memory[ring_base[s] + 64'(16 * (posted[s] % ring_length[s]))] = descriptor(s, run[s], posted[s]);
      posted[s]++;
    end
    cfg_prod_idx[s*16 +: 16] <= 16'(posted[s]);
  endtask

  function automatic int room(int s);
    return ring_length[s] - (posted[s] - taken[s]);
  endfunction

  task automatic stop(int s);
    cfg_enable[s] <= 1'b0;
    stop_total++;
  endtask

  task automatic wait_idle(int s, int limit);
    int waited = 0;
    @(negedge clk);
    while (!de_idle[s] && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!de_idle[s])
      fail($sformatf("stream %0d not idle after %0d cycles", s, limit));
  endtask

  task automatic wait_request(int limit);
    int waited = 0;
    while (!rdreq_valid && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!rdreq_valid)
      fail("no read request");
  endtask

  task automatic wait_quiet(int limit);
    int waited = 0;
    while ((reads.size() != 0 || beats.size() != 0 || taking.size() != 0 || rdreq_valid || egress_held
            || fab_rx_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
  endtask

  // Every read at the fabric answered in full. The keys are copied first,
  // since a completion deletes its read from the array.
  task automatic complete_all();
    int keys [$];
    foreach (reads[k])
      keys.push_back(k);
    foreach (keys[i])
      queue_completion(keys[i], reads[keys[i]].count - reads[keys[i]].queued, 0);
  endtask

  // Egress runs out of non-posted credits, and gets them back one by one
  task automatic withhold_credits();
    credit_withheld = 1'b1;
    np_credits = 0;
  endtask

  task automatic return_credits();
    credit_withheld = 1'b0;
    np_credits = np_allotment;
  endtask

  task automatic wait_held(int limit);
    int waited = 0;
    while (!egress_held && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!egress_held)
      fail("egress holds no read");
  endtask

  task automatic take_all(int s, int limit);
    int waited = 0;
    while (taken[s] < posted[s] && waited < limit) begin
      if (!take_valid && de_avail[s]) begin
        take_valid <= 1'b1;
        take_stream <= 4'(s);
      end
      @(negedge clk);
      waited++;
    end
    if (taken[s] < posted[s])
      fail($sformatf("stream %0d: %0d of %0d descriptors taken", s, taken[s], posted[s]));
  endtask

  // Tests
  string test_name;
  int    seed;

  task automatic check_no_avail(int s, int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (de_avail[s])
        fail($sformatf("stream %0d shows a descriptor it should not hold", s));
    end
  endtask

  // A read of four split into completions of 1, 2 and 1, with another tag between them
  task automatic test_split();
    start(3, 3);
    start(9, 2);
    @(negedge clk);
    post(3, 4);
    post(9, 2);
    repeat (30) @(negedge clk);
    if (reads.size() != 2)
      fail($sformatf("%0d reads outstanding, expected 2", reads.size()));
    foreach (reads[k]) begin
      if (reads[k].stream == 3)
        queue_completion(k, 1, 0);
    end
    foreach (reads[k]) begin
      if (reads[k].stream == 9)
        queue_completion(k, 2, 0);
    end
    foreach (reads[k]) begin
      if (reads[k].stream == 3)
        queue_completion(k, 2, 0);
    end
    foreach (reads[k]) begin
      if (reads[k].stream == 3)
        queue_completion(k, 1, 0);
    end
    wait_quiet(100);
    take_all(3, 100);
    take_all(9, 100);
  endtask

  // The stream stops in the cycle that its descriptor reaches the slot table.
  // ENABLE takes two edges to stop the stream, so the offsets straddle that.
  task automatic test_stop_at_write();
    for (int offset = -2; offset <= 2; offset++) begin
      start(2, 2);
      @(negedge clk);
      post(2, 1);
      wait_request(20);
      repeat (3) @(negedge clk);
      foreach (reads[k])
        queue_completion(k, 1, 0);
      // Header on the port at the next edge, data beat at the one after, write two edges later
      repeat (3 + offset) @(negedge clk);
      stop(2);
      repeat (2) @(negedge clk);
      check_no_avail(2, 8);
      wait_idle(2, 50);
      if (de_avail[2])
        fail("stopped stream keeps a descriptor");
      start(2, 2);
      check_no_avail(2, 10);
      @(negedge clk);
      post(2, 1);
      wait_request(20);
      repeat (3) @(negedge clk);
      foreach (reads[k])
        queue_completion(k, 1, 0);
      wait_quiet(50);
      take_all(2, 50);
      wait_quiet(20);
      stop(2);
      wait_idle(2, 50);
    end
  endtask

  // A take waits for every completion write, then reads its own descriptor.
  // take_ready shows the wait whether or not a take is asked for.
  task automatic test_take_waits();
    int blocked = 0;
    start(4, 2);
    start(6, 3);
    @(negedge clk);
    post(4, 1);
    repeat (20) @(negedge clk);
    foreach (reads[k])
      queue_completion(k, 1, 0);
    wait_quiet(50);
    post(6, 4);
    repeat (20) @(negedge clk);
    take_stream <= 4'd4;
    foreach (reads[k])
      queue_completion(k, 4, 0);
    repeat (16) begin
      @(negedge clk);
      if (de_avail[4] && !take_ready) begin
        blocked++;
        take_valid <= 1'b1;
      end
    end
    if (blocked != 4)
      fail($sformatf("take waited %0d cycles for four completion writes", blocked));
    if (taken[4] != 1)
      fail("take did not go ahead after the completion writes");
    wait_quiet(50);
    take_all(6, 100);
  endtask

  // Idle waits for a read that the sequencer is issuing or that waits in its
  // request register, which the stop then drops. Egress holds a read of
  // stream 6 for want of a credit, so that stream 7's read cannot leave the
  // request register.
  task automatic test_idle_waits();
    start(6, 3);
    for (int offset = 0; offset <= 5; offset++) begin
      withhold_credits();
      start(7, 2);
      @(negedge clk);
      post(6, 1);
      wait_held(20);
      post(7, 2);
      repeat (offset) @(negedge clk);
      stop(7);
      repeat (20) @(negedge clk);
      if (rdreq_valid)
        fail("stream 7's read kept in the request register after the stop");
      return_credits();
      repeat (4) @(negedge clk);
      complete_all();
      wait_idle(7, 50);
      check_no_avail(7, 2);
      wait_quiet(50);
      take_all(6, 50);
    end
  endtask

  // A completion for the tag of a read that egress has not yet taken is
  // stray. Stream 1's read waits in the request register behind stream 0's,
  // which egress holds for want of a credit.
  task automatic test_stray_before_send();
    int tag;
    withhold_credits();
    start(0, 2);
    start(1, 2);
    @(negedge clk);
    post(0, 1);
    wait_held(20);
    post(1, 1);
    wait_request(20);
    @(negedge clk);
    tag = int'(rdreq_tag);
    reads[tag] = '{{rdreq_addr, 4'h0}, 1, 0, 1};
    queue_completion(tag, 1, 0, 1'b1);
    repeat (10) @(negedge clk);
    check_no_avail(1, 2);
    if (!rdreq_valid || int'(rdreq_tag) != tag)
      fail("stream 1's read left the request register");
    return_credits();
    repeat (10) @(negedge clk);
    complete_all();
    wait_quiet(50);
    take_all(0, 50);
    take_all(1, 50);
  endtask

  // A completion for the tag of a read that egress holds for want of a
  // credit is stray, in every cycle of the hold after the first, up to the
  // last. The header comes 1 to 4 cycles before the read leaves, and the read
  // is then answered as usual.
  task automatic test_held_tag_stray();
    start(4, 3);
    for (int lead = 1; lead <= 4; lead++) begin
      int tag;
      int bad_before;
      int reads_before;
      withhold_credits();
      @(negedge clk);
      post(4, 2);
      wait_held(20);
      reads_before = read_total;
      repeat (2 + lead) @(negedge clk);
      tag = int'(egress_tag);
      bad_before = seen_bad;
      queue_stray(tag);
      repeat (lead) @(negedge clk);
      np_credits = 1;
      repeat (6) @(negedge clk);
      if (seen_bad != bad_before + 1)
        fail($sformatf("completion for held tag %0d, %0d cycles before the read left, not counted as bad", tag, lead));
      if (!reads.exists(tag))
        fail($sformatf("held read of tag %0d not sent", tag));
      check_no_avail(4, 4);
      queue_completion(tag, 1, 0);
      queue_completion(tag, 1, 0);
      wait_quiet(50);
      if (read_total != reads_before)
        fail("held read sent again");
      take_all(4, 50);
    end
    return_credits();
  endtask

  // Link down with a read outstanding, then the stale completion arrives anyway
  task automatic test_link_down();
    int tag;
    start(5, 2);
    @(negedge clk);
    post(5, 2);
    repeat (20) @(negedge clk);
    if (reads.size() != 1)
      fail("no read outstanding before the link goes down");
    tag = -1;
    foreach (reads[k])
      tag = k;
    link_down(8);
    if (de_idle != 16'hFFFF)
      fail("streams not idle after the link goes down");
    ring_length[5] = 4;
    reads[tag] = '{ring_base[5], 2, 0, -1};
    queue_completion(tag, 2, 0, 1'b1);
    check_no_avail(5, 10);
    start(5, 2);
    @(negedge clk);
    post(5, 3);
    wait_quiet(100);
    foreach (reads[k])
      queue_completion(k, reads[k].count, 0);
    wait_quiet(100);
    repeat (10) @(negedge clk);
    foreach (reads[k])
      queue_completion(k, reads[k].count, 0);
    wait_quiet(100);
    take_all(5, 100);
  endtask

  // The first read of a new ring starts at index zero and stops at PROD_IDX
  task automatic test_prod_first();
    auto_complete = 1'b1;
    complete_percent = 100;
    start(8, 3);
    @(negedge clk);
    post(8, 3);
    wait_quiet(100);
    take_all(8, 100);
    stop(8);
    wait_idle(8, 50);
    start(8, 3);
    repeat (20) @(negedge clk);
    if (rdreq_valid || reads.size() != 0)
      fail("read issued with PROD_IDX at zero");
    post(8, 2);
    wait_quiet(100);
    take_all(8, 100);
    auto_complete = 1'b0;
  endtask

  // An error completion stops the ring until the driver restarts it
  task automatic test_error();
    start(11, 3);
    @(negedge clk);
    post(11, 4);
    repeat (20) @(negedge clk);
    foreach (reads[k])
      queue_completion(k, 1, 0);
    repeat (10) @(negedge clk);
    foreach (reads[k])
      queue_completion(k, 1, 5);
    repeat (6) @(negedge clk);
    if (!st_fetch_error[11])
      fail("FETCH_ERROR not set");
    if (de_avail[11])
      fail("halted stream shows a descriptor");
    foreach (reads[k])
      queue_completion(k, reads[k].count - reads[k].queued, 0);
    repeat (20) @(negedge clk);
    if (de_idle[11])
      fail("halted stream idle while still enabled");
    if (reads.size() != 0 || rdreq_valid || egress_held)
      fail("halted stream kept reading");
    stop(11);
    wait_idle(11, 50);
    if (!st_fetch_error[11])
      fail("FETCH_ERROR cleared before the restart");
    start(11, 3);
    repeat (2) @(negedge clk);
    if (st_fetch_error[11])
      fail("FETCH_ERROR kept after the restart");
    @(negedge clk);
    post(11, 2);
    repeat (20) @(negedge clk);
    foreach (reads[k])
      queue_completion(k, reads[k].count, 0);
    wait_quiet(50);
    take_all(11, 50);
  endtask

  // An error completion stops stream 0 while its next read waits in egress
  // for the only non-posted credit and a further read waits in the request
  // register behind it. The held read leaves once, the other never does, and
  // its tag stays free.
  task automatic test_error_held_read();
    int first_tag;
    int held_tag;
    int waiting_tag;
    int sent_before;
    int waited;
    np_allotment = 1;
    np_credits = 1;
    credit_withheld = 1'b1;
    start(0, 3);
    @(negedge clk);

    // Descriptor 0 is read, and its completion and credit are kept back
    post(0, 1);
    wait_request(20);
    first_tag = int'(rdreq_tag);
    repeat (8) @(negedge clk);
    if (!reads.exists(first_tag) || egress_held)
      fail("the first read of stream 0 did not leave");

    // Descriptor 1 waits in egress, descriptor 2 in the request register
    post(0, 1);
    wait_held(20);
    held_tag = int'(egress_tag);
    post(0, 1);
    wait_request(20);
    waiting_tag = int'(rdreq_tag);
    repeat (4) @(negedge clk);
    if (!egress_held || !rdreq_valid || stream_of({rdreq_addr, 4'h0}) != 0)
      fail("stream 0's reads are not held in egress and in the request register");
    sent_before = sent_total;

    // Error status 3 on the first completion, then the credit
    queue_completion(first_tag, 1, 3);
    waited = 0;
    while (!st_fetch_error[0] && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (!st_fetch_error[0])
      fail("FETCH_ERROR not set by the error completion");
    queue_stray(waiting_tag);
    repeat (8) @(negedge clk);
    np_credits = 1;
    repeat (10) @(negedge clk);
    if (!reads.exists(held_tag))
      fail("the read held in egress was not sent after the fetch error");
    return_credits();
    repeat (20) @(negedge clk);
    if (sent_total != sent_before + 1)
      fail($sformatf("%0d reads left after the fetch error, not the one held in egress", sent_total - sent_before));

    // The held read's completion is taken and dropped, and the stream stays halted
    complete_all();
    wait_quiet(50);
    check_no_avail(0, 4);
    if (!st_fetch_error[0] || de_idle[0])
      fail("stream 0 left the halt while still enabled");
    stop(0);
    wait_idle(0, 50);

    // A new ring starts from index 0
    start(0, 3);
    @(negedge clk);
    post(0, 3);
    repeat (20) @(negedge clk);
    complete_all();
    wait_quiet(50);
    take_all(0, 50);
  endtask

  // ENABLE of stream 7 cleared at eight offsets after a doorbell, so that the
  // stop lands before the read is formed, as it is counted and issued, and
  // while it waits in the request register. First egress holds a read of
  // stream 6 for want of a credit, and stream 7 must go idle with that read
  // still held, its own read never taken. Then egress is free, and a read of
  // stream 7 may leave only while the stream still runs.
  task automatic test_stop_waiting_read();
    int waiting_stops = 0;
    int sent_stops = 0;
    start(6, 3);
    for (int offset = 0; offset < 8; offset++) begin
      int sent_before;
      bit waiting;
      withhold_credits();
      start(7, 2);
      @(negedge clk);
      post(6, 1);
      wait_held(20);
      sent_before = sent_total;
      post(7, 2);
      repeat (offset) @(negedge clk);
      stop(7);
      waiting = 1'b0;
      repeat (3) begin
        @(negedge clk);
        if (rdreq_valid && stream_of({rdreq_addr, 4'h0}) == 7)
          waiting = 1'b1;
      end
      if (waiting)
        waiting_stops++;
      wait_idle(7, 20);
      if (!egress_held || egress_read.stream != 6)
        fail("stream 6's read no longer held in egress");
      return_credits();
      repeat (20) @(negedge clk);
      if (sent_total != sent_before + 1)
        fail($sformatf("%0d reads left after stream 7 stopped, not stream 6's alone", sent_total - sent_before));
      complete_all();
      wait_quiet(50);
      take_all(6, 50);
    end

    for (int offset = 0; offset < 8; offset++) begin
      int reads_before;
      start(7, 2);
      @(negedge clk);
      reads_before = read_total;
      post(7, 2);
      repeat (offset) @(negedge clk);
      stop(7);
      repeat (20) @(negedge clk);
      if (read_total != reads_before)
        sent_stops++;
      complete_all();
      wait_idle(7, 50);
      check_no_avail(7, 2);
      wait_quiet(50);
    end
    $display("desc_engine_tb: stop_waiting_read: %0d stops with the read in the request register, %0d of 8 with egress free and the read sent",
             waiting_stops, sent_stops);
    if (waiting_stops < 2 || sent_stops == 0 || sent_stops == 8)
      fail($sformatf("stop_waiting_read: %0d stops with the read in the request register, %0d with it sent",
                     waiting_stops, sent_stops));
  endtask

  // Every stream at random: rings of 2 to 16, doorbells during reads, stops,
  // split and out-of-order completions, stray completions and one link down
  task automatic test_random(int cycles, bit with_errors);
    bit running [16];
    bit stopping [16];
    np_allotment = 2;
    return_percent = 20;
    turn_percent = 50;
    auto_complete = 1'b1;
    complete_percent = 40;
    stray_percent = 3;
    error_permille = with_errors ? 15 : 0;
    gaps = 1'b1;
    auto_take = 1'b1;
    for (int s = 0; s < 16; s++) begin
      running[s] = 1'b0;
      stopping[s] = 1'b0;
    end
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if (c == cycles / 2) begin
        link_down(6);
        for (int s = 0; s < 16; s++) begin
          running[s] = 1'b0;
          stopping[s] = 1'b0;
        end
        continue;
      end
      for (int s = 0; s < 16; s++)
        if (stopping[s] && de_idle[s])
          stopping[s] = 1'b0;
      begin
        int s;
        s = $urandom_range(15);
        if (!running[s] && !stopping[s] && de_idle[s] && $urandom_range(9) == 0) begin
          configure(s, $urandom_range(4));
          cfg_enable[s] <= 1'b1;
          running[s] = 1'b1;
        end else if (running[s] && $urandom_range(99) < 2) begin
          stop(s);
          running[s] = 1'b0;
          stopping[s] = 1'b1;
        end else if (running[s] && room(s) > 0 && $urandom_range(3) == 0) begin
          post(s, $urandom_range(room(s), 1));
        end else if (running[s] && st_fetch_error[s]) begin
          stop(s);
          running[s] = 1'b0;
          stopping[s] = 1'b1;
        end
      end
    end
    for (int s = 0; s < 16; s++)
      if (running[s] || stopping[s])
        stop(s);
    error_permille = 0;
    stray_percent = 0;
    auto_take = 1'b0;
    wait_quiet(2000);
    for (int s = 0; s < 16; s++)
      wait_idle(s, 200);
  endtask

  // Stream 13 at RING_SIZE 15 (32,768 descriptors) takes TOTAL descriptors,
  // so that with 70,000 the ring wraps twice and the 16-bit indices once,
  // with completions split at random
  task automatic test_ring15(int total);
    int s = 13;
    int waited = 0;
    int ring_starts = 0;
    np_allotment = 4;
    return_percent = 50;
    turn_percent = 60;
    auto_complete = 1'b1;
    complete_percent = 70;
    gaps = 1'b1;
    start(s, 15);
    while (taken[s] < total && waited < 40 * total) begin
      @(negedge clk);
      waited++;
      if (posted[s] < total && room(s) > 0 && $urandom_range(3) == 0) begin
        int n;
        n = $urandom_range(48, 1);
        if (n > room(s))
          n = room(s);
        if (n > total - posted[s])
          n = total - posted[s];
        post(s, n);
      end
      if (!take_valid && de_avail[s] && $urandom_range(99) < 80) begin
        take_valid <= 1'b1;
        take_stream <= 4'(s);
      end
      if (rdreq_valid && rdreq_ready && rdreq_addr == ring_base[s][63:4])
        ring_starts++;
    end
    wait_quiet(500);
    if (taken[s] != total || fetched[s] != total || delivered_total != total)
      fail($sformatf("ring15: %0d fetched, %0d taken, %0d delivered of %0d", fetched[s], taken[s], delivered_total, total));
    $display("desc_engine_tb: ring15: %0d descriptors in %0d reads and %0d completions, %0d reads at the ring's start, %0d cycles",
             delivered_total, read_total, completion_total, ring_starts, waited);
    auto_complete = 1'b0;
    stop(s);
    wait_idle(s, 100);
  endtask

  // Reads held for want of a non-posted credit over long stretches, while
  // completions of the reads already sent arrive. The ring order of every
  // stream is checked in every cycle against the RING_SIZE of its start
  // (above), with RING_SIZE written while streams run and drain, and with
  // restarts from idle and from a drain.
  task automatic test_read_no_credit(int cycles);
    int streams [5] = '{0, 6, 9, 12, 15};
    bit running [16];
    bit stopping [16];
    bit restarting [16];
    bit restart_in_drain [16];
    int starts_before [16];
    int stop_cycle [16];
    int withheld_until = 0;
    int stretches = 0;
    int size_writes = 0;
    int drain_restarts = 0;
    int idle_restarts = 0;
    int starts_seen;

    // RING_SIZE written while a read of the ring waits in egress
    withhold_credits();
    start(9, 3);
    @(negedge clk);
    post(9, 6);
    wait_held(20);
    repeat (3) @(negedge clk);
    cfg_ring_size[9*4 +: 4] <= 4'd5;
    size_writes++;
    repeat (20) @(negedge clk);
    return_credits();
    repeat (10) @(negedge clk);
    complete_all();
    wait_quiet(100);
    take_all(9, 100);
    post(9, 8);
    auto_complete = 1'b1;
    complete_percent = 100;
    wait_quiet(200);
    take_all(9, 200);

    // ENABLE set again while the stop waits for a held read, then a start
    // from idle with RING_SIZE written right after it
    withhold_credits();
    post(9, 2);
    wait_held(20);
    stop(9);
    repeat (6) @(negedge clk);
    if (de_idle[9])
      fail("stream 9 idle while egress holds its read");
    starts_seen = start_total[9];
    configure(9, 1, 1'b1);
    @(negedge clk);
    cfg_enable[9] <= 1'b1;
    repeat (30) @(negedge clk);
    if (start_total[9] != starts_seen)
      fail("stream 9 restarted before its held read came back");
    return_credits();
    wait_quiet(100);
    repeat (10) begin
      if (start_total[9] == starts_seen)
        @(negedge clk);
    end
    if (start_total[9] != starts_seen + 1)
      fail("stream 9 did not restart after the drain");
    post(9, 2);
    wait_quiet(100);
    take_all(9, 100);
    post(9, 1);
    wait_quiet(100);
    take_all(9, 100);
    stop(9);
    wait_idle(9, 100);
    start(9, 15);
    repeat (2) @(negedge clk);
    cfg_ring_size[9*4 +: 4] <= 4'd2;
    size_writes++;
    post(9, 7);
    wait_quiet(100);
    take_all(9, 100);
    stop(9);
    wait_idle(9, 100);

    // Random part
    np_allotment = 2;
    return_percent = 20;
    turn_percent = 60;
    complete_percent = 25;
    stray_percent = 2;
    gaps = 1'b1;
    auto_take = 1'b1;
    for (int s = 0; s < 16; s++) begin
      running[s] = 1'b0;
      stopping[s] = 1'b0;
      restarting[s] = 1'b0;
    end
    for (int c = 0; c < cycles; c++) begin
      int s;
      @(negedge clk);

      // Credit stretches
      if (credit_withheld && cycle >= withheld_until) begin
        credit_withheld = 1'b0;
      end else if (!credit_withheld && $urandom_range(299) == 0) begin
        credit_withheld = 1'b1;
        withheld_until = cycle + $urandom_range(1500, 200);
        stretches++;
      end

      for (int k = 0; k < 5; k++) begin
        s = streams[k];
        if (stopping[s] && de_idle[s])
          stopping[s] = 1'b0;
        if (restarting[s] && start_total[s] != starts_before[s]) begin
          restarting[s] = 1'b0;
          running[s] = 1'b1;
        end
      end

      s = streams[$urandom_range(4)];
      if (!running[s] && !stopping[s] && !restarting[s] && de_idle[s] && $urandom_range(9) == 0) begin
        starts_before[s] = start_total[s];
        configure(s, $urandom_range(15));
        cfg_enable[s] <= 1'b1;
        restarting[s] = 1'b1;
        idle_restarts++;
      end else if (stopping[s] && restart_in_drain[s] && !de_idle[s] && cycle >= stop_cycle[s] + 4
                   && !(rdreq_valid && stream_of({rdreq_addr, 4'h0}) == s)) begin
        starts_before[s] = start_total[s];
        configure(s, $urandom_range(15), 1'b1);
        cfg_enable[s] <= 1'b1;
        stopping[s] = 1'b0;
        restarting[s] = 1'b1;
        drain_restarts++;
      end else if ((running[s] || (stopping[s] && !restart_in_drain[s])) && $urandom_range(99) < 3) begin
        cfg_ring_size[s*4 +: 4] <= 4'($urandom_range(15));
        size_writes++;
      end else if (running[s] && $urandom_range(999) < 4) begin
        stop(s);
        running[s] = 1'b0;
        stopping[s] = 1'b1;
        stop_cycle[s] = cycle;
        restart_in_drain[s] = $urandom_range(1);
      end else if (running[s] && room(s) > 0 && $urandom_range(3) == 0) begin
        post(s, $urandom_range(room(s), 1));
      end
    end

    credit_withheld = 1'b0;
    for (int s = 0; s < 16; s++)
      if (running[s] || stopping[s] || restarting[s])
        stop(s);
    stray_percent = 0;
    auto_take = 1'b0;
    wait_quiet(3000);
    for (int s = 0; s < 16; s++)
      wait_idle(s, 300);
    $display("desc_engine_tb: read_no_credit: %0d credit stretches, longest hold %0d cycles, %0d completions and %0d strays to the held tag during holds",
             stretches, held_longest, held_completion_total, held_stray_total);
    $display("desc_engine_tb: read_no_credit: %0d RING_SIZE writes while running or draining, %0d restarts from idle, %0d restarts at a drain's end",
             size_writes, idle_restarts, drain_restarts);
    if (stretches == 0 || held_completion_total == 0 || held_stray_total == 0 || drain_restarts == 0 || idle_restarts == 0)
      fail("read_no_credit: a part of the case never happened");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int s = 0; s < 16; s++) begin
      run[s] = 0;
      ring_length[s] = 0;
    end

    repeat (4) @(negedge clk);
    reset <= 1'b0;
    repeat (2) @(negedge clk);

    case (test_name)
      "split":             test_split();
      "stop_at_write":     test_stop_at_write();
      "take_waits":        test_take_waits();
      "idle_waits":        test_idle_waits();
      "stray_before_send": test_stray_before_send();
      "link_down":         test_link_down();
      "prod_first":        test_prod_first();
      "error":             test_error();
      "error_held_read":   test_error_held_read();
      "stop_waiting_read": test_stop_waiting_read();
      "held_tag_stray":    test_held_tag_stray();
      "ring15":            test_ring15(70000);
      "read_no_credit":    test_read_no_credit(30000);
      "random":            test_random(20000, 1'b0);
      "random_errors":     test_random(20000, 1'b1);
      default:             fail({"unknown test ", test_name});
    endcase

    wait_quiet(200);
    if (seen_bad != expected_bad)
      fail($sformatf("%0d bad completions counted, %0d sent", seen_bad, expected_bad));
    if (taking.size() != 0)
      fail("descriptor taken but never delivered");

    $display("desc_engine_tb: %0d reads, %0d completions (%0d with an error status), %0d stray, %0d descriptors delivered, %0d stops",
             read_total, completion_total, error_total, expected_bad, delivered_total, stop_total);
    if (errors == 0)
      $display("BENCH PASS %s seed %0d", test_name, seed);
    else
      $display("BENCH FAIL %s seed %0d: %0d errors", test_name, seed, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
