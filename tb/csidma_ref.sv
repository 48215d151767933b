// Reference model of csidma at its ports
`timescale 1ns/1ps

package csidma_ref;

  typedef byte unsigned byte_queue[$];

  localparam int DT_FRAME_START = 'h00;
  localparam int DT_FRAME_END = 'h01;
  localparam int DT_LINE_START = 'h02;
  localparam int DT_LINE_END = 'h03;
  localparam int DT_RAW8 = 'h2A;
  localparam int DT_RAW10 = 'h2B;
  localparam int DT_RAW12 = 'h2C;

  localparam bit [7:0] FLAG_CRC = 8'h01;
  localparam bit [7:0] FLAG_ECC = 8'h02;
  localparam bit [7:0] FLAG_OVERFLOW = 8'h04;
  localparam bit [7:0] FLAG_OVERRUN = 8'h08;
  localparam bit [7:0] FLAG_NO_END = 8'h10;
  localparam bit [7:0] FLAG_RX_RESET = 8'h20;
  localparam bit [7:0] FLAG_STOPPED = 8'h40;
  localparam bit [7:0] FLAG_LENGTH = 8'h80;

  localparam int STREAMS = 16;
  localparam int PORTS = 4;

  // A descriptor delivered this close after a frame start makes the
  // frame's outcome depend on internal latency, which the bench avoids.
  localparam realtime DESCRIPTOR_RACE_NS = 300.0;

  // A read the block had already made when ENABLE was cleared may still
  // leave egress after the stop, and its data is discarded.
  localparam realtime READ_AFTER_STOP_NS = 1000.0;

  // A frame start is bound to its descriptor 13 to 14 core cycles after its
  // header is taken at an idle port. A stop accepted before then gives the
  // frame up: no status record, no FRAMES_DROPPED count, and its descriptor
  // is forgotten with the rest. Between these two times after the header
  // either outcome can follow, and the model learns which from the ports.
`ifdef CSIDMA_TB_NO_LANES
  // Releases up to 3.1 bind two cycles later
  localparam realtime BIND_EARLIEST_NS = 14.9;
  localparam realtime BIND_LATEST_NS = 16.8;
