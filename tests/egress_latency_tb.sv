// Ready-to-header latency of egress with no contention
`timescale 1ns/1ps

module egress_latency_tb;

  localparam int LIMIT = 9;

  int unsigned seed = 1;
  int trials = 300;
  int credit_delay = 0;

  logic clk = 1'b0;
  logic reset = 1'b1;

  // Buffer side
  logic [31:0] ck_ready = 32'd0;
  logic [32*9-1:0] ck_bytes = '0;
  logic [31:0] ck_status = 32'd0;
  wire [4:0] ck_addr_sel;
  logic [63:5] ck_addr;
  wire rd_valid;
  wire [4:0] rd_entry;
  wire [2:0] rd_beat;
  logic [255:0] rd_data = '0;
  wire ck_free_valid;
  wire [4:0] ck_free_entry;
  wire ck_free_status;

  // Descriptor reads stay idle
  wire rdreq_ready;

  // Fabric port
  wire fab_tx_valid;
  wire fab_tx_sop;
  wire fab_tx_eop;
  wire [255:0] fab_tx_data;
  logic fab_tx_ph_credit = 1'b0;
  logic [4:0] fab_tx_pd_credit = 5'd0;
  logic fab_tx_nph_credit = 1'b0;
  wire fab_up;

  egress dut (
    .clk(clk),
    .reset(reset),
    .test_en(1'b0),
    .ck_ready(ck_ready),
    .ck_bytes(ck_bytes),
    .ck_status(ck_status),
    .ck_addr_sel(ck_addr_sel),
    .ck_addr(ck_addr),
    .rd_valid(rd_valid),
    .rd_entry(rd_entry),
    .rd_beat(rd_beat),
    .rd_data(rd_data),
    .ck_free_valid(ck_free_valid),
    .ck_free_entry(ck_free_entry),
    .ck_free_status(ck_free_status),
    .rdreq_valid(1'b0),
    .rdreq_ready(rdreq_ready),
    .rdreq_addr(60'd0),
    .rdreq_count(3'd0),
    .rdreq_tag(5'd0),
    .fab_tx_valid(fab_tx_valid),
    .fab_tx_sop(fab_tx_sop),
    .fab_tx_eop(fab_tx_eop),
    .fab_tx_data(fab_tx_data),
    .fab_tx_ph_credit(fab_tx_ph_credit),
    .fab_tx_pd_credit(fab_tx_pd_credit),
    .fab_tx_nph_credit(fab_tx_nph_credit),
    .fab_up(fab_up)
  );

  always #0.5 clk = ~clk;

  // Chunk address table, read combinationally as the buffer's is
  logic [63:5] address_table [32];
  always_comb ck_addr = address_table[ck_addr_sel];

  // Read data two cycles after the request: entry and beat in every word
  logic [7:0] read_stage = 8'd0;
  logic read_stage_valid = 1'b0;
  always @(posedge clk) begin
    read_stage_valid <= rd_valid;
    read_stage <= {rd_entry, rd_beat};
    if (read_stage_valid)
      rd_data <= {32{read_stage}};
  end

  // Credits: the allotment after fab_up rises, then what each write used
  int ph_due = 0;
  int pd_due = 0;
  int nph_due = 0;
  bit link_seen = 0;
  int cycle = 0;
  int errors = 0;

  always @(negedge clk) begin
    int pd;
    if (fab_up && !link_seen) begin
      link_seen = 1;
      ph_due = 32;
      pd_due = credit_delay > 0 ? 0 : 512;
      nph_due = 8;
    end
    fab_tx_ph_credit = link_seen && ph_due > 0;
    if (fab_tx_ph_credit)
      ph_due--;
    fab_tx_nph_credit = link_seen && nph_due > 0;
    if (fab_tx_nph_credit)
      nph_due--;
    pd = link_seen ? (pd_due > 31 ? 31 : pd_due) : 0;
    fab_tx_pd_credit = pd;
    pd_due -= pd;
  end

  // Observed requests
  int header_cycle = -1;
  bit [127:0] header;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fab_tx_valid && fab_tx_sop) begin
      header_cycle <= cycle;
      header <= fab_tx_data[127:0];

      // The fabric returns each write's own credits
      ph_due += 1;
      if (credit_delay == 0)
        pd_due += (fab_tx_data[17:8] + 3) / 4;
    end
    if (ck_free_valid)
      ck_ready[ck_free_entry] <= 1'b0;
  end

  always @(negedge clk)
    if ($test$plusargs("trace"))
      $display("%0t cycle %0d: up %b ready %h sel %0d read %b %0d.%0d tx %b%b%b 0x%0h credits %b %0d", $realtime, cycle,
               fab_up, ck_ready, ck_addr_sel, rd_valid, rd_entry, rd_beat, fab_tx_valid, fab_tx_sop, fab_tx_eop,
               fab_tx_data[127:0], fab_tx_ph_credit, fab_tx_pd_credit);

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $realtime, message);
  endfunction

  task automatic idle_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  initial begin
    automatic int worst = 0;
    int entry;
    int bytes;
    int ready_cycle;
    int latency;
    int waited;
    longint unsigned address;
    bit status;
    int histogram [int];
    int stream;
    automatic bit head_slot [16] = '{default: 1'b0};

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    void'($urandom(seed));
    foreach (address_table[i])
      address_table[i] = '0;
    idle_cycles(8);
    reset <= 1'b0;
    idle_cycles(60);
    if (!fab_up)
      fail("fab_up is low after reset");

    // A stream's chunks become ready in slot order, as the buffer fills them
    for (int trial = 0; trial < trials; trial++) begin
      stream = $urandom_range(15);
      entry = 2 * stream + head_slot[stream];
      head_slot[stream] ^= 1'b1;
      status = $urandom_range(9) == 0;
      bytes = status ? 32 : ($urandom_range(3) == 0 ? $urandom_range(256, 1) : 256);
      address = {$urandom(), $urandom()} & 64'h0000_FFFF_FFFF_FFE0;
      if ($urandom_range(3) == 0)
        address = (address & ~64'hFFF) | (64'h1000 - 32 * $urandom_range(7, 1));
      address_table[entry] = address[63:5];
      ck_bytes[9 * entry +: 9] = bytes;
      ck_status[entry] = status;

      // Ready with the egress idle and its credits in hand
      // Raised at a falling edge, so that the cycle it is first high in is
      // the one that cycle counts now, whatever order the simulator runs
      // the rising edge's processes in
      @(negedge clk);
      ck_ready[entry] = 1'b1;
      ready_cycle = cycle;
      if (credit_delay > 0)
        fork
          begin
            idle_cycles(credit_delay);
            pd_due += 16;
          end
        join_none
      waited = 0;
      while (!(header_cycle >= ready_cycle)) begin
        @(posedge clk);
        waited++;
        if (waited > 200) begin
          fail($sformatf("no header for entry %0d after 200 cycles", entry));
          break;
        end
      end
      latency = header_cycle - ready_cycle;
      if ($test$plusargs("verbose"))
        $display("trial %0d: entry %0d, %0d bytes at 0x%0h%s, ready in cycle %0d, header in cycle %0d", trial, entry,
                 bytes, address, status ? " (status)" : "", ready_cycle, header_cycle);
      if (header[7:0] !== 8'h60 || header[95:32] !== address)
        fail($sformatf("entry %0d: header 0x%032h for a write of %0d bytes to 0x%0h", entry, header, bytes, address));
      if (latency > worst)
        worst = latency;
      histogram[latency] = histogram.exists(latency) ? histogram[latency] + 1 : 1;

      // Wait until the chunk has left and been freed, then return its credits
      waited = 0;
      while (ck_ready[entry] || fab_tx_valid) begin
        @(posedge clk);
        waited++;
        if (waited > 200) begin
          fail($sformatf("entry %0d never freed", entry));
          break;
        end
      end
      idle_cycles($urandom_range(12, 3));
    end

    foreach (histogram[cycles])
      $display("latency %0d cycles: %0d chunks", cycles, histogram[cycles]);
    $display("FIGURE ready_to_header_cycles %0d", worst);
    if (worst > LIMIT)
      fail($sformatf("worst ready-to-header latency %0d cycles, limit %0d", worst, LIMIT));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
