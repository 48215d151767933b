// Unit testbench of egress
`timescale 1ns/1ps

module egress_tb;

  // Clock, cycle count, errors
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;
  int corrupt_beat = -1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("egress_tb: ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // Device under test
  logic            reset;
  logic [31:0]     ck_ready = '0;
  logic [32*9-1:0] ck_bytes = '0;
  logic [31:0]     ck_status = '0;
  wire  [4:0]      ck_addr_sel;
  wire  [63:5]     ck_addr;
  wire             rd_valid;
  wire  [4:0]      rd_entry;
  wire  [2:0]      rd_beat;
  logic [255:0]    rd_data = '0;
  wire             ck_free_valid;
  wire  [4:0]      ck_free_entry;
  wire             ck_free_status;
  logic            rdreq_valid = 1'b0;
  wire             rdreq_ready;
  logic [63:4]     rdreq_addr = '0;
  logic [2:0]      rdreq_count = '0;
  logic [4:0]      rdreq_tag = '0;
  wire             fab_tx_valid;
  wire             fab_tx_sop;
  wire             fab_tx_eop;
  wire  [255:0]    fab_tx_data;
  logic            fab_tx_ph_credit = 1'b0;
  logic [4:0]      fab_tx_pd_credit = '0;
  logic            fab_tx_nph_credit = 1'b0;
  wire             fab_up;

  egress dut (
    .clk               (clk),
    .reset             (reset),
    .test_en           (1'b0),
    .ck_ready          (ck_ready),
    .ck_bytes          (ck_bytes),
    .ck_status         (ck_status),
    .ck_addr_sel       (ck_addr_sel),
    .ck_addr           (ck_addr),
    .rd_valid          (rd_valid),
    .rd_entry          (rd_entry),
    .rd_beat           (rd_beat),
    .rd_data           (rd_data),
    .ck_free_valid     (ck_free_valid),
    .ck_free_entry     (ck_free_entry),
    .ck_free_status    (ck_free_status),
    .rdreq_valid       (rdreq_valid),
    .rdreq_ready       (rdreq_ready),
    .rdreq_addr        (rdreq_addr),
    .rdreq_count       (rdreq_count),
    .rdreq_tag         (rdreq_tag),
    .fab_tx_valid      (fab_tx_valid),
    .fab_tx_sop        (fab_tx_sop),
    .fab_tx_eop        (fab_tx_eop),
    .fab_tx_data       (fab_tx_data),
    .fab_tx_ph_credit  (fab_tx_ph_credit),
    .fab_tx_pd_credit  (fab_tx_pd_credit),
    .fab_tx_nph_credit (fab_tx_nph_credit),
    .fab_up            (fab_up)
  );

  function automatic logic [255:0] pattern(int generation, int beat);
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = 32'(generation) * 32'h9e37_79b1 ^ (32'(beat) << 24) ^ (32'(i) * 32'h0101_0101);
    return value;
  endfunction

  // Buffer model: two slots per stream, both shown ready when complete, and
  // read and freed in slot order
  typedef struct {
    int     bytes;
    bit     status;
    longint addr;
    int     delay;
  } job_t;

  typedef struct {
    bit     valid;
    int     bytes;
    bit     status;
    longint addr;
    int     generation;
    int     ready_at;
    int     beats_read;
  } entry_t;

  typedef struct {
    int generation;
    int first_beat;
    int bytes;
    bit second;
    int entry;
  } part_t;

  job_t     jobs [16][$];
  entry_t   entries [32];
  bit       head [16];
  bit       fill [16];
  int       generation = 0;
  part_t    parts [longint];
  int       loaded = 0;
  int       freed = 0;
  logic [58:0] address_table [32];
  logic [31:0] ready_next;

  assign ck_addr = address_table[ck_addr_sel];

  function automatic void add_job(int stream, int bytes, bit status, longint addr, int delay);
    jobs[stream].push_back('{bytes: bytes, status: status, addr: addr, delay: delay});
  endfunction

  // Parts of a chunk as the fabric must see them, keyed by address
  function automatic void expect_parts(int entry, entry_t item);
    longint room = 4096 - (item.addr % 4096);
    if (item.bytes > room) begin
      parts[item.addr] = '{generation: item.generation, first_beat: 0, bytes: int'(room), second: 1'b0,
                           entry: entry};
      parts[item.addr + room] = '{generation: item.generation, first_beat: int'(room / 32),
                                  bytes: item.bytes - int'(room), second: 1'b1, entry: entry};
    end else begin
      parts[item.addr] = '{generation: item.generation, first_beat: 0, bytes: item.bytes, second: 1'b0,
                           entry: entry};
    end
  endfunction

  logic [255:0] read_stage_next;
  logic [255:0] read_stage;
  int           reads_seen = 0;

  always @(negedge clk) begin
    // The buffer's slot order restarts with the core reset
    if (reset) begin
      for (int s = 0; s < 16; s++) begin
        head[s] = 1'b0;
        fill[s] = 1'b0;
      end
    end

    // Frees
    if (ck_free_valid) begin
      automatic int e = ck_free_entry;
      automatic int need = (entries[e].bytes + 31) / 32;
      if (!entries[e].valid || head[e / 2] != 1'(e % 2))
        fail($sformatf("free of entry %0d that is not a ready head", e));
      else if (entries[e].beats_read != need)
        fail($sformatf("free of entry %0d after %0d of %0d beats", e, entries[e].beats_read, need));
      if (ck_free_status != entries[e].status)
        fail($sformatf("free of entry %0d with status %0d", e, ck_free_status));
      entries[e].valid = 1'b0;
      head[e / 2] = ~head[e / 2];
      freed++;
    end

    // Reads, answered two cycles later
    read_stage_next = '0;
    if (rd_valid) begin
      automatic int e = rd_entry;
      if (!entries[e].valid || head[e / 2] != 1'(e % 2) || cycle < entries[e].ready_at)
        fail($sformatf("read of entry %0d that is not ready", e));
      if (int'(rd_beat) >= (entries[e].bytes + 31) / 32)
        fail($sformatf("read of entry %0d beat %0d past its %0d bytes", e, rd_beat, entries[e].bytes));
      read_stage_next = pattern(entries[e].generation, rd_beat);
      if (reads_seen == corrupt_beat)
        read_stage_next[7] = ~read_stage_next[7];
      reads_seen++;
      entries[e].beats_read++;
    end

    // Chunks enter free slots
    for (int s = 0; s < 16; s++) begin
      automatic int e = 2 * s + fill[s];
      if (jobs[s].size() > 0 && !entries[e].valid) begin
        automatic job_t job = jobs[s].pop_front();
        entries[e] = '{valid: 1'b1, bytes: job.bytes, status: job.status, addr: job.addr, generation: generation,
                       ready_at: cycle + 2 + job.delay, beats_read: 0};
        generation++;
        address_table[e] = job.addr[63:5];
        expect_parts(e, entries[e]);
        fill[s] = ~fill[s];
        loaded++;
      end
    end

    for (int e = 0; e < 32; e++)
      ready_next[e] = entries[e].valid && cycle + 1 >= entries[e].ready_at;
  end

  always @(posedge clk) begin
    ck_ready <= reset ? '0 : ready_next;
    for (int e = 0; e < 32; e++) begin
      ck_bytes[9*e +: 9] <= 9'(entries[e].bytes);
      ck_status[e] <= entries[e].status;
    end
    read_stage <= read_stage_next;
    rd_data <= read_stage;
  end

  // Chunk ready times, for the ready-to-header figure
  int ready_cycles [int];

  always @(negedge clk) begin
    for (int e = 0; e < 32; e++)
      if (ck_ready[e] && entries[e].valid && !ready_cycles.exists(entries[e].generation))
        ready_cycles[entries[e].generation] = cycle;
  end

  // Descriptor reads
  typedef struct {
    longint addr;
    int     count;
    int     tag;
  } read_t;

  read_t  read_jobs [$];
  read_t  reads_out [32];
  bit     read_open [32];
  int     reads_sent = 0;
  logic   rdreq_valid_next;
  read_t  rdreq_next;

  always @(negedge clk) begin
    if (rdreq_valid && rdreq_ready) begin
      reads_out[rdreq_tag] = '{addr: {rdreq_addr, 4'd0}, count: rdreq_count, tag: rdreq_tag};
      read_open[rdreq_tag] = 1'b1;
      void'(read_jobs.pop_front());
    end
    rdreq_valid_next = 1'b0;
    if (read_jobs.size() > 0) begin
      rdreq_valid_next = 1'b1;
      rdreq_next = read_jobs[0];
    end
  end

  always @(posedge clk) begin
    rdreq_valid <= reset ? 1'b0 : rdreq_valid_next;
    if (rdreq_valid_next) begin
      rdreq_addr <= rdreq_next.addr[63:4];
      rdreq_count <= 3'(rdreq_next.count);
      rdreq_tag <= 5'(rdreq_next.tag);
    end
  end

  // Fabric model. It returns its allotment at link up and each request's
  // credits some cycles after the request, unless held. Every header is
  // checked against the credits that the block could have seen.
  int  ph_allotment = 4;
  int  pd_allotment = 64;
  int  nph_allotment = 4;
  int  return_delay = 10;
  bit  hold = 1'b0;
  int  ph_owed = 0;
  int  pd_owed = 0;
  int  nph_owed = 0;
  bit  link_seen = 1'b0;

  typedef struct {
    int cycle;
    int ph;
    int pd;
    int nph;
  } credit_t;

  credit_t returns [$];
  credit_t later [$];
  int      ph_available = 0;
  int      pd_available = 0;
  int      nph_available = 0;
  logic    ph_next;
  logic [4:0] pd_next;
  logic    nph_next;

  function automatic void give_back(int ph, int pd, int nph);
    later.push_back('{cycle: cycle + return_delay, ph: ph, pd: pd, nph: nph});
  endfunction

  always @(negedge clk) begin
    ph_next = 1'b0;
    pd_next = '0;
    nph_next = 1'b0;
    if (reset || !fab_up) begin
      link_seen = 1'b0;
      ph_owed = 0;
      pd_owed = 0;
      nph_owed = 0;
      later.delete();
    end else begin
      if (!link_seen) begin
        link_seen = 1'b1;
        ph_owed = ph_allotment;
        pd_owed = pd_allotment;
        nph_owed = nph_allotment;
      end
      while (later.size() > 0 && later[0].cycle <= cycle) begin
        automatic credit_t item = later.pop_front();
        ph_owed += item.ph;
        pd_owed += item.pd;
        nph_owed += item.nph;
      end
      if (!hold) begin
        if (ph_owed > 0) begin
          ph_next = 1'b1;
          ph_owed--;
        end
        if (pd_owed > 0) begin
          pd_next = 5'((pd_owed > 31) ? 31 : pd_owed);
          pd_owed -= int'(pd_next);
        end
        if (nph_owed > 0) begin
          nph_next = 1'b1;
          nph_owed--;
        end
      end
      returns.push_back('{cycle: cycle + 1, ph: ph_next, pd: pd_next, nph: nph_next});
    end
  end

  always @(posedge clk) begin
    fab_tx_ph_credit <= ph_next;
    fab_tx_pd_credit <= pd_next;
    fab_tx_nph_credit <= nph_next;
  end

  function automatic void absorb(int upto);
    while (returns.size() > 0 && returns[0].cycle <= upto) begin
      credit_t item = returns.pop_front();
      ph_available += item.ph;
      pd_available += item.pd;
      nph_available += item.nph;
    end
  endfunction

  bit     in_request = 1'b0;
  int     beats_left;
  int     beat_index;
  part_t  current;
  int     writes = 0;
  int     full_writes = 0;
  int     second_writes = 0;
  int     read_headers = 0;
  int     sop_cycles [$];
  int     latency_max = 0;
  int     latency_last = 0;

  always @(negedge clk) begin
    if (reset) begin
      in_request = 1'b0;
    end else if (fab_tx_valid && fab_tx_sop) begin
      automatic logic [7:0]  kind = fab_tx_data[7:0];
      automatic int          words = fab_tx_data[17:8];
      automatic int          tag = fab_tx_data[25:18];
      automatic longint      addr = fab_tx_data[95:32];
      if (in_request)
        fail("header inside a request");
      if (fab_tx_data[255:96] != '0 || fab_tx_data[31:26] != '0)
        fail($sformatf("header with nonzero reserved bits: %h", fab_tx_data));
      sop_cycles.push_back(cycle);
      if (kind == 8'h60) begin
        if (!parts.exists(addr)) begin
          fail($sformatf("write to %h that no chunk expects", addr));
          in_request = 1'b0;
        end else begin
          current = parts[addr];
          parts.delete(addr);
          absorb(cycle - (current.second ? 6 : 5));
          if (ph_available < 1 || pd_available < (current.bytes + 15) / 16)
            fail($sformatf("write to %h of %0d bytes with %0d header and %0d data credits", addr, current.bytes,
                           ph_available, pd_available));
          ph_available -= 1;
          pd_available -= (current.bytes + 15) / 16;
          give_back(1, (current.bytes + 15) / 16, 0);
          if (words != (current.bytes + 3) / 4 || tag != 0)
            fail($sformatf("write to %h: length %0d tag %0d, expected %0d words", addr, words, tag,
                           (current.bytes + 3) / 4));
          if (addr % 4096 + current.bytes > 4096)
            fail($sformatf("write to %h of %0d bytes crosses 4 KB", addr, current.bytes));
          if (!current.second) begin
            latency_last = cycle - ready_cycles[current.generation];
            if (latency_last > latency_max)
              latency_max = latency_last;
          end
          beats_left = (current.bytes + 31) / 32;
          beat_index = current.first_beat;
          in_request = 1'b1;
          if (fab_tx_eop)
            fail("write header with end of packet");
          writes++;
          if (current.bytes == 256)
            full_writes++;
          if (current.second)
            second_writes++;
        end
      end else if (kind == 8'h20) begin
        absorb(cycle - 5);
        if (nph_available < 1)
          fail("read with no non-posted header credit");
        nph_available -= 1;
        give_back(0, 0, 1);
        if (!read_open[tag] || reads_out[tag].addr != addr || words != 4 * reads_out[tag].count)
          fail($sformatf("read tag %0d at %h of %0d words does not match a request", tag, addr, words));
        read_open[tag] = 1'b0;
        if (!fab_tx_eop)
          fail("read header without end of packet");
        read_headers++;
      end else begin
        fail($sformatf("header type %02x", kind));
      end
    end else if (fab_tx_valid) begin
      if (!in_request) begin
        fail("data beat outside a request");
      end else begin
        if (fab_tx_data !== pattern(current.generation, beat_index))
          fail($sformatf("beat %0d of generation %0d: %h", beat_index, current.generation, fab_tx_data));
        beat_index++;
        beats_left--;
        if (fab_tx_eop != (beats_left == 0))
          fail($sformatf("end of packet %0d with %0d beats left", fab_tx_eop, beats_left));
        if (beats_left == 0)
          in_request = 1'b0;
      end
    end else if (in_request) begin
      fail("gap inside a write");
    end
  end

  // Phases
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit drained();
    for (int s = 0; s < 16; s++)
      if (jobs[s].size() > 0)
        return 1'b0;
    for (int e = 0; e < 32; e++)
      if (entries[e].valid || read_open[e])
        return 1'b0;
    return read_jobs.size() == 0 && parts.size() == 0 && !in_request && !rdreq_valid;
  endfunction

  task automatic wait_drained(int limit, string what);
    automatic int start = cycle;
    while (!drained()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s did not drain in %0d cycles (%0d parts left)", what, limit, parts.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // Unknown bits after reset: handshakes in every cycle, their fields when valid
  always @(negedge clk) begin
    if (!reset) begin
      if ($isunknown({rd_valid, ck_free_valid, rdreq_ready, fab_tx_valid, fab_up}))
        fail($sformatf("unknown handshake: rd_valid %b ck_free_valid %b rdreq_ready %b fab_tx_valid %b fab_up %b",
                       rd_valid, ck_free_valid, rdreq_ready, fab_tx_valid, fab_up));
      if (rd_valid && $isunknown({rd_entry, rd_beat}))
        fail($sformatf("read of entry %b beat %b", rd_entry, rd_beat));
      if (ck_free_valid && $isunknown({ck_free_entry, ck_free_status}))
        fail($sformatf("free of entry %b status %b", ck_free_entry, ck_free_status));
      if (fab_tx_valid && $isunknown({fab_tx_sop, fab_tx_eop}))
        fail($sformatf("beat with sop %b eop %b", fab_tx_sop, fab_tx_eop));
      if (fab_tx_valid && fab_tx_sop && $isunknown(fab_tx_data[95:0]))
        fail($sformatf("header with unknown bits: %h", fab_tx_data[95:0]));
    end
  end

  // Link reset with a new allotment, between phases
  task automatic link_reset(int ph, int pd, int nph, int delay);
    reset = 1'b1;
    wait_cycles(4);
    if (fab_up)
      fail("fab_up high in reset");
    returns.delete();
    ph_available = 0;
    pd_available = 0;
    nph_available = 0;
    ph_allotment = ph;
    pd_allotment = pd;
    nph_allotment = nph;
    return_delay = delay;
    reset = 1'b0;
    wait_cycles(4);
    if (!fab_up)
      fail("fab_up low after reset");
  endtask

  longint page = 64'h0000_7a00_0000_0000;

  function automatic longint next_page();
    page += 4096;
    return page;
  endfunction

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt_beat));
    void'($urandom(seed));
    reset = 1'b1;
    wait_cycles(5);
    reset = 1'b0;
    wait_cycles(2);
    if (!fab_up)
      fail("fab_up low after reset");

    // Idle: one chunk, one record and one read, each alone
    wait_cycles(20);
    add_job(3, 256, 1'b0, next_page() + 256, 0);
    wait_drained(100, "single chunk");
    if (latency_last != 5)
      fail($sformatf("ready to header took %0d cycles, expected 5", latency_last));
    add_job(9, 32, 1'b1, next_page() + 64, 0);
    wait_drained(100, "status record");
    if (latency_last != 5)
      fail($sformatf("ready to header took %0d cycles for a record, expected 5", latency_last));
    read_jobs.push_back('{addr: next_page() + 48, count: 3, tag: 7});
    wait_drained(100, "descriptor read");
    $display("egress_tb: ready to header at idle: %0d cycles", latency_last);

    // Splits at 4 KB, including a carry into bit 32
    add_job(0, 256, 1'b0, 64'h0000_0001_ffff_ff20, 0);
    add_job(1, 256, 1'b0, next_page() + 4096 - 32, 0);
    add_job(2, 200, 1'b0, next_page() + 4096 - 160, 0);
    add_job(4, 64, 1'b0, next_page() + 4096 - 32, 0);
    add_job(5, 33, 1'b0, next_page() + 4096 - 32, 0);
    add_job(6, 32, 1'b0, next_page() + 4096 - 32, 0);
    add_job(7, 1, 1'b0, next_page() + 4096 - 64, 0);
    for (int k = 1; k < 8; k++)
      add_job(8 + k, 256, 1'b0, next_page() + 4096 - 32 * k, 0);
    wait_drained(1000, "splits");

    // A link reset, then a fabric with one header credit: the second write
    // of a split waits until the first one's credit comes back
    link_reset(1, 32, 1, 30);
    begin
      automatic int seconds_before = second_writes;
      automatic int sops = sop_cycles.size();
      add_job(12, 256, 1'b0, next_page() + 4096 - 96, 0);
      wait_drained(500, "split with one header credit");
      if (second_writes != seconds_before + 1 || sop_cycles.size() != sops + 2)
        fail("split with one header credit did not send two writes");
      else if (sop_cycles[sops + 1] - sop_cycles[sops] < 30)
        fail($sformatf("second write of a split %0d cycles after the first, with one header credit",
                       sop_cycles[sops + 1] - sop_cycles[sops]));
    end
    $display("egress_tb: %0d writes, %0d second writes of a split", writes, second_writes);

    // A small allotment: chunks, records and reads queue behind the credits
    link_reset(2, 24, 1, 25);
    for (int i = 0; i < 60; i++) begin
      automatic int sizes [] = '{1, 32, 33, 64, 100, 160, 255, 256, 256, 256};
      automatic int stream = $urandom_range(15);
      automatic int bytes = sizes[$urandom_range(sizes.size() - 1)];
      automatic longint offset = 32 * $urandom_range(127);
      add_job(stream, bytes, bytes == 32, next_page() + offset, $urandom_range(3));
      if (i % 6 == 0)
        read_jobs.push_back('{addr: next_page() + 16 * $urandom_range(200), count: 1 + $urandom_range(3),
                              tag: i / 6});
    end
    wait_drained(20000, "small allotment");

    // Backlog: credits held while every stream queues chunks, then released.
    // Full chunks must leave one every nine cycles.
    link_reset(32, 512, 16, 20);
    hold = 1'b1;
    for (int i = 0; i < 6; i++)
      for (int s = 0; s < 16; s++)
        add_job(s, 256, 1'b0, next_page() + 256 * $urandom_range(15), 0);
    wait_cycles(40);
    begin
      automatic int first_write = writes;
      automatic int first_sop = sop_cycles.size();
      automatic real per_write;
      hold = 1'b0;
      wait_drained(3000, "backlog");
      per_write = real'(sop_cycles[sop_cycles.size() - 1] - sop_cycles[first_sop]) / real'(writes - first_write - 1);
      $display("egress_tb: backlog of %0d full chunks drained at %0.2f cycles per write", writes - first_write,
               per_write);
      for (int i = first_sop + 1; i < sop_cycles.size(); i++)
        if (sop_cycles[i] - sop_cycles[i-1] != 9)
          $display("egress_tb: gap of %0d cycles before write %0d at cycle %0d", sop_cycles[i] - sop_cycles[i-1], i,
                   sop_cycles[i]);
      if (per_write > 9.0)
        fail($sformatf("backlog drained at %0.2f cycles per write, over 9", per_write));
    end

    $display("egress_tb: %0d chunks, %0d writes, %0d reads, worst ready to header %0d cycles", loaded, writes,
             read_headers, latency_max);
    if (freed != loaded)
      fail($sformatf("%0d chunks loaded, %0d freed", loaded, freed));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("egress_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
