// Age order of the buffer's bank writes, bound into wcb by its unit testbench

module wcb_age_check #(
  parameter PACKERS = 2
) (
  input wire               clk,
  input wire               reset,
  input wire [PACKERS-1:0] request,
  input wire [PACKERS-1:0] waiting,
  input wire [PACKERS-1:0] bank,
  input wire [PACKERS-1:0] grant
);

  int cycle = 0;
  int since [PACKERS];
  logic [PACKERS-1:0] held = '0;
  logic [PACKERS-1:0] granted = '0;

  int misses = 0;
  int quick_returns = 0;
  int three_way = 0;
  int mixed_ages = 0;

  // A beat's age is the cycle in which it first requested
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int k = 0; k < PACKERS; k++) begin
      held[k] <= !reset && request[k] && !grant[k];
      granted[k] <= !reset && request[k] && grant[k];
    end
  end

  always @(negedge clk) begin
    if (!reset) begin
      for (int k = 0; k < PACKERS; k++) begin
        if (request[k] && !held[k])
          since[k] = cycle;
        if (request[k] && granted[k]) begin
          quick_returns++;
          $error("wcb_age_check: cycle %0d: packer %0d requests in the cycle after its grant", cycle, k);
        end
      end

      for (int b = 0; b < 2; b++) begin
        automatic int requests = 0;
        automatic int oldest = -1;
        automatic int winner = -1;
        automatic int waiting_ages [$];

        for (int k = 0; k < PACKERS; k++) begin
          if (request[k] && bank[k] == 1'(b)) begin
            requests++;
            if (oldest < 0 || since[k] < since[oldest])
              oldest = k;
            if (grant[k])
              winner = k;
            if (waiting[k])
              waiting_ages.push_back(since[k]);
          end
        end

        if (requests > 2)
          three_way++;
        if (waiting_ages.size() > 1 && waiting_ages.min() != waiting_ages.max())
          mixed_ages++;
        if (winner >= 0 && since[winner] > since[oldest]) begin
          misses++;
          $error("wcb_age_check: cycle %0d, bank %0d: packer %0d (since cycle %0d) granted ahead of packer %0d (since cycle %0d)",
                 cycle, b, winner, since[winner], oldest, since[oldest]);
        end
      end
    end
  end

  final
    $display("wcb_age_check: PACKERS=%0d, %0d cycles, %0d banks with three requests, %0d with waiting beats of different ages, %0d age misses, %0d requests right after a grant",
             PACKERS, cycle, three_way, mixed_ages, misses, quick_returns);

endmodule

bind wcb wcb_age_check #(
  .PACKERS (PACKERS)
) u_age_check (
  .clk     (clk),
  .reset   (reset),
  .request (write_request),
  .waiting (write_waiting),
  .bank    (write_bank),
  .grant   (write_grant)
);
