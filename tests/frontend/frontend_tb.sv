// Unit testbench of the receive front ends, receive FIFOs and one packer
`timescale 1ns/1ps

module frontend_tb #(
  parameter int FIRST_PORT = 0
);

  localparam int PORTS = 2;

  localparam int KIND_HEADER = 0;
  localparam int KIND_PAYLOAD = 1;
  localparam int KIND_END = 2;
  localparam int KIND_SHORT = 3;

  localparam int ITEM_BEAT = 0;
  localparam int ITEM_FRAME_START = 1;
  localparam int ITEM_FRAME_END = 2;
  localparam int ITEM_DROPPED = 3;

  localparam bit [7:0] FLAG_CRC = 8'h01;
  localparam bit [7:0] FLAG_ECC = 8'h02;
  localparam bit [7:0] FLAG_OVERFLOW = 8'h04;
  localparam bit [7:0] FLAG_NO_END = 8'h10;
  localparam bit [7:0] FLAG_RX_RESET = 8'h20;
  localparam bit [7:0] FLAG_LENGTH = 8'h80;

  // Run options
  string test_name = "unpack";
  int    seed = 1;
  int    far_from_pins = 0;
  int    errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("%0t ERROR %s", $time, message);
  endtask

  // Models of the header ECC and the payload CRC
  function automatic bit [5:0] ecc_of(bit [23:0] header);
    bit [5:0] parity;
    parity[0] = ^(header & 24'hF12CB7);
    parity[1] = ^(header & 24'hF2555B);
    parity[2] = ^(header & 24'h749A6D);
    parity[3] = ^(header & 24'hB8E38E);
    parity[4] = ^(header & 24'hDF03F0);
    parity[5] = ^(header & 24'hEFFC00);
    return parity;
  endfunction

  function automatic bit [15:0] crc_serial(bit [15:0] crc, byte unsigned value);
    for (int position = 0; position < 8; position++) begin
      bit feedback;
      feedback = crc[0] ^ value[position];
      crc = crc >> 1;
      if (feedback)
        crc = crc ^ 16'h8408;
    end
    return crc;
  endfunction

  // Clocks
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    #(0.05 + ($urandom % 1000) * 0.0031);
    forever #1.6 rx_clk = ~rx_clk;
  end

  initial begin
    forever #0.5 core_clk = ~core_clk;
  end

  // Resets, released through two flops in each domain. The far-side clears
  // come either from the other domain's reset or straight from its pin,
  // through far_stages flops.
  int         far_stages = 2;
  logic       rx_rst_n = 1'b0;
  logic       core_rst_n = 1'b0;
  logic [1:0] rx_stages = 2'b11;
  logic [1:0] core_stages = 2'b11;
  logic [7:0] rx_far_stages = 8'hFF;
  logic [7:0] core_far_stages = 8'hFF;
  wire        rx_reset = rx_stages[1];
  wire        core_reset = core_stages[1];
  wire        rx_reset_core = rx_far_stages[far_stages - 1];
  wire        core_reset_rx = core_far_stages[far_stages - 1];

  always @(posedge rx_clk) rx_stages <= {rx_stages[0], ~rx_rst_n};
  always @(posedge core_clk) core_stages <= {core_stages[0], ~core_rst_n};
  always @(posedge core_clk) rx_far_stages <= {rx_far_stages[6:0], far_from_pins != 0 ? ~rx_rst_n : rx_reset};
  always @(posedge rx_clk) core_far_stages <= {core_far_stages[6:0], far_from_pins != 0 ? ~core_rst_n : core_reset};

  // Design under test: two ports into one packer
  logic [32*PORTS-1:0] csi_data = '0;
  logic [PORTS-1:0]    csi_valid = '0;
  logic [PORTS-1:0]    csi_sop = '0;
  wire  [PORTS-1:0]    rxq_valid;
  wire  [PORTS-1:0]    rxq_ready;
  wire  [2*PORTS-1:0]  rxq_kind;
  wire  [3*PORTS-1:0]  rxq_bytes;
  wire  [32*PORTS-1:0] rxq_data;
  wire  [PORTS-1:0]    packer_ready;
  logic [PORTS-1:0]    bench_ready = '0;
  logic                bench_owns_queue = 1'b0;
  logic [15:0]         cfg_unpack = '0;
  logic                test_en = 1'b0;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    wire        wr_valid;
    wire [1:0]  wr_kind;
    wire [2:0]  wr_bytes;
    wire [31:0] wr_data;
    wire [3:0]  wr_free;

    csi_rx u_rx (
      .clk           (rx_clk),
      .reset         (rx_reset),
      .core_reset_rx (core_reset_rx),
      .csi_data      (csi_data[32*port +: 32]),
      .csi_valid     (csi_valid[port]),
      .csi_sop       (csi_sop[port]),
      .wr_valid      (wr_valid),
      .wr_kind       (wr_kind),
      .wr_bytes      (wr_bytes),
      .wr_data       (wr_data),
      .wr_free       (wr_free)
    );

    rx_fifo u_fifo (
      .rx_clk        (rx_clk),
      .core_reset_rx (core_reset_rx),
      .test_en       (test_en),
      .wr_valid      (wr_valid),
      .wr_kind       (wr_kind),
      .wr_bytes      (wr_bytes),
      .wr_data       (wr_data),
      .wr_free       (wr_free),
      .core_clk      (core_clk),
      .core_reset    (core_reset),
      .rx_reset_core (rx_reset_core),
      .rxq_valid     (rxq_valid[port]),
      .rxq_ready     (rxq_ready[port]),
      .rxq_kind      (rxq_kind[2*port +: 2]),
      .rxq_bytes     (rxq_bytes[3*port +: 3]),
      .rxq_data      (rxq_data[32*port +: 32])
    );

    assign rxq_ready[port] = bench_owns_queue ? bench_ready[port] : packer_ready[port];
  end

  logic         pk_ready = 1'b1;
  wire          pk_valid;
  wire  [1:0]   pk_kind;
  wire  [3:0]   pk_stream;
  wire  [255:0] pk_data;
  wire  [5:0]   pk_bytes;
  wire          pk_first;
  wire          pk_last;
  wire  [16:0]  pk_line_bytes;
  wire  [7:0]   pk_flags;
  wire  [3:0]   ev_ecc_corrected;
  wire  [3:0]   ev_ecc_dropped;
  wire  [3:0]   ev_crc;
  wire  [3:0]   ev_overflow;

  csi_packer #(
    .NPORTS     (PORTS),
    .FIRST_PORT (FIRST_PORT)
  ) u_packer (
    .clk              (core_clk),
    .reset            (core_reset),
    .test_en          (test_en),
    .rxq_valid        (bench_owns_queue ? '0 : rxq_valid),
    .rxq_ready        (packer_ready),
    .rxq_kind         (rxq_kind),
    .rxq_bytes        (rxq_bytes),
    .rxq_data         (rxq_data),
    .cfg_unpack       (cfg_unpack),
    .pk_valid         (pk_valid),
    .pk_ready         (pk_ready),
    .pk_kind          (pk_kind),
    .pk_stream        (pk_stream),
    .pk_data          (pk_data),
    .pk_bytes         (pk_bytes),
    .pk_first         (pk_first),
    .pk_last          (pk_last),
    .pk_line_bytes    (pk_line_bytes),
    .pk_flags         (pk_flags),
    .ev_ecc_corrected (ev_ecc_corrected),
    .ev_ecc_dropped   (ev_ecc_dropped),
    .ev_crc           (ev_crc),
    .ev_overflow      (ev_overflow)
  );

  // Standalone checkers for the exhaustive runs
  logic [31:0] ecc_header = '0;
  wire  [23:0] ecc_fixed;
  wire         ecc_corrected;
  wire         ecc_uncorrectable;

  csi_ecc u_ecc (
    .header        (ecc_header),
    .fixed         (ecc_fixed),
    .corrected     (ecc_corrected),
    .uncorrectable (ecc_uncorrectable)
  );

  logic [15:0] crc_in = '0;
  logic [31:0] crc_data = '0;
  logic [2:0]  crc_count = '0;
  wire  [15:0] crc_out;

  csi_crc16 u_crc (
    .crc_in  (crc_in),
    .data    (crc_data),
    .count   (crc_count),
    .crc_out (crc_out)
  );

  // One expected FIFO entry
  class entry;
    int        kind;
    int        bytes;
    bit [31:0] data;
    bit [31:0] mask;
  endclass

  // One expected packer item
  class item;
    int         kind;
    int         stream;
    bit [255:0] data;
    int         bytes;
    bit         first;
    bit         last;
    int         number;
    bit [7:0]   flags;
    bit         new_era;
  endclass

  // One packet as sent on a port
  class packet;
    bit [5:0]          data_type;
    bit [1:0]          channel;
    bit [15:0]         word_count;
    bit                is_long;
    bit                crc_bad;
    int                flips[$];
    byte unsigned      payload[$];
    bit [31:0]         words[$];
    entry              entries[$];
    int                era;
    int                gaps[int];
    int                cut_words = -1;
    bit                no_idle;

    function bit double_error();
      return flips.size() == 2;
    endfunction

    function void build();
      bit [23:0] header;
      bit [29:0] coded;
      bit [15:0] crc;
      byte unsigned stream[$];
      entry e;

      header = {word_count, channel, data_type};
      coded = {ecc_of(header), header};
      foreach (flips[index])
        coded[flips[index]] = ~coded[flips[index]];
      words.push_back({$urandom_range(0, 3) == 0 ? 2'b11 : 2'b00, coded});

      // Expected header entry
      e = new();
      e.kind = (is_long && flips.size() != 2) ? KIND_HEADER : KIND_SHORT;
      e.bytes = 0;
      if (double_error()) begin
        e.data = 32'h0200_0000;
        e.mask = 32'h0A00_0000;
      end else begin
        e.data = {7'd0, flips.size() == 1, header};
        e.mask = 32'h0BFF_FFFF;
      end
      entries.push_back(e);
      if (!is_long)
        return;

      // Payload, CRC and padding
      crc = 16'hFFFF;
      foreach (payload[index]) begin
        crc = crc_serial(crc, payload[index]);
        stream.push_back(payload[index]);
      end
      if (crc_bad)
        crc = crc ^ (16'd1 << $urandom_range(0, 15));
      stream.push_back(crc[7:0]);
      stream.push_back(crc[15:8]);
      while (stream.size() % 4 != 0)
        stream.push_back(byte'($urandom));
      for (int index = 0; index < stream.size(); index += 4)
        words.push_back({stream[index + 3], stream[index + 2], stream[index + 1], stream[index]});
      if (double_error())
        return;

      for (int index = 0; index < payload.size(); index += 4) begin
        e = new();
        e.kind = KIND_PAYLOAD;
        e.bytes = (payload.size() - index >= 4) ? 4 : payload.size() - index;
        e.data = '0;
        e.mask = '0;
        for (int lane = 0; lane < e.bytes; lane++) begin
          e.data[8*lane +: 8] = payload[index + lane];
          e.mask[8*lane +: 8] = 8'hFF;
        end
        entries.push_back(e);
      end
      e = new();
      e.kind = KIND_END;
      e.bytes = 0;
      e.data = {31'd0, crc_bad};
      e.mask = 32'h0000_0007;
      entries.push_back(e);
      if (cut_words >= 0)
        cut();
    endfunction

    // The next start follows cut_words words of the stream. The front end
    // ends the packet with the cut flag, and without an idle cycle ahead of
    // the start the last word sent gives way to that end. A header that the
    // start follows at once is lost, and not counted.
    function void cut();
      entry e = new();
      int   kept = no_idle ? cut_words : cut_words + 1;
      words = words[0:cut_words];
      if (kept == 0) begin
        entries.delete();
        return;
      end
      entries = entries[0:kept - 1];
      e.kind = KIND_END;
      e.bytes = 0;
      e.data = 32'd5;
      e.mask = 32'h0000_0007;
      entries.push_back(e);
    endfunction
  endclass

  function automatic packet make_packet(int data_type, int channel, int word_count, bit is_long);
    packet p = new();
    p.data_type = data_type[5:0];
    p.channel = channel[1:0];
    p.word_count = word_count[15:0];
    p.is_long = is_long;
    if (is_long)
      for (int index = 0; index < word_count; index++)
        p.payload.push_back(byte'($urandom));
    return p;
  endfunction

  // Random header faults: mostly none, some single, a few double
  function automatic void add_faults(packet p, int single_rate, int double_rate, int crc_rate);
    int first;
    int second;
    int pick = $urandom_range(0, 99);
    if (pick < double_rate) begin
      first = $urandom_range(0, 29);
      second = $urandom_range(0, 28);
      if (second >= first)
        second++;
      p.flips.push_back(first);
      p.flips.push_back(second);
    end else if (pick < double_rate + single_rate) begin
      p.flips.push_back($urandom_range(0, 29));
    end
    if (p.is_long && $urandom_range(0, 99) < crc_rate)
      p.crc_bad = 1'b1;
  endfunction

  // Per-port bench state
  packet sent[PORTS][$];
  int    gap_rate = 30;
  int    era[PORTS];
  bit    driver_hold[PORTS];
  bit    abort[PORTS];
  int    sent_count[PORTS];
  bit    follow_on[PORTS];

  task automatic send(int port, packet p);
    while (driver_hold[port])
      @(negedge rx_clk);
    p.build();
    if (p.entries.size() != 0)
      sent[port].push_back(p);
    sent_count[port]++;

    // Gaps are random unless the packet sets them, or the last packet asked
    // for no idle cycle after it. The start flag is random while valid is low.
    foreach (p.words[index]) begin
      int gap = p.gaps.exists(index) ? p.gaps[index] : (index == 0 && follow_on[port]) ? 0 : -1;
      while (((gap < 0 && $urandom_range(0, 99) < gap_rate) || gap > 0 || driver_hold[port]) && !abort[port]) begin
        @(negedge rx_clk);
        csi_valid[port] = 1'b0;
        csi_sop[port] = 1'($urandom);
        csi_data[32*port +: 32] = $urandom;
        if (gap > 0)
          gap--;
      end
      if (abort[port])
        break;
      if (index == 0)
        p.era = era[port];
      @(negedge rx_clk);
      csi_valid[port] = 1'b1;
      csi_sop[port] = index == 0;
      csi_data[32*port +: 32] = p.words[index];
    end
    follow_on[port] = p.no_idle && !abort[port];
    if (follow_on[port])
      return;
    @(negedge rx_clk);
    csi_valid[port] = 1'b0;
    csi_sop[port] = 1'($urandom);
    csi_data[32*port +: 32] = $urandom;
  endtask

  // FIFO checker, one per port, at the core side of the FIFO
  localparam int MODE_NORMAL = 0;
  localparam int MODE_AWAIT_MARKER = 1;
  localparam int MODE_RESYNC = 2;

  packet current[PORTS];
  int    position[PORTS];
  int    mode[PORTS];
  int    reset_era[PORTS];
  int    delivered[PORTS];
  int    whole_drops[PORTS];
  int    cuts[PORTS];
  int    markers[PORTS];
  int    count_entries[PORTS];
  int    longest_drop[PORTS];
  bit    drops_saturated[PORTS];

  // The entry of a double header error keeps no header bits, only its flag
  function automatic bit header_matches(packet p, bit [31:0] data);
    entry e = p.entries[0];
    if (p.double_error())
      return data[25];
    return ((data ^ e.data) & e.mask & 32'h00FF_FFFF) == 0;
  endfunction

  // A drop count with no header to carry it comes in a short entry of its
  // own, whose other bits are whatever the writer held. It is taken for a
  // count when no packet that can follow the drops has its header.
  function automatic bit count_entry(int port, int kind, int dropped, bit [31:0] data);
    if (kind != KIND_SHORT || !data[26] || data[25] || data[24])
      return 1'b0;
    if (dropped == 127) begin
      for (int index = 0; index < sent[port].size(); index++)
        if (header_matches(sent[port][index], data))
          return 1'b0;
      return 1'b1;
    end
    if (sent[port].size() <= dropped)
      return 1'b1;
    return !header_matches(sent[port][dropped], data);
  endfunction

  task automatic check_entry(int port, int kind, int bytes, bit [31:0] data);
    entry e;
    int   dropped;
    if (kind == KIND_SHORT && data[27]) begin
      markers[port]++;
      if (current[port] != null)
        fail($sformatf("port %0d: marker inside a packet", port));
      if (mode[port] == MODE_AWAIT_MARKER) begin
        while (sent[port].size() != 0 && sent[port][0].era < reset_era[port])
          void'(sent[port].pop_front());
        mode[port] = MODE_NORMAL;
      end else if (mode[port] != MODE_RESYNC) begin
        fail($sformatf("port %0d: marker without a receive reset", port));
      end
      return;
    end

    if (current[port] == null) begin
      if (kind != KIND_HEADER && kind != KIND_SHORT) begin
        fail($sformatf("port %0d: entry of kind %0d outside a packet", port, kind));
        return;
      end
      dropped = {bytes[2:0], data[31:28]};
      if (data[26] != (dropped != 0))
        fail($sformatf("port %0d: dropped flag %0d with count %0d", port, data[26], dropped));
      if (mode[port] != MODE_RESYNC && count_entry(port, kind, dropped, data)) begin
        for (int index = 0; index < dropped && sent[port].size() != 0; index++) begin
          void'(sent[port].pop_front());
          whole_drops[port]++;
        end
        if (dropped == 127)
          drops_saturated[port] = 1'b1;
        if (dropped > longest_drop[port])
          longest_drop[port] = dropped;
        count_entries[port]++;
        return;
      end
      if (mode[port] == MODE_RESYNC) begin
        while (sent[port].size() != 0 && sent[port][0].era < reset_era[port])
          void'(sent[port].pop_front());
        mode[port] = MODE_NORMAL;
      end else if (dropped == 127 || drops_saturated[port]) begin
        for (int index = 0; index < dropped && sent[port].size() != 0 && drops_saturated[port]; index++) begin
          void'(sent[port].pop_front());
          whole_drops[port]++;
        end
        while (sent[port].size() != 0 && !header_matches(sent[port][0], data)) begin
          void'(sent[port].pop_front());
          whole_drops[port]++;
        end
        drops_saturated[port] = 1'b0;
      end else begin
        for (int index = 0; index < dropped && sent[port].size() != 0; index++) begin
          void'(sent[port].pop_front());
          whole_drops[port]++;
        end
      end
      if (dropped > longest_drop[port])
        longest_drop[port] = dropped;
      if (sent[port].size() == 0) begin
        fail($sformatf("port %0d: header %08h with no packet sent", port, data));
        return;
      end
      current[port] = sent[port].pop_front();
      position[port] = 0;
    end

    e = current[port].entries[position[port]];
    if (kind == KIND_END && data[1] && position[port] > 0) begin
      cuts[port]++;
      current[port] = null;
      return;
    end
    if (kind == KIND_END && data[2] && position[port] > 0 && mode[port] == MODE_AWAIT_MARKER) begin
      current[port] = null;
      return;
    end
    if (kind != e.kind || (kind == KIND_PAYLOAD && bytes != e.bytes) || ((data ^ e.data) & e.mask) != 0)
      fail($sformatf("port %0d: entry %0d of a packet is kind %0d bytes %0d data %08h, expected kind %0d bytes %0d data %08h mask %08h",
                     port, position[port], kind, bytes, data, e.kind, e.bytes, e.data, e.mask));
    position[port]++;
    if (position[port] == current[port].entries.size()) begin
      current[port] = null;
      delivered[port]++;
    end
  endtask

  // A core reset clears the read side, once the core domain sees it
  always @(posedge core_clk) begin
    if (core_reset) begin
      for (int port = 0; port < PORTS; port++) begin
        mode[port] = MODE_RESYNC;
        current[port] = null;
      end
    end
    if (bench_owns_queue && !core_reset) begin
      for (int port = 0; port < PORTS; port++)
        if (rxq_valid[port] && rxq_ready[port])
          check_entry(port, rxq_kind[2*port +: 2], rxq_bytes[3*port +: 3], rxq_data[32*port +: 32]);
    end
  end

  // Reference model of the packer, one per port, fed as packets are sent
  bit       frame_open[PORTS][4];
  bit       frame_unpack[PORTS][4];
  bit       frame_ecc[PORTS][4];
  item      expected[PORTS][$];
  int       model_corrected[PORTS];
  int       model_dropped[PORTS];
  int       model_crc[PORTS];

  function automatic item new_item(int port, int kind, int channel, int number, bit [7:0] flags);
    item it = new();
    it.kind = kind;
    it.stream = 4 * (FIRST_PORT + port) + channel;
    it.number = number;
    it.flags = flags;
    it.data = '0;
    return it;
  endfunction

  function automatic void unpack_line(packet p, bit unpack, ref byte unsigned out[$], output bit incomplete);
    int group;
    incomplete = 1'b0;
    if (!unpack) begin
      out = p.payload;
      return;
    end
    case (p.data_type)
      6'h2A: begin
        foreach (p.payload[index]) begin
          out.push_back(p.payload[index]);
          out.push_back(8'h00);
        end
      end
      6'h2B: begin
        group = p.payload.size() / 5;
        incomplete = p.payload.size() % 5 != 0;
        for (int index = 0; index < group; index++) begin
          for (int pixel = 0; pixel < 4; pixel++) begin
            bit [15:0] value = {6'd0, p.payload[5*index + pixel], 2'(p.payload[5*index + 4] >> (2 * pixel))};
            out.push_back(value[7:0]);
            out.push_back(value[15:8]);
          end
        end
      end
      default: begin
        group = p.payload.size() / 3;
        incomplete = p.payload.size() % 3 != 0;
        for (int index = 0; index < group; index++) begin
          bit [15:0] first = {4'd0, p.payload[3*index], p.payload[3*index + 2][3:0]};
          bit [15:0] second = {4'd0, p.payload[3*index + 1], p.payload[3*index + 2][7:4]};
          out.push_back(first[7:0]);
          out.push_back(first[15:8]);
          out.push_back(second[7:0]);
          out.push_back(second[15:8]);
        end
      end
    endcase
  endfunction

  function automatic void model_packet(int port, packet p);
    int channel = p.channel;
    // A header that a start follows at once is lost
    if (p.cut_words == 0 && p.no_idle)
      return;
    if (p.flips.size() == 1)
      model_corrected[port]++;
    if (p.double_error()) begin
      model_dropped[port]++;
      for (int index = 0; index < 4; index++)
        frame_ecc[port][index] |= frame_open[port][index];
      return;
    end
    if (p.is_long && (p.crc_bad || p.cut_words >= 0))
      model_crc[port]++;
    if (!p.is_long) begin
      if (p.data_type == 0) begin
        if (frame_open[port][channel])
          expected[port].push_back(new_item(port, ITEM_FRAME_END, channel, 0,
                                            FLAG_NO_END | (frame_ecc[port][channel] ? FLAG_ECC : 8'h00)));
        expected[port].push_back(new_item(port, ITEM_FRAME_START, channel, p.word_count, 8'h00));
        frame_open[port][channel] = 1'b1;
        frame_unpack[port][channel] = cfg_unpack[4*(FIRST_PORT + port) + channel];
        frame_ecc[port][channel] = 1'b0;
      end else if (p.data_type == 1 && frame_open[port][channel]) begin
        expected[port].push_back(new_item(port, ITEM_FRAME_END, channel, 0,
                                          frame_ecc[port][channel] ? FLAG_ECC : 8'h00));
        frame_open[port][channel] = 1'b0;
      end
      return;
    end
    if (!(p.data_type inside {6'h2A, 6'h2B, 6'h2C}) || p.word_count == 0) begin
      expected[port].push_back(new_item(port, ITEM_DROPPED, channel, 0, FLAG_LENGTH));
      return;
    end
    begin
      byte unsigned out[$];
      bit           incomplete;
      bit           unpack = frame_unpack[port][channel];
      int           line_bytes;
      bit [7:0]     flags;
      packet        line = p;

      // A line that a start cut short ends after its last payload word in
      // the FIFO, flagged and counted as a CRC error
      if (p.cut_words >= 0) begin
        int kept = 4 * (p.no_idle ? p.cut_words - 1 : p.cut_words);
        line = new();
        line.data_type = p.data_type;
        for (int index = 0; index < kept && index < p.payload.size(); index++)
          line.payload.push_back(p.payload[index]);
      end
      unpack_line(line, unpack, out, incomplete);
      flags = (p.crc_bad || p.cut_words >= 0 ? FLAG_CRC : 8'h00) | (incomplete && p.cut_words < 0 ? FLAG_LENGTH : 8'h00);
      if (!unpack)
        line_bytes = p.word_count;
      else if (p.data_type == 6'h2A)
        line_bytes = 2 * p.word_count;
      else if (p.data_type == 6'h2B)
        line_bytes = 8 * (p.word_count / 5);
      else
        line_bytes = 4 * (p.word_count / 3);
      if (out.size() == 0) begin
        expected[port].push_back(new_item(port, ITEM_DROPPED, channel, 0, flags));
        return;
      end
      for (int start = 0; start < out.size(); start += 32) begin
        item it = new_item(port, ITEM_BEAT, channel, line_bytes, 8'h00);
        it.bytes = (out.size() - start > 32) ? 32 : out.size() - start;
        it.first = start == 0;
        it.last = start + 32 >= out.size();
        if (it.last)
          it.flags = flags;
        for (int index = 0; index < it.bytes; index++)
          it.data[8*index +: 8] = out[start + index];
        expected[port].push_back(it);
      end
    end
  endfunction

  // Packer output checker
  int  items_seen[PORTS];
  int  seen_corrected[PORTS];
  int  seen_dropped[PORTS];
  int  seen_crc[PORTS];
  int  seen_overflow[PORTS];
  bit  closing[PORTS];
  bit  seen_open[PORTS][4];
  bit  check_items = 1'b0;

  task automatic check_item();
    int  port = pk_stream[3:2] - FIRST_PORT;
    int  channel = pk_stream[1:0];
    item it;
    bit  same;

    if (port < 0 || port >= PORTS) begin
      fail($sformatf("item for stream %0d", pk_stream));
      return;
    end
    items_seen[port]++;

    // After a receive reset the old traffic may stop anywhere. Its items are
    // taken while they match, beats of the cut line pass, and every frame
    // still open must end with RX_RESET before the first new frame starts.
    if (closing[port]) begin
      if (pk_kind == ITEM_FRAME_START && pk_line_bytes[15]) begin
        for (int index = 0; index < 4; index++)
          if (seen_open[port][index])
            fail($sformatf("port %0d: stream %0d left open by the receive reset", port, 4 * (FIRST_PORT + port) + index));
        while (expected[port].size() != 0 && !expected[port][0].new_era)
          void'(expected[port].pop_front());
        closing[port] = 1'b0;
      end else begin
        same = expected[port].size() != 0 && !expected[port][0].new_era && pk_kind == expected[port][0].kind
               && pk_stream == expected[port][0].stream && (pk_kind != ITEM_BEAT || pk_data == expected[port][0].data);
        if (same)
          void'(expected[port].pop_front());
        else if (pk_kind == ITEM_FRAME_END && !pk_flags[5])
          fail($sformatf("port %0d: frame end of stream %0d after a receive reset without RX_RESET", port, pk_stream));
        else if (pk_kind == ITEM_FRAME_END && !seen_open[port][channel])
          fail($sformatf("port %0d: RX_RESET frame end for stream %0d, which was not open", port, pk_stream));
        else if (pk_kind == ITEM_FRAME_START)
          fail($sformatf("port %0d: old frame start of stream %0d after a receive reset", port, pk_stream));
        else if (((pk_kind == ITEM_BEAT && pk_last) || pk_kind == ITEM_DROPPED) && pk_flags != 8'h00)
          fail($sformatf("port %0d: line of stream %0d cut by the receive reset has flags %02h", port, pk_stream, pk_flags));
        if (pk_kind == ITEM_FRAME_START)
          seen_open[port][channel] = 1'b1;
        if (pk_kind == ITEM_FRAME_END)
          seen_open[port][channel] = 1'b0;
        return;
      end
    end

    if (expected[port].size() == 0) begin
      fail($sformatf("port %0d: unexpected item kind %0d stream %0d", port, pk_kind, pk_stream));
      return;
    end
    it = expected[port].pop_front();
    same = pk_kind == it.kind && pk_stream == it.stream;
    if (it.kind == ITEM_BEAT)
      same &= pk_data == it.data && pk_bytes == it.bytes && pk_first == it.first && pk_last == it.last
              && (!it.first || pk_line_bytes == it.number) && pk_flags == it.flags;
    if (it.kind == ITEM_FRAME_START || it.kind == ITEM_FRAME_END)
      same &= pk_line_bytes[15:0] == it.number[15:0];
    if (it.kind != ITEM_BEAT && it.kind != ITEM_FRAME_START)
      same &= pk_flags == it.flags;
    if (same !== 1'b1)
      fail($sformatf("port %0d: item kind %0d stream %0d bytes %0d first %0d last %0d number %0d flags %02h data %064h, expected kind %0d stream %0d bytes %0d first %0d last %0d number %0d flags %02h data %064h",
                     port, pk_kind, pk_stream, pk_bytes, pk_first, pk_last, int'(pk_line_bytes),
                     pk_flags, pk_data, it.kind, it.stream, it.bytes, it.first, it.last, it.number, it.flags, it.data));
    if (pk_kind == ITEM_FRAME_START)
      seen_open[port][channel] = 1'b1;
    if (pk_kind == ITEM_FRAME_END)
      seen_open[port][channel] = 1'b0;
  endtask

  localparam bit [3:0] SERVED = 4'b0011 << FIRST_PORT;

  always @(posedge core_clk) begin
    if (!core_reset && ((ev_ecc_corrected | ev_ecc_dropped | ev_crc | ev_overflow) & ~SERVED) != 0)
      fail("an event of a port that the packer does not serve");
    if (!core_reset && check_items) begin
      if (pk_valid && pk_ready)
        check_item();
      for (int port = 0; port < PORTS; port++) begin
        seen_corrected[port] += ev_ecc_corrected[FIRST_PORT + port];
        seen_dropped[port] += ev_ecc_dropped[FIRST_PORT + port];
        seen_crc[port] += ev_crc[FIRST_PORT + port];
        seen_overflow[port] += ev_overflow[FIRST_PORT + port];
      end
    end
  end

  // Core cycles
  int core_cycle = 0;

  always @(posedge core_clk)
    core_cycle++;

  // Unknown bits out of reset: handshakes and events in every cycle, the
  // queue entry and the packer item when valid
  always @(posedge core_clk) begin
    if (!core_reset) begin
      if ($isunknown({rxq_valid, packer_ready, pk_valid, ev_ecc_corrected, ev_ecc_dropped, ev_crc, ev_overflow}))
        fail($sformatf("unknown handshake or event: rxq_valid %b packer_ready %b pk_valid %b events %b %b %b %b",
                       rxq_valid, packer_ready, pk_valid, ev_ecc_corrected, ev_ecc_dropped, ev_crc, ev_overflow));
      for (int port = 0; port < PORTS; port++)
        if (rxq_valid[port] === 1'b1
            && $isunknown({rxq_kind[2*port +: 2], rxq_bytes[3*port +: 3], rxq_data[32*port +: 32]}))
          fail($sformatf("port %0d: queue entry kind %b bytes %b data %h", port, rxq_kind[2*port +: 2],
                         rxq_bytes[3*port +: 3], rxq_data[32*port +: 32]));
      if (pk_valid === 1'b1 && $isunknown({pk_kind, pk_stream, pk_first, pk_last, pk_flags}))
        fail($sformatf("item kind %b stream %b first %b last %b flags %b", pk_kind, pk_stream, pk_first, pk_last,
                       pk_flags));
    end
  end

  // Stimulus tasks
  task automatic reset_both(int length_ns);
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(length_ns);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    if ($isunknown({rxq_valid, packer_ready, pk_valid, ev_ecc_corrected, ev_ecc_dropped, ev_crc, ev_overflow}))
      fail("a control output is unknown after reset");
  endtask

  task automatic wait_ready(int timeout);
    int waited = 0;
    while (waited < timeout) begin
      bit busy = 1'b0;
      for (int port = 0; port < PORTS; port++)
        busy |= bench_owns_queue ? (sent[port].size() != 0 || current[port] != null) : expected[port].size() != 0;
      if (!busy)
        return;
      @(posedge core_clk);
      waited++;
    end
    for (int port = 0; port < PORTS; port++)
      fail($sformatf("port %0d: traffic not drained, %0d packets and %0d items left", port, sent[port].size(), expected[port].size()));
  endtask

  // Header faults and CRC errors on random packets, back to back or with gaps
  task automatic random_packets(int port, int count, int max_payload);
    for (int index = 0; index < count && !abort[port]; index++) begin
      packet p;
      bit    is_long = $urandom_range(0, 3) != 0;
      int    data_type = is_long ? $urandom_range(6'h10, 6'h3F) : $urandom_range(0, 6'h0F);
      p = make_packet(data_type, $urandom_range(0, 3), is_long ? $urandom_range(0, max_payload) : $urandom, is_long);
      add_faults(p, 10, 5, 10);
      send(port, p);
    end
  endtask

  // Payload words that are headers with a good ECC, often frame starts and
  // ends, so that a front end that loses the packet boundary takes them
  function automatic void fill_with_headers(packet p);
    for (int index = 0; index + 3 < p.payload.size(); index += 4) begin
      bit [23:0] header = $urandom;
      bit [31:0] word;
      if ($urandom_range(0, 1) == 0)
        header[5:0] = $urandom_range(0, 1);
      word = {2'b00, ecc_of(header), header};
      for (int lane = 0; lane < 4; lane++)
        p.payload[index + lane] = word[8*lane +: 8];
    end
  endfunction

  // Long packets with double header errors whose payload words are good
  // headers, among random packets
  int decoys[PORTS];

  task automatic decoy_packets(int port, int count);
    for (int index = 0; index < count; index++) begin
      packet p;
      if ($urandom_range(0, 2) == 0) begin
        p = make_packet($urandom_range(6'h10, 6'h3F), $urandom_range(0, 3), 4 * $urandom_range(1, 16), 1'b1);
        fill_with_headers(p);
        add_faults(p, 0, 100, 0);
        decoys[port]++;
        send(port, p);
      end else begin
        random_packets(port, 1, 60);
      end
    end
  endtask

  // Long packets cut short by the next start, mostly with the idle cycle
  // ahead of it and sometimes, against the port's rule, without
  int start_cuts[PORTS];
  int start_cuts_no_idle[PORTS];
  int start_losses[PORTS];

  task automatic cut_packets(int port, int count, int max_payload);
    for (int index = 0; index < count; index++) begin
      packet p;
      bit    is_long = $urandom_range(0, 3) != 0;
      int    data_type = is_long ? $urandom_range(6'h10, 6'h3F) : $urandom_range(0, 6'h0F);
      p = make_packet(data_type, $urandom_range(0, 3), is_long ? $urandom_range(0, max_payload) : $urandom, is_long);
      add_faults(p, 10, 5, 10);
      // Only the next start ends a cut packet, so the last one is whole
      if (is_long && !p.double_error() && index != count - 1 && $urandom_range(0, 1) == 0) begin
        p.cut_words = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, (p.payload.size() + 1) / 4);
        p.no_idle = $urandom_range(0, 3) == 0;
        start_cuts[port]++;
        start_cuts_no_idle[port] += p.no_idle;
        start_losses[port] += p.no_idle && p.cut_words == 0;
      end
      send(port, p);
    end
  endtask

  bit stalls_on = 1'b0;

  task automatic fifo_stalls(int long_stalls);
    int cycle = 0;
    stalls_on = 1'b1;
    while (stalls_on) begin
      @(negedge core_clk);
      cycle++;

      // Two stalls long enough to drop dozens of packets in a row
      if (long_stalls != 0 && (cycle == 3000 || cycle == 8000)) begin
        bench_ready = '0;
        repeat (1500) @(negedge core_clk);
      end
      for (int port = 0; port < PORTS; port++) begin
        if (long_stalls != 0 && $urandom_range(0, 399) == 0)
          bench_ready[port] = 1'b0;
        else if ($urandom_range(0, long_stalls != 0 ? 59 : 29) == 0)
          bench_ready[port] = 1'b1;
        else if (long_stalls == 0)
          bench_ready[port] = $urandom_range(0, 3) != 0;
      end
    end
  endtask

  // Runs
  task automatic run_ecc();
    bit [23:0] header;
    bit [29:0] coded;
    ecc_header = {2'b00, 6'h3F, 24'h01F037};
    #1;
    if (ecc_corrected || ecc_uncorrectable || ecc_fixed != 24'h01F037)
      fail("the specification's ECC example (data identifier 0x37, word count 0x01F0) is not clean");
    if (ecc_of(24'h01F037) != 6'h3F)
      fail("the ECC model does not give 0x3F for the specification's example");
    for (int round = 0; round < 200; round++) begin
      header = $urandom;
      coded = {ecc_of(header), header};
      ecc_header = {2'($urandom), coded};
      #1;
      if (ecc_corrected || ecc_uncorrectable || ecc_fixed != header)
        fail($sformatf("clean header %06h flagged", header));
      for (int first = 0; first < 30; first++) begin
        ecc_header = {2'($urandom), coded ^ (30'd1 << first)};
        #1;
        if (!ecc_corrected || ecc_uncorrectable || ecc_fixed != header)
          fail($sformatf("header %06h bit %0d not corrected", header, first));
        for (int second = first + 1; second < 30; second++) begin
          ecc_header = {2'($urandom), coded ^ (30'd1 << first) ^ (30'd1 << second)};
          #1;
          if (!ecc_uncorrectable || ecc_corrected)
            fail($sformatf("header %06h bits %0d and %0d not detected", header, first, second));
        end
      end
    end
  endtask

  task automatic run_crc();
    byte unsigned example_one[24] = '{8'hFF, 8'h00, 8'h00, 8'h02, 8'hB9, 8'hDC, 8'hF3, 8'h72, 8'hBB, 8'hD4, 8'hB8, 8'h5A,
                                      8'hC8, 8'h75, 8'hC2, 8'h7C, 8'h81, 8'hF8, 8'h05, 8'hDF, 8'hFF, 8'h00, 8'h00, 8'h01};
    byte unsigned example_two[24] = '{8'hFF, 8'h00, 8'h00, 8'h00, 8'h1E, 8'hF0, 8'h1E, 8'hC7, 8'h4F, 8'h82, 8'h78, 8'hC5,
                                      8'h82, 8'hE0, 8'h8C, 8'h70, 8'hD2, 8'h3C, 8'h78, 8'hE9, 8'hFF, 8'h00, 8'h00, 8'h01};
    bit [15:0] crc;
    bit [15:0] model;

    // The two checksum examples of the CSI-2 specification (version 1.3, packet footer)
    crc = 16'hFFFF;
    for (int index = 0; index < 24; index += 4) begin
      crc_in = crc;
      crc_data = {example_one[index + 3], example_one[index + 2], example_one[index + 1], example_one[index]};
      crc_count = 3'd4;
      #1;
      crc = crc_out;
    end
    if (crc != 16'h00F0)
      fail($sformatf("first checksum example gives %04h, expected 00F0", crc));
    crc = 16'hFFFF;
    for (int index = 0; index < 24; index += 4) begin
      crc_in = crc;
      crc_data = {example_two[index + 3], example_two[index + 2], example_two[index + 1], example_two[index]};
      crc_count = 3'd4;
      #1;
      crc = crc_out;
    end
    if (crc != 16'hE569)
      fail($sformatf("second checksum example gives %04h, expected E569", crc));

    // Random words against the bit-serial model
    for (int round = 0; round < 20000; round++) begin
      crc_in = $urandom;
      crc_data = $urandom;
      crc_count = $urandom_range(0, 4);
      model = crc_in;
      for (int lane = 0; lane < crc_count; lane++)
        model = crc_serial(model, crc_data[8*lane +: 8]);
      #1;
      if (crc_out != model)
        fail($sformatf("CRC of %0d bytes of %08h from %04h is %04h, expected %04h", crc_count, crc_data, crc_in, crc_out, model));
    end
  endtask

  task automatic run_fifo(int long_stalls, int count);
    bench_owns_queue = 1'b1;
    bench_ready = '1;
    reset_both(80);
    fork
      fifo_stalls(long_stalls);
    join_none
    fork
      random_packets(0, count, 40);
      random_packets(1, count, 70);
    join
    stalls_on = 1'b0;
    @(negedge core_clk);
    bench_ready = '1;
    fork
      begin
        repeat (200) @(posedge rx_clk);
        random_packets(0, 3, 8);
      end
      begin
        repeat (200) @(posedge rx_clk);
        random_packets(1, 3, 8);
      end
    join
    wait_ready(4000);
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d packets sent, %0d delivered whole, %0d cut short, %0d dropped whole, at most %0d in a row, %0d counts alone",
               port, sent_count[port], delivered[port], cuts[port], whole_drops[port], longest_drop[port],
               count_entries[port]);
      if (long_stalls != 0 && (cuts[port] == 0 || longest_drop[port] <= 15))
        fail($sformatf("port %0d: the stalls made no cut or no run of more than 15 drops", port));
      if (long_stalls == 0 && (cuts[port] != 0 || whole_drops[port] != 0))
        fail($sformatf("port %0d: overflow without stalls", port));
    end
  endtask

  // Each reset alone in mid-traffic at the minimum length, then both together.
  // Packets follow from the eighth rx_clk after the pin rises.
  task automatic run_reset();
    bench_owns_queue = 1'b1;
    bench_ready = '1;
    reset_both(64);
    fork
      fifo_stalls(0);
    join_none
    for (int round = 0; round < 12; round++) begin
      int which = round % 3;
      fork
        random_packets(0, 20, 40);
        random_packets(1, 20, 60);
        begin
          repeat ($urandom_range(20, 120)) @(posedge rx_clk);
          #($urandom_range(0, 3199) * 0.001);
          for (int port = 0; port < PORTS; port++) begin
            era[port]++;
            reset_era[port] = era[port];
            if (which == 0)
              mode[port] = MODE_AWAIT_MARKER;
            if (which != 1)
              abort[port] = 1'b1;
            driver_hold[port] = 1'b1;
          end
          if (which != 1)
            rx_rst_n = 1'b0;
          if (which != 0)
            core_rst_n = 1'b0;
          #64;
          rx_rst_n = 1'b1;
          core_rst_n = 1'b1;
          repeat (8) @(posedge rx_clk);
          abort = '{default: 1'b0};
          driver_hold = '{default: 1'b0};
        end
      join
      fork
        random_packets(0, 3, 40);
        random_packets(1, 3, 60);
      join
      wait_ready(4000);
      for (int port = 0; port < PORTS; port++)
        if (mode[port] != MODE_NORMAL)
          fail($sformatf("port %0d: no traffic after reset round %0d", port, round));
    end

    // A long packet runs on through a receive reset, first without gaps and
    // then with them, and its payload words are good headers. Nothing after
    // the reset may be taken for a header before the next start.
    for (int round = 0; round < 2; round++) begin
      packet first = make_packet(6'h2B, 0, 400, 1'b1);
      packet second = make_packet(6'h2C, 1, 600, 1'b1);
      fill_with_headers(first);
      fill_with_headers(second);
      gap_rate = round == 0 ? 0 : 30;
      fork
        send(0, first);
        send(1, second);
        begin
          repeat (30) @(posedge rx_clk);
          for (int port = 0; port < PORTS; port++) begin
            era[port]++;
            reset_era[port] = era[port];
            mode[port] = MODE_AWAIT_MARKER;
          end
          rx_rst_n = 1'b0;
          #64;
          rx_rst_n = 1'b1;
        end
      join
      gap_rate = 30;
      fork
        random_packets(0, 5, 40);
        random_packets(1, 5, 60);
      join
      wait_ready(4000);
    end
    stalls_on = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d packets sent, %0d delivered whole, %0d markers", port, sent_count[port], delivered[port], markers[port]);
      if (markers[port] < 4)
        fail($sformatf("port %0d: only %0d rx_reset markers", port, markers[port]));
    end
  endtask

  // Double header errors among good packets, with gaps anywhere. Their
  // payload words are good headers, and only the start flag shows that they
  // are not.
  task automatic run_ecc_payload();
    bench_owns_queue = 1'b1;
    bench_ready = '1;
    reset_both(80);
    gap_rate = 40;
    fork
      fifo_stalls(0);
    join_none
    fork
      decoy_packets(0, 150);
      decoy_packets(1, 150);
    join
    stalls_on = 1'b0;
    @(negedge core_clk);
    bench_ready = '1;
    wait_ready(4000);
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d packets sent, %0d with a double header error and headers for payload, %0d delivered whole",
               port, sent_count[port], decoys[port], delivered[port]);
      if (decoys[port] < 20)
        fail($sformatf("port %0d: only %0d packets with headers for payload", port, decoys[port]));
    end
  endtask

  task automatic run_cut();
    bench_owns_queue = 1'b1;
    bench_ready = '1;
    reset_both(80);
    fork
      fifo_stalls(0);
    join_none
    fork
      cut_packets(0, 200, 40);
      cut_packets(1, 200, 70);
    join
    stalls_on = 1'b0;
    @(negedge core_clk);
    bench_ready = '1;
    wait_ready(4000);
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d packets sent, %0d delivered, %0d cut by a start, %0d of them without the idle cycle, %0d of those lost",
               port, sent_count[port], delivered[port], start_cuts[port], start_cuts_no_idle[port], start_losses[port]);
      if (start_cuts[port] < 40 || start_cuts_no_idle[port] < 5 || start_losses[port] == 0)
        fail($sformatf("port %0d: too few cut packets", port));
      if (cuts[port] != 0 || whole_drops[port] != 0)
        fail($sformatf("port %0d: %0d overflow ends and %0d whole drops without a full FIFO", port, cuts[port], whole_drops[port]));
    end
  endtask

  // Frame 7 is open on channel 0 of port 0 with one line. A packet on
  // channel 1 with bits 3 and 17 of its header flipped pauses for two cycles
  // ahead of its third payload word, which is a good frame end of frame 7.
  // A second line and the real frame end follow. Only the bad packet may be
  // lost.
  task automatic run_ecc_gap();
    packet     p;
    bit [23:0] frame_end = {16'd7, 2'd0, 6'h01};
    bit [31:0] word = {2'b00, ecc_of(frame_end), frame_end};
    reset_both(80);
    check_items = 1'b1;
    gap_rate = 0;
    model_send(0, make_packet(6'h00, 0, 7, 1'b0), 1'b0);
    model_send(0, make_packet(6'h2A, 0, 100, 1'b1), 1'b0);
    p = make_packet(6'h2A, 1, 64, 1'b1);
    p.flips = '{3, 17};
    for (int lane = 0; lane < 4; lane++)
      p.payload[8 + lane] = word[8*lane +: 8];
    p.gaps[3] = 2;
    model_send(0, p, 1'b0);
    model_send(0, make_packet(6'h2A, 0, 120, 1'b1), 1'b0);
    model_send(0, make_packet(6'h01, 0, 7, 1'b0), 1'b0);
    wait_ready(20000);
    check_events();
    $display("port 0: %0d items", items_seen[0]);
  endtask

  // Frames with lines of every format on both ports, cut_rate percent of
  // them cut short by the next start
  int cut_rate = 0;
  int lines_cut[PORTS];

  task automatic frame_traffic(int port, int frames, int max_line, bit new_era);
    int frame_base = new_era ? 16'h8000 : 16'h0000;
    for (int frame = 0; frame < frames && !abort[port]; frame++) begin
      int     channel = $urandom_range(0, 3);
      int     lines = $urandom_range(0, 6);
      packet  p;
      if (expected[port].size() == 0)
        cfg_unpack[4*(FIRST_PORT + port) + channel] = $urandom;
      p = make_packet(6'h00, channel, frame_base + $urandom_range(0, 16'h7FFF), 1'b0);
      add_faults(p, 10, 0, 0);
      model_send(port, p, new_era);
      for (int line = 0; line < lines && !abort[port]; line++) begin
        int pick = $urandom_range(0, 19);
        int data_type = pick < 5 ? 6'h2A : pick < 11 ? 6'h2B : pick < 16 ? 6'h2C : pick < 17 ? 6'h12 : 6'h2B;
        int word_count = pick == 19 ? 0 : $urandom_range(0, 3) == 0 ? 32 * $urandom_range(1, 6) : $urandom_range(1, max_line);
        if (pick == 18)
          word_count = $urandom_range(1, 4);
        p = make_packet(data_type, ($urandom_range(0, 7) == 0 && !new_era) ? $urandom_range(0, 3) : channel, word_count, 1'b1);
        add_faults(p, 8, 3, 10);
        if (cut_rate != 0 && !p.double_error() && $urandom_range(0, 99) < cut_rate) begin
          p.crc_bad = 1'b0;
          p.cut_words = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, (p.payload.size() + 1) / 4);
          p.no_idle = $urandom_range(0, 3) == 0;
          lines_cut[port]++;
        end
        model_send(port, p, new_era);
        if ($urandom_range(0, 5) == 0) begin
          p = make_packet($urandom_range(2, 15), channel, $urandom, 1'b0);
          model_send(port, p, new_era);
        end
      end
      if ($urandom_range(0, 7) != 0 && !abort[port]) begin
        p = make_packet(6'h01, $urandom_range(0, 9) == 0 ? $urandom_range(0, 3) : channel, $urandom, 1'b0);
        add_faults(p, 10, 0, 0);
        model_send(port, p, new_era);
      end
    end
  endtask

  task automatic model_send(int port, packet p, bit new_era);
    int first_new = expected[port].size();
    if (abort[port])
      return;
    model_packet(port, p);
    for (int index = first_new; index < expected[port].size(); index++)
      expected[port][index].new_era = new_era;
    send(port, p);
  endtask

  task automatic output_stalls();
    forever begin
      @(negedge core_clk);
      pk_ready = $urandom_range(0, 4) != 0;
    end
  endtask

  task automatic check_events();
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d packets, %0d items, events: %0d corrected, %0d ECC drops, %0d CRC, %0d overflow",
               port, sent_count[port], items_seen[port], seen_corrected[port], seen_dropped[port], seen_crc[port], seen_overflow[port]);
      if (seen_corrected[port] != model_corrected[port] || seen_dropped[port] != model_dropped[port]
          || seen_crc[port] != model_crc[port] || seen_overflow[port] != 0)
        fail($sformatf("port %0d: events %0d %0d %0d %0d, expected %0d %0d %0d 0", port, seen_corrected[port], seen_dropped[port],
                       seen_crc[port], seen_overflow[port], model_corrected[port], model_dropped[port], model_crc[port]));
    end
  endtask

  task automatic run_unpack();
    reset_both(80);
    check_items = 1'b1;
    fork
      output_stalls();
    join_none
    fork
      frame_traffic(0, 40, 200, 1'b0);
      frame_traffic(1, 40, 120, 1'b0);
    join
    wait_ready(20000);
    check_events();
  endtask

  // Lines cut short by the next start, through the packer. A last short
  // packet ends a cut line at the end of the traffic.
  task automatic run_cut_lines();
    reset_both(80);
    check_items = 1'b1;
    cut_rate = 30;
    fork
      output_stalls();
    join_none
    fork
      frame_traffic(0, 40, 200, 1'b0);
      frame_traffic(1, 40, 120, 1'b0);
    join
    cut_rate = 0;
    for (int port = 0; port < PORTS; port++)
      model_send(port, make_packet(6'h02, 0, 0, 1'b0), 1'b0);
    wait_ready(20000);
    check_events();
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d lines cut by a start", port, lines_cut[port]);
      if (lines_cut[port] < 20)
        fail($sformatf("port %0d: too few cut lines", port));
    end
  endtask

  // Both ports at full rate, back to back RAW10 lines of 1,280 pixels unpacked
  int beats_out;
  int bytes_out;

  always @(posedge core_clk)
    if (check_items && pk_valid && pk_ready && pk_kind == ITEM_BEAT) begin
      beats_out++;
      bytes_out += pk_bytes;
    end

  task automatic full_rate(int port, int lines);
    packet p;
    cfg_unpack[4*(FIRST_PORT + port)] = 1'b1;
    p = make_packet(6'h00, 0, 1, 1'b0);
    model_send(port, p, 1'b0);
    for (int line = 0; line < lines; line++) begin
      p = make_packet(6'h2B, 0, 1600, 1'b1);
      model_send(port, p, 1'b0);
    end
    p = make_packet(6'h01, 0, 1, 1'b0);
    model_send(port, p, 1'b0);
  endtask

  task automatic run_rate();
    realtime start;
    realtime finish;
    reset_both(80);
    check_items = 1'b1;
    gap_rate = 0;
    start = $realtime;
    fork
      full_rate(0, 12);
      full_rate(1, 12);
    join
    wait_ready(20000);
    finish = $realtime;
    check_events();
    $display("FIGURE packer_bits_per_cycle %0.1f", 8.0 * bytes_out / (finish - start));
    $display("FIGURE packer_beats %0d", beats_out);
  endtask

  // Long output stalls overflow the FIFOs. The packer's port events must add
  // up to what crossed the FIFOs, and every line it starts must end.
  int  queue_overflows[PORTS];
  int  queue_crc[PORTS];
  bit  in_line[16];
  bit  frame_seen_open[16];
  bit  watch_items = 1'b0;

  always @(posedge core_clk) begin
    if (watch_items && !core_reset) begin
      for (int port = 0; port < PORTS; port++) begin
        if (rxq_valid[port] && rxq_ready[port]) begin
          if (rxq_kind[2*port +: 2] == KIND_END) begin
            queue_overflows[port] += rxq_data[32*port + 1];
            queue_crc[port] += rxq_data[32*port];
          end
          if (rxq_kind[2*port +: 2] == KIND_HEADER || (rxq_kind[2*port +: 2] == KIND_SHORT && !rxq_data[32*port + 27]))
            queue_overflows[port] += {rxq_bytes[3*port +: 3], rxq_data[32*port + 28 +: 4]};
        end
        seen_overflow[port] += ev_overflow[FIRST_PORT + port];
        seen_crc[port] += ev_crc[FIRST_PORT + port];
      end
      if (pk_valid && pk_ready) begin
        items_seen[pk_stream[3:2] - FIRST_PORT]++;
        if (pk_kind == ITEM_BEAT) begin
          if (pk_first == in_line[pk_stream])
            fail($sformatf("stream %0d: beat with first %0d inside a line %0d", pk_stream, pk_first, in_line[pk_stream]));
          in_line[pk_stream] = !pk_last;
        end else if (pk_kind == ITEM_DROPPED && in_line[pk_stream]) begin
          fail($sformatf("stream %0d: dropped line inside a line", pk_stream));
        end else if (pk_kind == ITEM_FRAME_START) begin
          frame_seen_open[pk_stream] = 1'b1;
        end else if (pk_kind == ITEM_FRAME_END) begin
          if (!frame_seen_open[pk_stream])
            fail($sformatf("stream %0d: frame end without a frame", pk_stream));
          frame_seen_open[pk_stream] = 1'b0;
        end
      end
    end
  end

  task automatic run_stall();
    reset_both(80);
    watch_items = 1'b1;
    stalls_on = 1'b1;
    fork
      begin
        while (stalls_on) begin
          @(negedge core_clk);
          if ($urandom_range(0, 199) == 0)
            pk_ready = 1'b0;
          else if ($urandom_range(0, 119) == 0)
            pk_ready = 1'b1;
        end
      end
    join_none
    fork
      frame_traffic(0, 30, 200, 1'b0);
      frame_traffic(1, 30, 200, 1'b0);
    join
    stalls_on = 1'b0;
    @(negedge core_clk);
    pk_ready = 1'b1;
    repeat (2000) @(posedge core_clk);
    watch_items = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d packets, %0d items, %0d overflows and %0d CRC errors crossed, events %0d and %0d",
               port, sent_count[port], items_seen[port], queue_overflows[port], queue_crc[port], seen_overflow[port], seen_crc[port]);
      if (queue_overflows[port] == 0)
        fail($sformatf("port %0d: the stalls made no overflow", port));
      if (seen_overflow[port] != queue_overflows[port] || seen_crc[port] != queue_crc[port])
        fail($sformatf("port %0d: events do not add up", port));
    end
    for (int stream = 0; stream < 16; stream++)
      if (in_line[stream])
        fail($sformatf("stream %0d: line left open", stream));
  endtask

  // A receive reset in the middle of lines must close every open frame
  task automatic run_close();
    reset_both(80);
    check_items = 1'b1;
    fork
      output_stalls();
    join_none
    for (int round = 0; round < 4; round++) begin
      fork
        frame_traffic(0, 6, 300, 1'b0);
        frame_traffic(1, 6, 300, 1'b0);
        begin
          repeat ($urandom_range(100, 600)) @(posedge rx_clk);
          abort = '{default: 1'b1};
          closing = '{default: 1'b1};
          rx_rst_n = 1'b0;
          #64;
          rx_rst_n = 1'b1;
          repeat (8) @(posedge rx_clk);
          for (int port = 0; port < PORTS; port++)
            for (int index = 0; index < 4; index++)
              frame_open[port][index] = 1'b0;
          abort = '{default: 1'b0};
        end
      join
      fork
        frame_traffic(0, 2, 100, 1'b1);
        frame_traffic(1, 2, 100, 1'b1);
      join
      wait_ready(20000);
      for (int port = 0; port < PORTS; port++) begin
        if (closing[port])
          fail($sformatf("port %0d: still closing after the traffic that followed the reset", port));
        closing[port] = 1'b0;
      end
    end
  endtask

  // Frame starts one after another on one channel go straight through the
  // packer, each after the NO_END close of the frame before, and so does a
  // short line of another channel behind them, while channel 0 has a frame
  // open. The last round sends three starts in a row.
  task automatic run_starts();
    int sent_at;
    reset_both(80);
    check_items = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      model_send(port, make_packet(6'h00, 0, 16'h0010, 1'b0), 1'b0);
      for (int round = 0; round < 3; round++) begin
        for (int start = 0; start < 2 + round / 2; start++)
          model_send(port, make_packet(6'h00, 1, 16'h0100 * (start + 1) + round, 1'b0), 1'b0);
        model_send(port, make_packet(6'h2C, 2, 12, 1'b1), 1'b0);
        sent_at = core_cycle;
        while (expected[port].size() != 0 && core_cycle - sent_at < 40)
          @(posedge core_clk);
        if (expected[port].size() != 0)
          fail($sformatf("port %0d round %0d: %0d items still waiting 40 core cycles after the last packet", port,
                         round, expected[port].size()));
        wait_ready(2000);
        model_send(port, make_packet(6'h01, 1, 0, 1'b0), 1'b0);
        wait_ready(2000);
      end
      model_send(port, make_packet(6'h01, 0, 0, 1'b0), 1'b0);
      wait_ready(2000);
    end
    check_events();
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("far_from_pins=%d", far_from_pins));
    void'($value$plusargs("far_stages=%d", far_stages));
    void'($urandom(seed));
    $display("run %s, seed %0d", test_name, seed);
    case (test_name)
      "ecc":         run_ecc();
      "crc":         run_crc();
      "fifo":        run_fifo(0, 300);
      "overflow":    run_fifo(1, 300);
      "reset":       run_reset();
      "unpack":      run_unpack();
      "close":       run_close();
      "rate":        run_rate();
      "stall":       run_stall();
      "ecc_gap":     run_ecc_gap();
      "ecc_payload": run_ecc_payload();
      "cut":         run_cut();
      "cut_lines":   run_cut_lines();
      "starts":      run_starts();
      default:       fail({"no run named ", test_name});
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
