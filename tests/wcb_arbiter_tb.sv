// Unit testbench of the bank write arbiter: age order per bank
`timescale 1ns/1ps

module wcb_arbiter_tb;

  parameter int PACKERS = 2;

  localparam int HISTORY = 16;

  // Clock and cycle count
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Device under test
  logic [PACKERS-1:0] request = '0;
  logic [PACKERS-1:0] waiting = '0;
  logic [PACKERS-1:0] late = '0;
  logic [PACKERS-1:0] bank = '0;
  logic [1:0]         taken = '0;
  wire  [PACKERS-1:0] grant;

  wcb_write_arbiter #(
    .PACKERS (PACKERS)
  ) dut (
    .request (request),
    .waiting (waiting),
    .late    (late),
    .bank    (bank),
    .taken   (taken),
    .grant   (grant)
  );

  // Packer model. A beat holds its request and bank until granted, and the
  // waiting and late bits are the front end's flops: requested and not
  // granted in the last cycle, and in the two last cycles. Under front pacing a packer leaves one cycle free after a grant,
  // as the buffer's write stage does (STAGE_WRITTEN or STAGE_END).
  bit front_pacing = 1'b0;
  int since [PACKERS];
  int granted_at [PACKERS];

  // Stimulus, set by each phase
  int offer_percent = 50;
  int bank1_percent = 50;
  bit offers_on = 1'b1;
  logic [PACKERS-1:0] forced_offer = '0;
  logic [PACKERS-1:0] forced_bank = '0;
  bit forced = 1'b0;

  // Random numbers of our own, so that a seed gives the same run in every
  // simulator
  bit [31:0] random_state = 32'h2545f491;

  function automatic int unsigned random_percent();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % 100;
  endfunction

  initial begin
    for (int k = 0; k < PACKERS; k++) begin
      since[k] = -1;
      granted_at[k] = -10;
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < PACKERS; k++) begin
      automatic bit held = request[k] && !grant[k];
      automatic bit free = !(front_pacing && request[k] && grant[k]);
      automatic bit offer = forced ? forced_offer[k] : (offers_on && random_percent() < offer_percent);
      automatic bit target = forced ? forced_bank[k] : (random_percent() < bank1_percent);

      waiting[k] <= held;
      late[k] <= held && waiting[k];
      if (request[k] && grant[k])
        granted_at[k] = cycle;

      if (held) begin
        request[k] <= 1'b1;
      end else if (free && offer) begin
        request[k] <= 1'b1;
        bank[k] <= target;
        since[k] = cycle + 1;
      end else begin
        request[k] <= 1'b0;
      end
    end
  end

  // Frame records, at least three cycles apart, take one bank for a cycle
  int record_percent = 0;
  int record_cycle = -10;
  int records = 0;

  always @(posedge clk) begin
    if (!forced && cycle - record_cycle >= 3 && random_percent() < record_percent) begin
      taken <= (random_percent() < 50) ? 2'b10 : 2'b01;
      record_cycle = cycle;
    end else begin
      taken <= 2'b00;
    end
  end

  // Trace of the last cycles, for the counterexample
  typedef struct {
    int cycle;
    logic [PACKERS-1:0] request;
    logic [PACKERS-1:0] waiting;
    logic [PACKERS-1:0] late;
    logic [PACKERS-1:0] bank;
    logic [PACKERS-1:0] grant;
    logic [1:0] taken;
  } trace_t;

  trace_t trace [$];

  function automatic string packer_state(trace_t entry, int k);
    if (!entry.request[k])
      return "  -      ";
    return $sformatf("  b%0d %s%s", entry.bank[k], entry.late[k] ? "l" : entry.waiting[k] ? "w" : "n",
                     entry.grant[k] ? " G " : entry.taken[entry.bank[k]] ? " R " : "   ");
  endfunction

  function automatic void print_trace(int first);
    automatic string header = "wcb_arbiter_tb:   cycle";
    for (int k = 0; k < PACKERS; k++)
      header = {header, $sformatf("  packer%0d", k)};
    $display("%s", header);
    foreach (trace[i]) begin
      if (trace[i].cycle >= first) begin
        automatic string line = $sformatf("wcb_arbiter_tb: %7d", trace[i].cycle);
        for (int k = 0; k < PACKERS; k++)
          line = {line, " ", packer_state(trace[i], k)};
        $display("%s", line);
      end
    end
    $display("wcb_arbiter_tb:   (b = bank, l = late and waiting bits set, w = waiting bit set, n = new, G = granted, R = bank taken by a record)");
  endfunction

  // Checks, after the inputs have settled
  int errors = 0;
  int misses = 0;
  int back_to_back = 0;
  int other_shape = 0;
  int first_miss = -1;
  int conflicts = 0;
  int waiting_met_new = 0;
  int three_way = 0;
  int mixed_ages = 0;
  int record_met_waiting = 0;

  always @(negedge clk) begin
    trace.push_back('{cycle: cycle, request: request, waiting: waiting, late: late, bank: bank, grant: grant, taken: taken});
    if (trace.size() > HISTORY)
      void'(trace.pop_front());

    if ((grant & ~request) !== '0) begin
      errors++;
      $display("wcb_arbiter_tb: ERROR at cycle %0d: grant %b without request %b", cycle, grant, request);
    end

    for (int b = 0; b < 2; b++) begin
      automatic int requests = 0;
      automatic int fresh = 0;
      automatic int grants = 0;
      automatic int winner = -1;
      automatic int oldest = -1;
      automatic int waiting_ages [$];

      for (int k = 0; k < PACKERS; k++) begin
        if (request[k] && bank[k] == 1'(b)) begin
          requests++;
          if (oldest < 0 || since[k] < since[oldest])
            oldest = k;
          if (waiting[k])
            waiting_ages.push_back(since[k]);
          else
            fresh++;
          if (grant[k]) begin
            grants++;
            winner = k;
          end
        end
      end

      if (requests > 1)
        conflicts++;
      if (requests > 2)
        three_way++;
      if (waiting_ages.size() > 0 && fresh > 0)
        waiting_met_new++;
      if (waiting_ages.size() > 1 && waiting_ages.min() != waiting_ages.max())
        mixed_ages++;

      if (taken[b] && waiting_ages.size() > 0 && fresh > 0)
        record_met_waiting++;

      if (requests > 0 && grants != (taken[b] ? 0 : 1)) begin
        errors++;
        $display("wcb_arbiter_tb: ERROR at cycle %0d: bank %0d has %0d requests, %0d grants and %s record", cycle, b,
                 requests, grants, taken[b] ? "a" : "no");
      end else if (requests > 0 && since[winner] > since[oldest]) begin
        // The granted beat's packer had a grant in the cycle before this
        // beat first requested: it came back at once and overtook.
        automatic bit shape = granted_at[winner] == since[winner] - 1;
        misses++;
        if (shape)
          back_to_back++;
        else
          other_shape++;
        if (first_miss < 0) begin
          first_miss = cycle;
          $display("wcb_arbiter_tb: MISS at cycle %0d, bank %0d: packer %0d (requesting since cycle %0d) granted ahead of packer %0d (requesting since cycle %0d), %s",
                   cycle, b, winner, since[winner], oldest, since[oldest],
                   shape ? "granted beat's packer was granted the cycle before" : "other shape");
          print_trace(since[oldest] - 1);
        end
      end
    end
  end

  // Phases
  task automatic idle(int count);
    forced = 1'b1;
    forced_offer = '0;
    repeat (count) @(negedge clk);
    forced = 1'b0;
  endtask

  // Every packer offers to one bank in one cycle and offers again whenever
  // it may. Under free pacing with three packers this is the shortest case.
  task automatic all_at_once(logic target);
    forced = 1'b1;
    forced_offer = '1;
    forced_bank = {PACKERS{target}};
    repeat (PACKERS + 3) @(negedge clk);
    forced_offer = '0;
    forced = 1'b0;
  endtask

  // Packers arrive one a cycle from the highest down, so a younger beat
  // always sits at a lower packer
  task automatic staggered(logic target);
    forced = 1'b1;
    forced_bank = {PACKERS{target}};
    forced_offer = '0;
    for (int k = PACKERS - 1; k >= 0; k--) begin
      forced_offer[k] = 1'b1;
      @(negedge clk);
      forced_offer = '0;
    end
    forced = 1'b0;
  endtask

  task automatic random_phase(int count, int offer, int bank1, int record);
    offer_percent = offer;
    bank1_percent = bank1;
    record_percent = record;
    repeat (count) @(negedge clk);
  endtask

  string pacing = "free";
  int seed = 1;
  int cycles = 20000;
  int drain;

  initial begin
    void'($value$plusargs("pacing=%s", pacing));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    front_pacing = (pacing == "front");
    if (pacing != "free" && pacing != "front") begin
      $display("wcb_arbiter_tb: unknown pacing %s", pacing);
      $fatal(1);
    end
    random_state ^= 32'(seed) * 32'h9e3779b9;
    @(negedge clk);

    // Directed
    idle(2);
    all_at_once(1'b0);
    idle(PACKERS + 2);
    all_at_once(1'b1);
    idle(PACKERS + 2);
    staggered(1'b0);
    idle(PACKERS + 2);
    staggered(1'b1);
    idle(PACKERS + 2);

    // Random: all in one bank, a heavy mix, a light mix, then the same with
    // records
    random_phase(cycles / 8, 90, 0, 0);
    random_phase(cycles / 8, 95, 50, 0);
    random_phase(cycles / 8, 70, 30, 0);
    random_phase(cycles / 8, 30, 50, 0);
    random_phase(cycles / 8, 90, 0, 30);
    random_phase(cycles / 8, 95, 50, 30);
    random_phase(cycles / 8, 70, 30, 30);
    random_phase(cycles / 8, 30, 50, 30);
    record_percent = 0;

    // Drain
    offers_on = 1'b0;
    drain = 0;
    repeat (2) @(negedge clk);
    while (request != '0 && drain < 4 * PACKERS) begin
      @(negedge clk);
      drain++;
    end
    if (request != '0) begin
      errors++;
      $display("wcb_arbiter_tb: ERROR requests %b still held after the drain", request);
    end

    // The case must have been reached for a pass to mean anything. Under
    // front pacing two packers never meet a new beat with a waiting one.
    if (PACKERS > 1 && conflicts == 0) begin
      errors++;
      $display("wcb_arbiter_tb: ERROR no bank saw two requests at once");
    end
    if (PACKERS > 1 && !front_pacing && waiting_met_new == 0) begin
      errors++;
      $display("wcb_arbiter_tb: ERROR no waiting beat met a new one");
    end
    if ((PACKERS > 2 || (PACKERS > 1 && !front_pacing)) && record_met_waiting == 0) begin
      errors++;
      $display("wcb_arbiter_tb: ERROR no record took a bank from a waiting beat and a new one");
    end
    if (PACKERS > 2 && three_way == 0) begin
      errors++;
      $display("wcb_arbiter_tb: ERROR no bank saw three requests at once");
    end

    $display("wcb_arbiter_tb: PACKERS=%0d pacing=%s seed %0d, %0d cycles, %0d bank conflicts, %0d with a waiting beat and a new one, %0d with three requests, %0d with waiting beats of different ages, %0d records over a waiting beat and a new one",
             PACKERS, pacing, seed, cycle, conflicts, waiting_met_new, three_way, mixed_ages, record_met_waiting);
    if (errors == 0 && misses == 0) begin
      $display("wcb_arbiter_tb: PASS PACKERS=%0d pacing=%s, oldest beat first in every bank", PACKERS, pacing);
      $finish;
    end else begin
      if (misses > 0)
        $display("wcb_arbiter_tb: FAIL PACKERS=%0d pacing=%s, %0d misses (%0d back-to-back, %0d other), first at cycle %0d",
                 PACKERS, pacing, misses, back_to_back, other_shape, first_miss);
      if (errors > 0)
        $display("wcb_arbiter_tb: FAIL PACKERS=%0d pacing=%s, %0d errors", PACKERS, pacing, errors);
      $fatal(1);
    end
  end

endmodule