`else
  localparam realtime BIND_EARLIEST_NS = 12.4;
  localparam realtime BIND_LATEST_NS = 14.3;
`endif

  // Error reporting
  int error_count = 0;
  int error_limit = 20;
  string error_messages[$];

  // The first error after error_mark, kept past the limit too
  int error_mark = 0;
  string error_after_mark = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == error_mark + 1)
      error_after_mark = message;
    if (error_count <= error_limit)
      error_messages.push_back(message);
    if (error_count <= error_limit)
      $display("ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0t: %s", $realtime, message);
  endfunction

  // Random numbers, own generator so that runs repeat from +seed alone
  class prng;
    bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E3779B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // CSI-2 header ECC: six-bit Hamming code over the 24 header bits
  function automatic bit [5:0] header_ecc(bit [23:0] h);
    bit [5:0] p;
    p[0] = h[0] ^ h[1] ^ h[2] ^ h[4] ^ h[5] ^ h[7] ^ h[10] ^ h[11] ^ h[13] ^ h[16] ^ h[20] ^ h[21] ^ h[22] ^ h[23];
    p[1] = h[0] ^ h[1] ^ h[3] ^ h[4] ^ h[6] ^ h[8] ^ h[10] ^ h[12] ^ h[14] ^ h[17] ^ h[20] ^ h[21] ^ h[22] ^ h[23];
    p[2] = h[0] ^ h[2] ^ h[3] ^ h[5] ^ h[6] ^ h[9] ^ h[11] ^ h[12] ^ h[15] ^ h[18] ^ h[20] ^ h[21] ^ h[22];
    p[3] = h[1] ^ h[2] ^ h[3] ^ h[7] ^ h[8] ^ h[9] ^ h[13] ^ h[14] ^ h[15] ^ h[19] ^ h[20] ^ h[21] ^ h[23];
    p[4] = h[4] ^ h[5] ^ h[6] ^ h[7] ^ h[8] ^ h[9] ^ h[16] ^ h[17] ^ h[18] ^ h[19] ^ h[20] ^ h[22] ^ h[23];
    p[5] = h[10] ^ h[11] ^ h[12] ^ h[13] ^ h[14] ^ h[15] ^ h[16] ^ h[17] ^ h[18] ^ h[19] ^ h[21] ^ h[22] ^ h[23];
    return p;
  endfunction

  // A packet header word with a correct ECC
  function automatic bit [31:0] header_of(int vc, int dt, int word_count);
    bit [23:0] header = {word_count[15:0], vc[1:0], dt[5:0]};
    return {2'b00, header_ecc(header), header};
  endfunction

  // Payload CRC-16, x^16 + x^12 + x^5 + 1, least significant bit first
  function automatic bit [15:0] payload_crc(const ref byte_queue data);
    bit [15:0] crc = 16'hFFFF;
    foreach (data[i]) begin
      for (int b = 0; b < 8; b++) begin
        bit feedback = data[i][b] ^ crc[0];
        crc = crc >> 1;
        if (feedback)
          crc ^= 16'h8408;
      end
    end
    return crc;
  endfunction

  function automatic bit is_long(int dt);
    return dt >= 'h10;
  endfunction

  function automatic bit is_pixel(int dt);
    return dt == DT_RAW8 || dt == DT_RAW10 || dt == DT_RAW12;
  endfunction

  function automatic int memory_bytes(int dt, bit unpack, int word_count);
    if (!unpack)
      return word_count;
    case (dt)
      DT_RAW8: return 2 * word_count;
      DT_RAW10: return 8 * (word_count / 5);
      DT_RAW12: return 4 * (word_count / 3);
      default: return 0;
    endcase
  endfunction

  function automatic bit length_error(int dt, bit unpack, int word_count);
    if (!unpack)
      return 0;
    case (dt)
      DT_RAW10: return (word_count % 5) != 0;
      DT_RAW12: return (word_count % 3) != 0;
      default: return 0;
    endcase
  endfunction

  // Line payload to its bytes in host memory
  function automatic void to_memory(int dt, bit unpack, const ref byte_queue payload, ref byte_queue memory);
    int pixel;
    memory.delete();
    if (!unpack) begin
      memory = payload;
      return;
    end
    case (dt)
      DT_RAW8:
        foreach (payload[i]) begin
          memory.push_back(payload[i]);
          memory.push_back(8'h00);
        end
      DT_RAW10:
        for (int g = 0; g + 5 <= payload.size(); g += 5) begin
          for (int k = 0; k < 4; k++) begin
            pixel = (int'(payload[g + k]) << 2) | ((int'(payload[g + 4]) >> (2 * k)) & 3);
            memory.push_back(pixel[7:0]);
            memory.push_back(pixel[15:8]);
          end
        end
      DT_RAW12:
        for (int g = 0; g + 3 <= payload.size(); g += 3) begin
          pixel = (int'(payload[g]) << 4) | (int'(payload[g + 2]) & 15);
          memory.push_back(pixel[7:0]);
          memory.push_back(pixel[15:8]);
          pixel = (int'(payload[g + 1]) << 4) | (int'(payload[g + 2]) >> 4);
          memory.push_back(pixel[7:0]);
          memory.push_back(pixel[15:8]);
        end
      default: ;
    endcase
  endfunction

  // One CSI-2 packet as a camera sends it
  class csi_packet;
    int id;
    int port;
    int vc;
    int dt;
    int word_count;
    byte_queue payload;

    // Injected faults
    int header_error;
    int flip_bits[2];
    bit crc_error;
    bit [1:0] spare_bits;

    // Idle rx cycles before the header (the camera keeps at least one), a
    // valid drop after every stall_every payload words (0: none), and idle
    // cycles before chosen words of the burst
    int gap;
    int stall_every;
    int pause_before[int];

    // A burst cut short after burst_limit words (0: whole), as by a camera
    // that loses its packet
    int burst_limit;

    // Progress at the port: words taken at the pins, of burst_words
    bit started;
    bit finished;
    bit cut;
    bit overflowed;
    bit dropped;
    bit ignored;
    int words_sent;
    int burst_words;
    int epoch;
    realtime started_at;
    realtime finished_at;

    function int stream();
      return port * 4 + vc;
    endfunction

    function bit long_packet();
      return is_long(dt);
    endfunction

    function bit [31:0] header_word();
      bit [23:0] header;
      bit [5:0] ecc;
      bit [29:0] coded;
      header = {word_count[15:0], vc[1:0], dt[5:0]};
      ecc = header_ecc(header);
      coded = {ecc, header};
      if (header_error >= 1)
        coded[flip_bits[0]] = ~coded[flip_bits[0]];
      if (header_error >= 2)
        coded[flip_bits[1]] = ~coded[flip_bits[1]];
      return {spare_bits, coded};
    endfunction

    // Words of the burst: header, payload and the two CRC bytes
    function void words(ref bit [31:0] burst[$]);
      byte_queue tail;
      bit [15:0] crc;
      bit [31:0] word;
      burst.delete();
      burst.push_back(header_word());
      if (!long_packet())
        return;
      tail = payload;
      crc = payload_crc(payload);
      if (crc_error)
        crc ^= 16'h0100;
      tail.push_back(crc[7:0]);
      tail.push_back(crc[15:8]);
      for (int i = 0; i < tail.size(); i += 4) begin
        word = 0;
        for (int j = 0; j < 4; j++)
          if (i + j < tail.size())
            word[8 * j +: 8] = tail[i + j];
        burst.push_back(word);
      end
      while (burst_limit > 0 && burst.size() > burst_limit)
        void'(burst.pop_back());
    endfunction

    // Payload bytes that make the k-th payload word (from 1) equal to word,
    // so that a word inside the packet holds another packet's header
    function void set_payload_word(int k, bit [31:0] word);
      for (int j = 0; j < 4; j++)
        if (4 * (k - 1) + j < payload.size())
          payload[4 * (k - 1) + j] = word[8 * j +: 8];
    endfunction

    function string describe();
      return $sformatf("packet %0d (port %0d vc %0d dt 0x%02h wc %0d%s%s)", id, port, vc, dt, word_count,
                       header_error == 1 ? " ecc1" : header_error == 2 ? " ecc2" : "", crc_error ? " crc" : "");
    endfunction
  endclass

  // Pixel bytes, different for every line of every stream
  function automatic void line_payload(int stream, int frame, int line, int word_count, ref byte_queue payload);
    bit [31:0] hash;
    payload.delete();
    hash = 32'h811C9DC5 ^ (stream << 24) ^ (frame << 12) ^ line;
    for (int i = 0; i < word_count; i++) begin
      hash = hash * 32'h01000193 + 32'h3C6EF372;
      payload.push_back(hash[23:16]);
    end
  endfunction

  typedef enum int {LINE_EXACT, LINE_CUT, LINE_NONE} line_mode_e;

  // A line that the block must write, must not write, or that a full
  // receive FIFO cut at a point the bench has not measured
  class expected_line;
    int number;
    int packet;
    longint unsigned address;
    byte_queue data;
    int line_bytes;
    line_mode_e mode;
    int bytes_seen;
    bit granule_seen[int];
  endclass

  // A frame bound to a descriptor, with its lines and status record
  class expected_frame;
    int serial;
    int stream;
    int number;
    int index;
    longint unsigned buffer;
    longint unsigned length;
    longint unsigned stride;
    longint unsigned status_address;
    bit unpack;
    expected_line lines[$];
    int lines_started;
    int drops;
    bit [7:0] flags;
    bit [7:0] flags_optional;
    realtime start_time;
    bit closed;
    bit abandoned;
    bit retired;

    // Stopped inside its binding window: the record may or may not come
    bit bind_unknown;

    // Buffer known from the frame's descriptor
    bit placed;

    // Overflow runs: written lines are matched to source lines by content
    bit loose;
    int slot_source[int];

    function expected_line line_by_number(int n);
      foreach (lines[i])
        if (lines[i].number == n)
          return lines[i];
      return null;
    endfunction

    function string describe();
      return $sformatf("frame %0d of stream %0d (descriptor %0d, number %0d, buffer 0x%0h)", serial, stream, index, number,
                       buffer);
    endfunction
  endclass

  class descriptor;
    longint unsigned buffer;
    longint unsigned length;
    realtime delivered;
  endclass

  class read_request;
    int tag;
    int stream;
    int first;
    int count;
    int generation;
    int delivered;
  endclass

  // Stream state as the block must keep it
  class stream_state;
    // Register values as written
    bit enable;
    bit unpack;
    longint unsigned ring_base;
    int ring_size;
    int prod_idx;
    longint unsigned stride;
    longint unsigned status_base;

    // Sampled when ENABLE rises
    longint unsigned ring_active;
    int ring_entries;

    int fetch_index;
    int taken;
    int cons_idx;
    int generation;
    realtime stopped_at;

    // ENABLE and the run can differ: set again during a stop, the stream
    // starts only once the stop has drained
    bit running;
    bit restart_pending;
    int reads_at_egress;
    int prod_at_stop;
    bit fetch_error;
    descriptor fetched[int];
    expected_frame open_frame;
    expected_frame closing[$];
    realtime unavailable_since;
    bit unavailable_pending;

    // Set by a case whose frame start waits behind the starts of other
    // streams, so that a stop finds it before its binding at any time
    bit start_waits;

    // Set by a case whose frame starts reach the address generator long
    // after their headers, while the descriptors that they take are still
    // being fetched. A frame start that finds no fetched descriptor then
    // takes the next posted one, and its frame is placed once it arrives.
    bit binds_late;
    expected_frame unbound[int];
  endclass

  // Counter with an exact part and a slack for outcomes the bench can't pin
  class counter;
    int value;
    int slack;
    int width;
    bit saturate;

    function new(int width_bits = 16, bit saturating = 1);
      width = width_bits;
      saturate = saturating;
    endfunction

    function void add(int n = 1);
      value += n;
    endfunction

    function bit accepts(int observed);
      int limit = (1 << width) - 1;
      int low = value;
      int high = value + slack;
      if (saturate) begin
        if (low > limit)
          low = limit;
        if (high > limit)
          high = limit;
        return observed >= low && observed <= high;
      end
      for (int v = low; v <= high; v++)
        if ((v & limit) == observed)
          return 1;
      return 0;
    endfunction

    function string expected();
      if (slack == 0)
        return $sformatf("%0d", value);
      return $sformatf("%0d..%0d", value, value + slack);
    endfunction
  endclass

  class csidma_model;
    stream_state streams[STREAMS];
    read_request reads[int];
    expected_frame frames[$];
    expected_frame graveyard[$];
    expected_line line_of_packet[int];
    expected_frame frame_of_packet[int];
    int frame_serial;
    bit core_in_reset;
    int core_resets;

    // Receive FIFOs that the bench holds full behind withheld credits
    bit fifo_full[PORTS];
    int cuts_waiting[PORTS];
    int drops_waiting[PORTS];

    counter ecc_corrected[PORTS];
    counter ecc_dropped[PORTS];
    counter crc_errors[PORTS];
    counter overflows[PORTS];
    counter frames_done[STREAMS];
    counter frames_dropped[STREAMS];
    counter lines_dropped[STREAMS];
    counter bad_completions;
    bit [31:0] irq_status;
    bit [31:0] irq_enable;

    function new();
      reset_state();
    endfunction

    function void reset_state();
      foreach (streams[s])
        streams[s] = new();
      reads.delete();
      line_of_packet.delete();
      frame_of_packet.delete();
      foreach (fifo_full[p]) begin
        fifo_full[p] = 0;
        cuts_waiting[p] = 0;
        drops_waiting[p] = 0;
      end
      foreach (ecc_corrected[p]) begin
        ecc_corrected[p] = new();
        ecc_dropped[p] = new();
        crc_errors[p] = new();
        overflows[p] = new();
      end
      foreach (frames_done[s]) begin
        frames_done[s] = new(16, 0);
        frames_dropped[s] = new();
        lines_dropped[s] = new();
      end
      bad_completions = new();
      irq_status = 0;
      irq_enable = 0;
    endfunction

    // Registers

    function void register_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] mask;
      int s;
      for (int b = 0; b < 4; b++)
        mask[8 * b +: 8] = {8{strobe[b]}};
      if (address == 12'h010) begin
        irq_status &= ~(data & mask);
        return;
      end
      if (address == 12'h014) begin
        irq_enable = ((irq_enable & ~mask) | (data & mask)) & 32'h000F_FFFF;
        return;
      end
      if (address < 12'h100 || address >= 12'h500)
        return;
      s = (address - 12'h100) / 64;
      case ((address - 12'h100) % 64)
        'h00: control_write(s, (control_value(s) & ~mask) | (data & mask));
        'h08: streams[s].ring_base[31:0] = (streams[s].ring_base[31:0] & ~mask) | (data & mask & 32'hFFFF_FFF0);
        'h0C: streams[s].ring_base[63:32] = (streams[s].ring_base[63:32] & ~mask) | (data & mask);
        'h10: streams[s].ring_size = ((streams[s].ring_size & ~mask) | (data & mask)) & 15;
        'h14: streams[s].prod_idx = ((streams[s].prod_idx & ~mask) | (data & mask)) & 16'hFFFF;
        'h1C: streams[s].stride = ((streams[s].stride & ~mask) | (data & mask)) & 32'hFFFF_FFE0;
        'h20: streams[s].status_base[31:0] = (streams[s].status_base[31:0] & ~mask) | (data & mask & 32'hFFFF_FFE0);
        'h24: streams[s].status_base[63:32] = (streams[s].status_base[63:32] & ~mask) | (data & mask);
        default: ;
      endcase
    endfunction

    function bit [31:0] control_value(int s);
      return {30'b0, streams[s].unpack, streams[s].enable};
    endfunction

    function void control_write(int s, bit [31:0] value);
      stream_state st = streams[s];
      st.unpack = value[1];
      if (value[0] && !st.enable) begin
        st.enable = 1;
        if (draining(s))
          st.restart_pending = 1;
        else
          start_run(s);
      end else if (!value[0] && st.enable) begin
        st.enable = 0;
        if (st.restart_pending) begin
          st.restart_pending = 0;
          return;
        end
        st.running = 0;
        st.stopped_at = $realtime;
        st.prod_at_stop = st.prod_idx;
        st.generation++;
        st.fetched.delete();
        st.unbound.delete();
        if (st.open_frame != null)
          stop_open_frame(st.open_frame);
      end
    endfunction

    // The stop meets the open frame. Before its binding the frame is given
    // up, after it the frame is closed with STOPPED.
    function void stop_open_frame(expected_frame frame);
      realtime since = $realtime - frame.start_time;
      if (frame.lines.size() == 0 && (since < BIND_EARLIEST_NS || streams[frame.stream].start_waits)) begin
        streams[frame.stream].open_frame = null;
        give_up(frame);
        return;
      end
      if (frame.lines.size() == 0 && since < BIND_LATEST_NS)
        frame.bind_unknown = 1;
      close_frame(frame, FLAG_STOPPED);
    endfunction

    function void give_up(expected_frame frame);
      stream_state st = streams[frame.stream];
      frame.retired = 1;
      foreach (st.closing[i])
        if (st.closing[i] == frame) begin
          st.closing.delete(i);
          break;
        end
      foreach (frames[i])
        if (frames[i] == frame) begin
          frames.delete(i);
          break;
        end
    endfunction

    function int unknown_frames(int s);
      int count = 0;
      foreach (streams[s].closing[i])
        if (streams[s].closing[i].bind_unknown)
          count++;
      return count;
    endfunction

    // The ports have shown that no record is coming for frames stopped in
    // their binding window: the stream went idle, a later frame's record
    // came, or the next run started
    function void unknown_given_up(int s, int before_serial = -1);
      expected_frame stale[$];
      foreach (streams[s].closing[i])
        if (streams[s].closing[i].bind_unknown && (before_serial < 0 || streams[s].closing[i].serial < before_serial))
          stale.push_back(streams[s].closing[i]);
      foreach (stale[i]) begin
        note($sformatf("%s was given up at its binding", stale[i].describe()));
        give_up(stale[i]);
      end
      drain_step(s);
    endfunction

    // STATUS read with IDLE set
    function void idle_seen(int s);
      if (!streams[s].enable && unknown_frames(s) != 0)
        unknown_given_up(s);
    endfunction

    function void start_run(int s);
      stream_state st = streams[s];
      st.running = 1;
      st.restart_pending = 0;
      st.ring_active = st.ring_base;
      st.ring_entries = 1 << (st.ring_size == 0 ? 1 : st.ring_size);
      st.fetch_index = 0;
      st.taken = 0;
      st.cons_idx = 0;
      st.fetch_error = 0;
      st.fetched.delete();
      st.unbound.delete();
      st.unavailable_pending = 0;
    endfunction

    // A stop drains until its records are written and its reads answered
    function bit draining(int s);
      stream_state st = streams[s];
      if (st.running)
        return 0;
      if (st.closing.size() != 0 || st.open_frame != null || st.reads_at_egress > 0)
        return 1;
      foreach (reads[tag])
        if (reads[tag].stream == s)
          return 1;
      return 0;
    endfunction

    function void drain_step(int s);
      if (streams[s].restart_pending && !draining(s))
        start_run(s);
    endfunction

    // The bench holds a read of a stopped stream at egress, which will
    // still leave and be answered before the stop has drained
    function void read_waits_at_egress(int s);
      streams[s].reads_at_egress++;
    endfunction

    // Expected read value: value, the bits that must match, and for
    // counters the counter itself
    function void register_expected(bit [11:0] address, output bit [31:0] value, output bit [31:0] care,
                                    output counter count, output bit packers);
      int s;
      int offset;
      value = 0;
      care = 32'hFFFF_FFFF;
      count = null;
      packers = 0;
      case (address)
        12'h000: value = 32'h4353_4944;
        12'h004: packers = 1;
        12'h010: begin
          value = irq_status;
          foreach (streams[u])
            if (unknown_frames(u) != 0)
              care[u] = 0;
        end
        12'h014: value = irq_enable;
        12'h018: count = bad_completions;
        default: ;
      endcase
      if (address >= 12'h020 && address < 12'h060) begin
        case (address[3:0])
          4'h0: count = ecc_corrected[address[5:4] - 2'd2];
          4'h4: count = ecc_dropped[address[5:4] - 2'd2];
          4'h8: count = crc_errors[address[5:4] - 2'd2];
          default: count = overflows[address[5:4] - 2'd2];
        endcase
      end
      if (address >= 12'h100 && address < 12'h500) begin
        s = (address - 12'h100) / 64;
        offset = (address - 12'h100) % 64;
        case (offset)
          'h00: value = control_value(s);
          'h04: begin
            value = {29'b0, streams[s].fetch_error, streams[s].open_frame != null, 1'b1};
            care = 32'hFFFF_FFFE;
            if (!streams[s].enable && streams[s].closing.size() == 0 && streams[s].open_frame == null)
              care = 32'hFFFF_FFFF;
            if (streams[s].restart_pending) begin
              value[0] = 0;
              care = 32'hFFFF_FFFF;
            end
          end
          'h08: value = streams[s].ring_base[31:0];
          'h0C: value = streams[s].ring_base[63:32];
          'h10: value = streams[s].ring_size;
          'h14: value = streams[s].prod_idx;
          'h18: begin
            value = streams[s].cons_idx & 16'hFFFF;
            if (unknown_frames(s) != 0) begin
              count = new(16, 0);
              count.value = streams[s].cons_idx & 16'hFFFF;
              count.slack = unknown_frames(s);
            end
          end
          'h1C: value = streams[s].stride[31:0];
          'h20: begin
            value = streams[s].status_base[31:0];
            care = 32'hFFFF_FFE0;
          end
          'h24: value = streams[s].status_base[63:32];
          'h28: begin
            count = frames_done[s];
            if (unknown_frames(s) != 0) begin
              count = new(16, 0);
              count.value = frames_done[s].value;
              count.slack = unknown_frames(s);
            end
          end
          'h2C: count = frames_dropped[s];
          'h30: count = lines_dropped[s];
          default: ;
        endcase
      end
    endfunction

    // Descriptor fetch

    function int stream_of_ring(longint unsigned address);
      foreach (streams[s]) begin
        if (streams[s].ring_entries == 0)
          continue;
        if (address >= streams[s].ring_active && address < streams[s].ring_active + 16 * streams[s].ring_entries)
          return s;
      end
      return -1;
    endfunction

    function void read_issued(int tag, longint unsigned address, int count);
      int s;
      stream_state st;
      read_request request;
      longint unsigned expected_address;
      int posted;

      // A read of a new ring shows that its restart has begun, so frames
      // that were stopped in their binding window were given up
      foreach (streams[r])
        if (streams[r].restart_pending && unknown_frames(r) != 0 && address >= streams[r].ring_base
            && address < streams[r].ring_base + 16 * (1 << (streams[r].ring_size == 0 ? 1 : streams[r].ring_size)))
          unknown_given_up(r);
      s = stream_of_ring(address);
      if (s < 0) begin
        fail($sformatf("descriptor read of %0d at 0x%0h is outside every ring", count, address));
        return;
      end
      st = streams[s];
      if ((!st.running || st.fetch_error) && st.reads_at_egress > 0) begin
        st.reads_at_egress--;
      end else if (st.restart_pending && (address != st.ring_active + 16 * (st.fetch_index % st.ring_entries)
                                          || $realtime - st.stopped_at > READ_AFTER_STOP_NS)) begin
        fail($sformatf("stream %0d reads descriptors at 0x%0h before its stop has drained", s, address));
      end else if (!st.running && $realtime - st.stopped_at > READ_AFTER_STOP_NS) begin
        fail($sformatf("stream %0d reads descriptors %0.1f ns after ENABLE was cleared", s, $realtime - st.stopped_at));
      end else if (st.fetch_error) begin
        fail($sformatf("stream %0d reads %0d descriptors from index %0d after a fetch error", s, count, st.fetch_index));
      end
      expected_address = st.ring_active + 16 * (st.fetch_index % st.ring_entries);
      if (address != expected_address)
        fail($sformatf("stream %0d reads descriptor at 0x%0h, expected index %0d at 0x%0h", s, address, st.fetch_index,
                       expected_address));
      if (count < 1 || count > 4)
        fail($sformatf("stream %0d reads %0d descriptors at once", s, count));
      if (address + 16 * count > st.ring_active + 16 * st.ring_entries)
        fail($sformatf("stream %0d read of %0d at 0x%0h crosses the end of its ring", s, count, address));
      // A read of a stopped run was sized from the PROD_IDX of that run
      posted = ((st.running ? st.prod_idx : st.prod_at_stop) - st.fetch_index) & 16'hFFFF;
      if (count > posted)
        fail($sformatf("stream %0d reads %0d descriptors with only %0d posted", s, count, posted));
      if (st.fetch_index + count - st.taken > 8)
        fail($sformatf("stream %0d fetches more than eight descriptors ahead (%0d fetched, %0d taken)", s,
                       st.fetch_index + count, st.taken));
      request = new();
      request.tag = tag;
      request.stream = s;
      request.first = st.fetch_index;
      request.count = count;
      request.generation = st.running ? st.generation : st.generation - 1;
      reads[tag] = request;
      st.fetch_index += count;
    endfunction

    function int read_stream(int tag);
      if (!reads.exists(tag))
        return -1;
      return reads[tag].stream;
    endfunction

    // One completion delivered in full: its descriptors, first at offset
    function void descriptors_delivered(int tag, int offset, int count, int status, const ref bit [127:0] data[$]);
      read_request request;
      stream_state st;
      descriptor d;
      int index;
      if (!reads.exists(tag))
        return;
      request = reads[tag];
      st = streams[request.stream];
      request.delivered += count;
      if (request.delivered >= request.count) begin
        reads.delete(tag);
        drain_step(request.stream);
      end
      if (request.generation != st.generation)
        return;
      if (status != 0) begin
        st.fetch_error = 1;
        st.fetched.delete();
        st.unbound.delete();
        return;
      end
      if (st.fetch_error)
        return;
      for (int i = 0; i < count; i++) begin
        index = request.first + offset / 16 + i;
        d = new();
        d.buffer = {data[i][63:5], 5'b0};
        d.length = {32'b0, data[i][95:69], 5'b0};
        d.delivered = $realtime;
        if (st.unbound.exists(index)) begin
          place_frame(st.unbound[index], d);
          st.unbound.delete(index);
          continue;
        end
        st.fetched[index] = d;
        if (st.unavailable_pending && index == st.taken && $realtime - st.unavailable_since < DESCRIPTOR_RACE_NS)
          fail($sformatf("bench race: descriptor %0d of stream %0d arrived %0.1f ns after a frame start without one",
                         index, request.stream, $realtime - st.unavailable_since));
      end
    endfunction

    function void link_down();
      reads.delete();
      foreach (graveyard[i])
        graveyard[i].retired = 1;
      graveyard.delete();
    endfunction

    // Packets at the ports

    // A packet's header taken at the pins
    function void packet_started(csi_packet packet);
      stream_state st = streams[packet.stream()];
      packet.started = 1;
      packet.started_at = $realtime;
      packet.epoch = core_resets;
      if (packet.ignored)
        return;
      if (core_in_reset) begin
        packet.ignored = 1;
        return;
      end
      if (fifo_full[packet.port]) begin
        packet.dropped = 1;
        drops_waiting[packet.port]++;
        return;
      end
      if (packet.header_error == 2) begin
        ecc_dropped[packet.port].add();
        irq_status[16 + packet.port] = 1;
        for (int vc = 0; vc < 4; vc++)
          if (streams[packet.port * 4 + vc].open_frame != null)
            streams[packet.port * 4 + vc].open_frame.flags |= FLAG_ECC;
        return;
      end
      if (packet.header_error == 1) begin
        ecc_corrected[packet.port].add();
        irq_status[16 + packet.port] = 1;
      end
      case (packet.dt)
        DT_FRAME_START: frame_start(packet);
        DT_FRAME_END: if (st.open_frame != null) close_frame(st.open_frame, 0);
        default:
          if (packet.long_packet())
            line_start(packet);
      endcase
    endfunction

    // The last word taken: the CRC is checked only now
    function void packet_finished(csi_packet packet);
      expected_line line;
      expected_frame frame;
      packet.finished = 1;
      packet.finished_at = $realtime;
      if (!packet.long_packet() || packet.ignored || packet.dropped || packet.overflowed || packet.header_error == 2
          || packet.epoch != core_resets)
        return;
      if (packet.crc_error) begin
        crc_errors[packet.port].add();
        irq_status[16 + packet.port] = 1;
      end
      if (!line_of_packet.exists(packet.id))
        return;
      line = line_of_packet[packet.id];
      frame = frame_of_packet[packet.id];
      if (line.mode != LINE_EXACT)
        return;
      if (packet.crc_error)
        frame.flags |= FLAG_CRC;
      if (length_error(packet.dt, frame.unpack, packet.word_count))
        frame.flags |= FLAG_LENGTH;
    endfunction

    function void frame_start(csi_packet packet);
      int s = packet.stream();
      stream_state st = streams[s];
      expected_frame frame;
      bit posted_ahead = ((st.prod_idx - st.taken) & 16'hFFFF) != 0;
      if (st.open_frame != null)
        close_frame(st.open_frame, FLAG_NO_END);
      if (st.restart_pending)
        fail($sformatf("bench race: frame start of stream %0d while its restart waits for the stop to drain", s));
      if (!st.running)
        return;
      st.unavailable_pending = 0;
      if (st.fetch_error || !(st.fetched.exists(st.taken) || (st.binds_late && posted_ahead))) begin
        frames_dropped[s].add();
        st.unavailable_pending = 1;
        st.unavailable_since = $realtime;
        return;
      end
      frame = new();
      frame.serial = frame_serial++;
      frame.stream = s;
      frame.number = packet.word_count;
      frame.index = st.taken;
      frame.stride = st.stride;
      frame.unpack = st.unpack;
      frame.start_time = packet.started_at;
      frame.status_address = st.status_base + 32 * (st.taken % st.ring_entries);
      if (st.fetched.exists(st.taken)) begin
        place_frame(frame, st.fetched[st.taken]);
        st.fetched.delete(st.taken);
      end else begin
        st.unbound[st.taken] = frame;
      end
      st.taken++;
      st.open_frame = frame;
      frames.push_back(frame);
    endfunction

    // A frame's buffer from its descriptor, and the place of each line
    // that came before it
    function void place_frame(expected_frame frame, descriptor d);
      frame.buffer = d.buffer;
      frame.length = d.length;
      frame.placed = 1;
      foreach (frame.lines[i])
        place_line(frame, frame.lines[i]);
    endfunction

    function void place_line(expected_frame frame, expected_line line);
      line.address = frame.buffer + line.number * frame.stride;
      if (line.number * frame.stride + line.line_bytes > frame.length) begin
        line.mode = LINE_NONE;
        frame.flags |= FLAG_OVERRUN;
        frame.drops++;
        lines_dropped[frame.stream].add();
      end else begin
        line.mode = LINE_EXACT;
      end
    endfunction

    function void line_start(csi_packet packet);
      int s = packet.stream();
      stream_state st = streams[s];
      expected_frame frame = st.open_frame;
      expected_line line;
      if (frame == null || !st.running) begin
        lines_dropped[s].add();
        return;
      end
      // Other data types and lines with no byte to write
      if (!is_pixel(packet.dt) || memory_bytes(packet.dt, frame.unpack, packet.word_count) == 0) begin
        frame.flags |= FLAG_LENGTH;
        frame.drops++;
        lines_dropped[s].add();
        return;
      end
      line = new();
      line.number = frame.lines_started++;
      line.packet = packet.id;
      to_memory(packet.dt, frame.unpack, packet.payload, line.data);
      line.line_bytes = memory_bytes(packet.dt, frame.unpack, packet.word_count);
      line.mode = LINE_EXACT;
      if (frame.placed)
        place_line(frame, line);
      frame.lines.push_back(line);
      line_of_packet[packet.id] = line;
      frame_of_packet[packet.id] = frame;
    endfunction

    function void close_frame(expected_frame frame, bit [7:0] reason);
      stream_state st = streams[frame.stream];
      frame.flags |= reason;
      frame.closed = 1;
      if (st.open_frame == frame)
        st.open_frame = null;
      st.closing.push_back(frame);
    endfunction

    // Payload bytes in the first words of a long packet, header included
    function void payload_prefix(csi_packet packet, int words, ref byte_queue prefix);
      int received = 4 * (words - 1);
      if (received > packet.word_count)
        received = packet.word_count;
      prefix.delete();
      for (int i = 0; i < received; i++)
        prefix.push_back(packet.payload[i]);
    endfunction

    // rx_rst_n cut the packet after the given words, header included. The
    // line is written as far as its words reached the FIFO, with no CRC
    // check and no flag, and counts as dropped if none of its bytes did,
    // without a line number of its own.
    function void packet_cut(csi_packet packet, int words);
      expected_line line;
      expected_frame frame;
      byte_queue prefix;
      packet.cut = 1;
      packet.words_sent = words;
      if (!packet.long_packet() || packet.ignored || packet.dropped || packet.overflowed || packet.header_error == 2
          || packet.epoch != core_resets || !line_of_packet.exists(packet.id))
        return;
      line = line_of_packet[packet.id];
      frame = frame_of_packet[packet.id];
      if (line.mode != LINE_EXACT)
        return;
      payload_prefix(packet, words, prefix);
      to_memory(packet.dt, frame.unpack, prefix, line.data);
      line.line_bytes = line.data.size();
      if (line.line_bytes == 0) begin
        line.mode = LINE_NONE;
        frame.drops++;
        lines_dropped[frame.stream].add();

        // It never reached the buffer, so the frame's next line takes its number
        if (line.number == frame.lines_started - 1) begin
          frame.lines_started--;
          line.number = -1;
        end
      end
    endfunction

    // The next packet's sop came while this one still owed bytes. It ends as
    // if cut by a receive reset, but as its CRC never came, it counts as a
    // CRC error and flags its frame.
    function void packet_sop_cut(csi_packet packet, int words);
      packet_cut(packet, words);
      if (!packet.long_packet() || packet.ignored || packet.dropped || packet.overflowed || packet.header_error == 2
          || packet.epoch != core_resets)
        return;
      crc_errors[packet.port].add();
      irq_status[16 + packet.port] = 1;
      if (frame_of_packet.exists(packet.id))
        frame_of_packet[packet.id].flags |= FLAG_CRC;
    endfunction

    // rx_rst_n fell. The cameras have cut their packets where the reset
    // takes them, and every frame still open is closed.
    function void rx_reset();
      foreach (streams[s])
        if (streams[s].open_frame != null)
          close_frame(streams[s].open_frame, FLAG_RX_RESET);
    endfunction

    // The bench holds a port's FIFO full. A line that meets it is cut short
    // and ends with OVERFLOW, after the given payload bytes where the bench
    // has measured that point, and later packets are dropped whole until the
    // FIFO drains. Each counts once in PORTp_OVERFLOWS.
    function void line_overflow(csi_packet packet, int bytes);
      expected_line line;
      expected_frame frame;
      byte_queue prefix;
      packet.overflowed = 1;
      cuts_waiting[packet.port]++;
      if (!line_of_packet.exists(packet.id))
        return;
      line = line_of_packet[packet.id];
      frame = frame_of_packet[packet.id];
      if (line.mode != LINE_EXACT)
        return;
      frame.flags |= FLAG_OVERFLOW;
      if (frame.unpack && packet.dt != DT_RAW8)
        frame.flags_optional |= FLAG_LENGTH;
      if (bytes < 0) begin
        line.mode = LINE_CUT;
        return;
      end
      for (int i = 0; i < bytes && i < packet.word_count; i++)
        prefix.push_back(packet.payload[i]);
      to_memory(packet.dt, frame.unpack, prefix, line.data);
      line.line_bytes = line.data.size();
    endfunction

    function void fifo_held_full(int port);
      fifo_full[port] = 1;
    endfunction

    function void fifo_drained(int port);
      int count = cuts_waiting[port] + drops_waiting[port];
      fifo_full[port] = 0;
      cuts_waiting[port] = 0;
      drops_waiting[port] = 0;
      if (count == 0)
        return;
      overflows[port].add(count);
      irq_status[16 + port] = 1;
    endfunction

    // core_rst_n: every frame is abandoned, every register and counter clears
    function void core_reset_asserted();
      core_in_reset = 1;
      core_resets++;
      foreach (frames[i]) begin
        if (frames[i].retired)
          continue;
        frames[i].abandoned = 1;
        graveyard.push_back(frames[i]);
      end
      frames.delete();
      reset_state();
    endfunction

    function void core_reset_released();
      reset_state();
      core_in_reset = 0;
    endfunction

    // Overflow runs: from now on, lines of open frames are matched by content
    function void loosen_open_frames();
      foreach (streams[s])
        if (streams[s].open_frame != null) begin
          streams[s].open_frame.loose = 1;
          streams[s].open_frame.flags_optional |= FLAG_OVERFLOW | FLAG_CRC | FLAG_LENGTH;
        end
    endfunction

    function void bad_completion_sent();
      bad_completions.add();
    endfunction

    // Overflows certain to happen at least once, and at most count times
    function void overflow_expected(int port, int count);
      overflows[port].add();
      overflows[port].slack += count;
      irq_status[16 + port] = 1;
    endfunction

    function void frame_done(expected_frame frame);
      stream_state st = streams[frame.stream];
      frame.retired = 1;
      foreach (st.closing[i])
        if (st.closing[i] == frame) begin
          st.closing.delete(i);
          break;
        end
      foreach (frames[i])
        if (frames[i] == frame) begin
          frames.delete(i);
          break;
        end
      if (frame.abandoned)
        return;
      st.cons_idx++;
      frames_done[frame.stream].add();
      irq_status[frame.stream] = 1;
      drain_step(frame.stream);
    endfunction

    function bit quiet();
      foreach (streams[s])
        if (streams[s].closing.size() > unknown_frames(s))
          return 0;
      return 1;
    endfunction

    // Posted writes that the block still owes: a closed frame's record, or
    // bytes of a line that has started
    function bit posted_due();
      foreach (frames[i]) begin
        if (frames[i].closed)
          return 1;
        foreach (frames[i].lines[j])
          if (frames[i].lines[j].mode == LINE_EXACT && frames[i].lines[j].bytes_seen < frames[i].lines[j].line_bytes)
            return 1;
      end
      return 0;
    endfunction

    function bit irq_expected();
      return (irq_status & irq_enable) != 0;
    endfunction
  endclass

endpackage
