// ENABLE of stream 1 low for six core cycles (one AXI clear and the next set)
// from the cycle in which its frame start binds, while line opens on the
// other three lanes use the context RAM. The frame must be given up
// or closed with STOPPED, never left open without a stop. The close of a
// stopped frame carries its own number, index and status address.
`timescale 1ns/1ps
module stop_bind_tb;
  logic clk = 0;
  logic reset = 1;
  always #0.5 clk = ~clk;

  logic [15:0]      cfg_enable = 16'hffff;
  logic [3:0]       req_valid;
  wire  [3:0]       req_ready;
  logic [4*3-1:0]   req_kind;
  logic [4*2-1:0]   req_channel;
  logic [3:0]       req_slot;
  logic [4*17-1:0]  req_bytes;
  wire              rsp_valid;
  wire              rsp_accept;
  wire              rsp_close;
  wire  [3:0]       rsp_stream;
  wire  [143:0]     rsp_record;
  wire  [31:0]      addr_ok;
  wire  [15:0]      stop_close;
  logic [4:0]       ck_addr_sel = 5'd0;
  wire  [63:5]      ck_addr;
  wire              take_valid;
  wire  [3:0]       take_stream;
  logic             desc_valid = 0;
  logic [3:0]       desc_stream = 0;
  logic [15:0]      desc_index = 0;
  wire  [15:0]      frame_done;
  wire  [15:0]      frame_dropped;
  wire  [15:0]      line_dropped;
  wire  [15:0]      frame_open;
  wire  [15:0]      idle;

  addr_gen dut (
    .clk (clk), .reset (reset), .test_en (1'b0),
    .cfg_enable (cfg_enable), .cfg_stride ({16{27'd8}}), .cfg_status_base ({16{59'h100000}}),
    .ag_req_valid (req_valid), .ag_req_ready (req_ready), .ag_req_kind (req_kind),
    .ag_req_channel (req_channel), .ag_req_slot (req_slot), .ag_req_bytes (req_bytes),
    .ag_req_received ('0), .ag_req_flags ('0), .ag_req_queued ('0),
    .ag_rsp_valid (rsp_valid), .ag_rsp_accept (rsp_accept), .ag_rsp_close (rsp_close),
    .ag_rsp_stream (rsp_stream), .ag_rsp_record (rsp_record), .ag_addr_ok (addr_ok),
    .stop_close (stop_close),
    .ck_addr_sel (ck_addr_sel), .ck_addr (ck_addr), .ck_free_valid (1'b0), .ck_free_entry (5'd0),
    .ck_free_status (1'b0),
    .de_avail (16'hffff), .take_valid (take_valid), .take_ready (1'b1), .take_stream (take_stream),
    .de_desc_valid (desc_valid), .de_desc_stream (desc_stream), .de_desc_buffer (59'h200000),
    .de_desc_length (27'h10000), .de_desc_index (desc_index), .de_ring_order ({16{4'd4}}),
    .ev_frame_done (frame_done), .ev_frame_dropped (frame_dropped), .ev_line_dropped (line_dropped),
    .st_frame_open (frame_open), .ag_idle (idle)
  );

  // Descriptor engine: every take brings its descriptor two cycles later
  logic [1:0] took;
  logic [3:0] took_stream [2];
  always @(posedge clk) begin
    took <= {took[0], take_valid};
    took_stream[0] <= take_stream;
    took_stream[1] <= took_stream[0];
    desc_valid <= took[0];
    desc_stream <= took_stream[0];
    if (took[0])
      desc_index <= desc_index + 16'd1;
  end

  // One request head a port, set at a negedge and held until taken
  typedef struct { logic [2:0] kind; logic [1:0] channel; logic [16:0] bytes; int at; } request_t;
  request_t plan [4][$];
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic [3:0] taken_now;
  always @(posedge clk) taken_now <= req_valid & req_ready;

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (taken_now[p])
        void'(plan[p].pop_front());
      req_valid[p] = plan[p].size() != 0 && plan[p][0].at <= cycle;
      req_kind[3*p +: 3] = plan[p].size() != 0 ? plan[p][0].kind : 3'd0;
      req_channel[2*p +: 2] = plan[p].size() != 0 ? plan[p][0].channel : 2'd0;
      req_bytes[17*p +: 17] = plan[p].size() != 0 ? plan[p][0].bytes : 17'd0;
      req_slot[p] = 1'b0;
    end
  end

  function automatic void queue(int p, logic [2:0] kind, logic [1:0] channel, logic [16:0] bytes, int at);
    request_t r;
    r.kind = kind;
    r.channel = channel;
    r.bytes = bytes;
    r.at = at;
    plan[p].push_back(r);
  endfunction

  int errors = 0;
  int rounds = 0;

  task automatic round(int offset, int pulse_at, int pulse_length);
    int start_cycle;
    int bind_cycle = -1;
    bit stopped = 0;
    logic [15:0] bound_index;
    logic [63:0] status_expected;
    bit answered = 0;
    for (int p = 0; p < 4; p++)
      plan[p].delete();
    reset = 1;
    cfg_enable = 16'hffff;
    repeat (3) @(negedge clk);
    reset = 0;
    // Frames of streams 4, 8 and 12 open
    for (int p = 1; p < 4; p++)
      queue(p, 3'd0, 2'd0, 17'd1, 0);
    repeat (40) @(negedge clk);
    // Frame start of stream 1, and a line open on each other lane
    start_cycle = cycle + 2;
    queue(0, 3'd0, 2'd1, 17'd77, start_cycle);
    for (int p = 1; p < 4; p++)
      queue(p, 3'd1, 2'd0, 17'd64, start_cycle + offset);
    // ENABLE low for pulse_length cycles from the bind plus pulse_at
    while (bind_cycle < 0) begin
      @(negedge clk);
      if (desc_valid && desc_stream == 4'd1) begin
        bind_cycle = cycle;
        bound_index = desc_index;
      end
      if (cycle > start_cycle + 40) begin
        $display("ERROR: no binding of stream 1");
        errors++;
        return;
      end
    end
    // At this negedge the bind cycle is running; pulse from its start
    while (cycle < bind_cycle + pulse_at)
      @(negedge clk);
    cfg_enable[1] = 1'b0;
    repeat (pulse_length) begin
      @(negedge clk);
      stopped |= stop_close[1];
    end
    cfg_enable[1] = 1'b1;
    repeat (30) begin
      @(negedge clk);
      stopped |= stop_close[1];
    end
    rounds++;
    if (frame_open[1] && !stopped) begin
      errors++;
      $display("ERROR: line opens %0d cycles after the start, ENABLE low %0d cycles from bind + %0d: frame of stream 1 open with ENABLE set again and no stop",
               offset, pulse_length, pulse_at);
    end else begin
      $display("round: line opens %0d, pulse at bind + %0d: %s", offset, pulse_at,
               frame_open[1] ? "stopped" : "given up");
    end

    // Close of the stopped frame, as the buffer sends it, and its status
    // chunk in slot 0 at the ring slot of the bound descriptor
    if (frame_open[1]) begin
      status_expected = {59'h100000, 5'd0} + 64'(32 * bound_index[3:0]);
      queue(0, 3'd4, 2'd1, 17'd0, cycle);
      repeat (40) begin
        @(negedge clk);
        if (rsp_valid && rsp_close && rsp_stream == 4'd1 && !answered) begin
          answered = 1;
          if (rsp_accept !== 1'b1 || rsp_record[15:0] !== 16'd77 || rsp_record[143:128] !== bound_index) begin
            errors++;
            $display("ERROR: stopped frame of stream 1 closed with accept %0d, number %0d and index %0d, expected 1, 77 and %0d",
                     rsp_accept, rsp_record[15:0], rsp_record[143:128], bound_index);
          end
        end
      end
      ck_addr_sel = 5'd2;
      #0.1;
      if (!answered || addr_ok[2] !== 1'b1 || {ck_addr, 5'd0} !== status_expected) begin
        errors++;
        $display("ERROR: stopped frame of stream 1 answered %0d, status chunk flag %0d at %h, expected %h", answered,
                 addr_ok[2], {ck_addr, 5'd0}, status_expected);
      end
    end
  endtask

  initial begin
    for (int offset = -2; offset <= 6; offset++)
      for (int pulse_at = 0; pulse_at <= 2; pulse_at++)
        round(offset, pulse_at, 6);
    $display("%0d rounds, %0d errors", rounds, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
