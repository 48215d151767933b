// Host memory writes and register reads checked against the reference model
`timescale 1ns/1ps

package csidma_check;

  import csidma_ref::*;

  function automatic longint unsigned round_up(longint unsigned value, longint unsigned unit);
    return (value + unit - 1) / unit * unit;
  endfunction

  function automatic longint unsigned min3(longint unsigned a, longint unsigned b, longint unsigned c);
    longint unsigned m = a;
    if (b < m)
      m = b;
    if (c < m)
      m = c;
    return m;
  endfunction

  class csidma_scoreboard;
    csidma_model model;

    // Throughput figures
    longint unsigned chunk_bytes;
    int chunk_writes;
    int status_writes;
    realtime first_chunk;
    realtime last_chunk;

    function new(csidma_model model_handle);
      model = model_handle;
    endfunction

    function void clear_statistics();
      chunk_bytes = 0;
      chunk_writes = 0;
      status_writes = 0;
    endfunction

    // Every frame that may still receive writes
    function void live_frames(ref expected_frame live[$]);
      live.delete();
      foreach (model.frames[i])
        if (!model.frames[i].retired)
          live.push_back(model.frames[i]);
      foreach (model.graveyard[i])
        if (!model.graveyard[i].retired)
          live.push_back(model.graveyard[i]);
    endfunction

    function void posted_write(longint unsigned address, int words, input byte_queue data);
      expected_frame live[$];
      expected_frame frame;
      live_frames(live);

      // Status record
      foreach (live[i]) begin
        if (live[i].status_address != address)
          continue;
        if (!live[i].closed) begin
          fail($sformatf("status record at 0x%0h for %s, which is still open", address, live[i].describe()));
          return;
        end
        frame = live[i];
        break;
      end
      if (frame != null) begin
        frame.bind_unknown = 0;
        model.unknown_given_up(frame.stream, frame.serial);
        foreach (live[i])
          if (live[i].closed && live[i].stream == frame.stream && live[i].serial < frame.serial && !live[i].abandoned
              && !live[i].retired)
            fail($sformatf("status record of %s written before that of %s", frame.describe(), live[i].describe()));
        check_record(frame, words, data);
        return;
      end

      // Line data
      foreach (live[i])
        if (address >= live[i].buffer && address < live[i].buffer + live[i].length) begin
          frame = live[i];
          break;
        end
      if (frame == null) begin
        fail($sformatf("write of %0d bytes at 0x%0h belongs to no frame or status record", 4 * words, address));
        return;
      end
      if (address + 4 * words > frame.buffer + frame.length)
        fail($sformatf("write at 0x%0h of %0d bytes runs past the buffer end 0x%0h of %s", address, 4 * words,
                       frame.buffer + frame.length, frame.describe()));
      if (frame.loose)
        loose_write(frame, address, words, data);
      else
        line_write(frame, address, words, data);
      if (chunk_writes == 0)
        first_chunk = $realtime;
      else
        chunk_bytes += 4 * words;
      last_chunk = $realtime;
      chunk_writes++;
    endfunction

    // Position, length and bytes of one write within its line
    function void check_piece(expected_frame frame, expected_line line, longint unsigned line_base,
                              longint unsigned address, int words, input byte_queue data, bit exact);
      longint unsigned position = address - line_base;
      longint unsigned chunk_end = position - position % 256 + 256;
      longint unsigned page_end = (address / 4096 + 1) * 4096 - line_base;
      longint unsigned line_end = round_up(line.line_bytes, 4);
      longint unsigned expected_end = min3(chunk_end, page_end, line_end);
      longint unsigned bytes = 4 * words;
      int counted;

      if (position % 256 != 0 && address % 4096 != 0)
        fail($sformatf("write at 0x%0h starts %0d bytes into a chunk of line %0d of %s, not on a chunk or page start",
                       address, position % 256, line.number, frame.describe()));
      if (position + bytes > expected_end || (exact && position + bytes != expected_end))
        fail($sformatf("write at 0x%0h of %0d bytes in line %0d of %s should end at line offset %0d", address, bytes,
                       line.number, frame.describe(), expected_end));
      for (longint unsigned g = position / 32; g < (position + bytes + 31) / 32; g++) begin
        if (line.granule_seen.exists(int'(g)))
          fail($sformatf("bytes %0d to %0d of line %0d of %s written twice", 32 * g, 32 * g + 31, line.number,
                         frame.describe()));
        line.granule_seen[int'(g)] = 1;
      end
      counted = 0;
      for (int i = 0; i < bytes; i++) begin
        if (position + i >= line.line_bytes)
          break;
        counted++;
        if (data[i] != line.data[position + i]) begin
          fail($sformatf("line %0d of %s: byte %0d is 0x%02h, expected 0x%02h (write at 0x%0h)", line.number,
                         frame.describe(), position + i, data[i], line.data[position + i], address));
          break;
        end
      end
      line.bytes_seen += counted;
    endfunction

    function void line_write(expected_frame frame, longint unsigned address, int words, input byte_queue data);
      longint unsigned offset = address - frame.buffer;
      expected_line line;
      int number = -1;
      if (frame.stride != 0) begin
        number = offset / frame.stride;
        line = frame.line_by_number(number);
        if (line != null && address >= line.address + round_up(line.line_bytes, 4))
          line = null;
      end

      // Lines longer than the stride overlap: take the first that still
      // lacks these bytes
      if (line == null)
        foreach (frame.lines[i]) begin
          expected_line candidate = frame.lines[i];
          if (address < candidate.address || address >= candidate.address + round_up(candidate.line_bytes, 4))
            continue;
          if (candidate.granule_seen.exists(int'((address - candidate.address) / 32)))
            continue;
          line = candidate;
          break;
        end
      if (line == null) begin
        fail($sformatf("write at 0x%0h falls on line %0d of %s, which has not been sent", address, number,
                       frame.describe()));
        return;
      end
      if (line.mode == LINE_NONE) begin
        fail($sformatf("write at 0x%0h to line %0d of %s, which must be dropped", address, line.number,
                       frame.describe()));
        return;
      end
      check_piece(frame, line, line.address, address, words, data, line.mode == LINE_EXACT);
    endfunction

    function bit piece_matches(expected_line line, longint unsigned position, input byte_queue data);
      if (position >= line.line_bytes)
        return 0;
      for (int i = 0; i < data.size() && position + i < line.line_bytes; i++)
        if (data[i] != line.data[position + i])
          return 0;
      return 1;
    endfunction

    // Lines cut short or dropped whole by the receive FIFO shift later
    // lines to lower line numbers, so a slot is matched to its source line
    // by content, in order
    function void loose_write(expected_frame frame, longint unsigned address, int words, input byte_queue data);
      longint unsigned offset = address - frame.buffer;
      int slot = offset / frame.stride;
      longint unsigned position = offset % frame.stride;
      int low = slot;
      int high = frame.lines.size() - 1;
      int source = -1;
      if (frame.slot_source.exists(slot)) begin
        source = frame.slot_source[slot];
      end else begin
        foreach (frame.slot_source[other]) begin
          if (other < slot && frame.slot_source[other] + 1 > low)
            low = frame.slot_source[other] + 1;
          if (other > slot && frame.slot_source[other] - 1 < high)
            high = frame.slot_source[other] - 1;
        end
        for (int m = low; m <= high; m++)
          if (frame.lines[m].mode != LINE_NONE && piece_matches(frame.lines[m], position, data)) begin
            source = m;
            break;
          end
        if (source < 0) begin
          fail($sformatf("write at 0x%0h to line slot %0d of %s matches no line that was sent", address, slot,
                         frame.describe()));
          return;
        end
        frame.slot_source[slot] = source;
      end
      check_piece(frame, frame.lines[source], frame.buffer + slot * frame.stride, address, words, data, 0);
    endfunction

    function bit contiguous(expected_line line);
      int count = line.granule_seen.size();
      for (int g = 0; g < count; g++)
        if (!line.granule_seen.exists(g))
          return 0;
      return 1;
    endfunction

    function void check_record(expected_frame frame, int words, input byte_queue data);
      bit [255:0] record;
      bit [7:0] flags;
      int exact_lines = 0;
      int uncertain_lines = 0;
      int written_min;
      int written_max;
      int total_drops = frame.drops;
      longint unsigned bytes = 0;
      bit cut_seen = 0;
      int seen_written;
      int seen_dropped;

      status_writes++;
      if (words != 8) begin
        fail($sformatf("status record of %s has length %0d words", frame.describe(), words));
        model.frame_done(frame);
        return;
      end
      for (int i = 0; i < 32; i++)
        record[8 * i +: 8] = data[i];

      foreach (frame.lines[i]) begin
        expected_line line = frame.lines[i];
        bytes += line.bytes_seen;
        if (line.mode == LINE_EXACT && frame.loose) begin
          uncertain_lines++;
          if (line.bytes_seen != 0 && line.bytes_seen != line.line_bytes)
            cut_seen = 1;
        end else if (line.mode == LINE_EXACT) begin
          exact_lines++;
          if (line.bytes_seen != line.line_bytes)
            fail($sformatf("status record of %s written with line %0d at %0d of %0d bytes", frame.describe(),
                           line.number, line.bytes_seen, line.line_bytes));
        end else if (line.mode == LINE_CUT) begin
          if (line.bytes_seen != 0)
            exact_lines++;
          else
            total_drops++;
        end
        if (line.mode != LINE_NONE && !contiguous(line))
          fail($sformatf("line %0d of %s was written with a hole", line.number, frame.describe()));
      end
      written_min = exact_lines;
      written_max = exact_lines + uncertain_lines;
      if (frame.loose)
        written_min = frame.slot_source.size();

      seen_written = record[63:32];
      seen_dropped = record[95:64];
      if (record[15:0] != frame.number[15:0])
        fail($sformatf("status record of %s: frame number %0d", frame.describe(), record[15:0]));
      if (record[19:16] != frame.stream[3:0])
        fail($sformatf("status record of %s: stream %0d", frame.describe(), record[19:16]));
      flags = record[31:24];
      if ((flags & ~frame.flags_optional) != (frame.flags & ~frame.flags_optional))
        fail($sformatf("status record of %s: flags 0x%02h, expected 0x%02h (free 0x%02h)", frame.describe(), flags,
                       frame.flags, frame.flags_optional));
      if (cut_seen && !flags[2])
        fail($sformatf("status record of %s: a line was cut short but OVERFLOW is clear", frame.describe()));
      if (seen_written < written_min || seen_written > written_max)
        fail($sformatf("status record of %s: %0d lines written, expected %0d..%0d", frame.describe(), seen_written,
                       written_min, written_max));
      if (seen_dropped < total_drops || seen_written + seen_dropped > written_max + total_drops
          || (!frame.loose && seen_written + seen_dropped != written_max + total_drops))
        fail($sformatf("status record of %s: %0d lines dropped, expected %0d with %0d uncertain", frame.describe(),
                       seen_dropped, total_drops, uncertain_lines));
      if (record[127:96] != bytes[31:0])
        fail($sformatf("status record of %s: %0d bytes written, %0d seen", frame.describe(), record[127:96], bytes));
      if (record[143:128] != frame.index[15:0])
        fail($sformatf("status record of %s: descriptor index %0d", frame.describe(), record[143:128]));
      if (record[255:144] != 0)
        fail($sformatf("status record of %s: reserved bits 255:144 are 0x%0h", frame.describe(), record[255:144]));
      model.frame_done(frame);
    endfunction

    int register_reads;

    function void register_read(bit [11:0] address, bit [31:0] data);
      bit [31:0] value;
      bit [31:0] care;
      counter count;
      bit packers;
      register_reads++;
      if (address >= 12'h100 && address < 12'h500 && (address - 12'h100) % 64 == 'h04 && data[0])
        model.idle_seen((address - 12'h100) / 64);
      model.register_expected(address, value, care, count, packers);
      if (packers) begin
        if (data < 1 || data > 3)
          fail($sformatf("PACKERS reads %0d", data));
        return;
      end
      if (count != null) begin
        if (data[31:16] != 0 || !count.accepts(data[15:0]))
          fail($sformatf("register 0x%03h reads %0d, expected %s", address, data, count.expected()));
        return;
      end
      if ((data & care) != (value & care))
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (bits 0x%08h)", address, data, value, care));
    endfunction

    // Order of each status record on fab_tx against the registers that
    // announce it: the header leaves before CONS_IDX, FRAMES_DONE, the
    // stream's IRQ_STATUS bit and irq move, and the last beat leaves at
    // most RECORD_LAST_BOUND cycles after them. The register values come
    // from the design watch that the four-state runs bind in, so without it
    // this check has nothing to judge.
    localparam int RECORD_LAST_BOUND = 0;
    localparam int RECORD_PAIR_WINDOW = 48;

    bit order_watched;
    bit order_armed;
    longint order_cycle;
    longint record_header[STREAMS][$];
    longint record_last[STREAMS][$];
    longint done_moves[STREAMS][$];
    longint cons_moves[STREAMS][$];
    longint status_rises[STREAMS][$];
    longint irq_rises[STREAMS][$];
    int header_stream = -1;
    longint header_cycle;
    logic [16*16-1:0] seen_cons_idx;
    logic [16*16-1:0] seen_frames_done;
    logic [19:0] seen_irq_status;
    logic seen_irq;

    // Header and last beat minus each move, over the run
    string move_names[4] = '{"CONS_IDX", "FRAMES_DONE", "IRQ_STATUS", "irq"};
    int header_low[4] = '{default: 1000};
    int header_high[4] = '{default: -1000};
    int last_low[4] = '{default: 1000};
    int last_high[4] = '{default: -1000};
    int move_count[4];
    int records_paired;

    function int stream_of_status(longint unsigned address);
      foreach (model.frames[i])
        if (model.frames[i].closed && !model.frames[i].retired && model.frames[i].status_address == address)
          return model.frames[i].stream;
      return -1;
    endfunction

    function void move_figure(int kind, int s, longint header, longint last, longint move);
      int header_offset = int'(header - move);
      int last_offset = int'(last - move);
      move_count[kind]++;
      if (header_offset < header_low[kind])
        header_low[kind] = header_offset;
      if (header_offset > header_high[kind])
        header_high[kind] = header_offset;
      if (last_offset < last_low[kind])
        last_low[kind] = last_offset;
      if (last_offset > last_high[kind])
        last_high[kind] = last_offset;
      if (header_offset >= 0)
        fail($sformatf("stream %0d: %s moved %0d core cycles ahead of its status record's header, which must leave first",
                       s, move_names[kind], header_offset));
      if (last_offset > RECORD_LAST_BOUND)
        fail($sformatf("stream %0d: status record's last beat left %0d core cycles after %s moved, bound %0d",
                       s, last_offset, move_names[kind], RECORD_LAST_BOUND));
    endfunction

    // The first move of a kind within the window around the anchor. Older
    // ones belong to no record.
    function bit take_move(int kind, int s, longint anchor, output longint move);
      longint moves[$];
      bit found = 0;
      case (kind)
        0: moves = cons_moves[s];
        2: moves = status_rises[s];
        default: moves = irq_rises[s];
      endcase
      while (moves.size() != 0 && moves[0] < anchor - RECORD_PAIR_WINDOW) begin
        fail($sformatf("stream %0d: %s moved at cycle %0d with no status record", s, move_names[kind], moves[0]));
        void'(moves.pop_front());
      end
      if (moves.size() != 0 && moves[0] <= anchor + RECORD_PAIR_WINDOW) begin
        move = moves.pop_front();
        found = 1;
      end
      case (kind)
        0: cons_moves[s] = moves;
        2: status_rises[s] = moves;
        default: irq_rises[s] = moves;
      endcase
      return found;
    endfunction

    // A record is paired once every move that it causes has had time to show
    function void pair_records(int s, bit flush);
      longint header;
      longint last;
      longint done;
      longint move;
      while (record_last[s].size() != 0 && done_moves[s].size() != 0) begin
        header = record_header[s][0];
        last = record_last[s][0];
        done = done_moves[s][0];
        if (!flush && order_cycle < (last > done ? last : done) + RECORD_PAIR_WINDOW)
          return;
        void'(record_header[s].pop_front());
        void'(record_last[s].pop_front());
        void'(done_moves[s].pop_front());
        records_paired++;
        move_figure(1, s, header, last, done);
        if (take_move(0, s, done, move))
          move_figure(0, s, header, last, move);
        else
          fail($sformatf("stream %0d: CONS_IDX did not move for the status record sent at cycle %0d", s, header));
        if (take_move(2, s, done, move))
          move_figure(2, s, header, last, move);
        if (take_move(3, s, done, move))
          move_figure(3, s, header, last, move);
      end
      if (!flush)
        return;
      for (int i = 0; i < record_last[s].size(); i++)
        fail($sformatf("stream %0d: status record sent at cycle %0d, FRAMES_DONE never moved", s, record_header[s][i]));
      for (int i = 0; i < done_moves[s].size(); i++)
        fail($sformatf("stream %0d: FRAMES_DONE moved at cycle %0d with no status record", s, done_moves[s][i]));
      record_header[s].delete();
      record_last[s].delete();
      done_moves[s].delete();
    endfunction

    function void clear_record_order();
      for (int s = 0; s < STREAMS; s++) begin
        record_header[s].delete();
        record_last[s].delete();
        done_moves[s].delete();
        cons_moves[s].delete();
        status_rises[s].delete();
        irq_rises[s].delete();
      end
      header_stream = -1;
      order_armed = 0;
    endfunction

    // One core cycle, sampled at the falling core_clk edge
    function void order_step(bit running, logic valid, logic sop, logic eop, logic [255:0] data,
                             logic [16*16-1:0] cons_idx, logic [16*16-1:0] frames_done, logic [19:0] irq_status,
                             logic [19:0] irq_enable, logic irq);
      order_watched = 1;
      order_cycle++;
      if (!running) begin
        clear_record_order();
      end else begin
        // Status records at the port
        if (valid === 1'b1 && sop === 1'b1) begin
          header_stream = -1;
          if (data[7:0] == 8'h60 && data[17:8] == 10'd8)
            header_stream = stream_of_status(data[95:32]);
          header_cycle = order_cycle;
        end else if (valid === 1'b1 && eop === 1'b1 && header_stream >= 0) begin
          record_header[header_stream].push_back(header_cycle);
          record_last[header_stream].push_back(order_cycle);
          header_stream = -1;
        end

        // Register moves, from the cycle in which the new value shows. irq
        // is put down to a stream only when that stream's bit alone holds it.
        if (order_armed) begin
          for (int s = 0; s < STREAMS; s++) begin
            if (frames_done[16 * s +: 16] !== seen_frames_done[16 * s +: 16])
              done_moves[s].push_back(order_cycle);
            if (cons_idx[16 * s +: 16] !== seen_cons_idx[16 * s +: 16] && cons_idx[16 * s +: 16] != 0)
              cons_moves[s].push_back(order_cycle);
            if (irq_status[s] === 1'b1 && seen_irq_status[s] === 1'b0)
              status_rises[s].push_back(order_cycle);
            if (irq === 1'b1 && seen_irq === 1'b0 && (irq_status & irq_enable) == (20'd1 << s))
              irq_rises[s].push_back(order_cycle);
          end
        end
        for (int s = 0; s < STREAMS; s++)
          pair_records(s, 0);
        order_armed = 1;
      end
      seen_frames_done = frames_done;
      seen_cons_idx = cons_idx;
      seen_irq_status = irq_status;
      seen_irq = irq;
    endfunction

    // Figures so far; at the end of a run every record must be paired
    function void report_record_order(bit flush, bit print = 1);
      string line;
      if (!order_watched)
        return;
      for (int s = 0; s < STREAMS; s++)
        pair_records(s, flush);
      if (!print)
        return;
      line = $sformatf("record order: %0d status records; header minus move, last beat minus move:", records_paired);
      foreach (move_names[k])
        if (move_count[k] != 0)
          line = {line, $sformatf(" %s %0d..%0d, %0d..%0d (%0d);", move_names[k], header_low[k], header_high[k],
                                  last_low[k], last_high[k], move_count[k])};
      note(line);
    endfunction

    // At the end of a run every closed frame has its record
    function void final_check();
      foreach (model.frames[i]) begin
        expected_frame frame = model.frames[i];
        if (frame.retired)
          continue;
        if (frame.closed)
          fail($sformatf("no status record for %s", frame.describe()));
        else
          foreach (frame.lines[j])
            if (frame.lines[j].mode == LINE_EXACT && !frame.loose
                && frame.lines[j].bytes_seen != frame.lines[j].line_bytes)
              fail($sformatf("line %0d of open %s has %0d of %0d bytes", frame.lines[j].number, frame.describe(),
                             frame.lines[j].bytes_seen, frame.lines[j].line_bytes));
      end
    endfunction
  endclass

  // Where a sweep step landed in the design's cycles, from the design watch
  // of the four-state runs. Cases use it only to tell which cycle they
  // reached; what they check is read at the ports.
  class design_probe;
    localparam int STATE_IDLE = 0;
    localparam int STATE_READ = 1;
    localparam int STATE_TAKE = 3;
    localparam int STATE_WAIT_DESC = 4;
    localparam int STATE_BIND_LOW = 5;

    bit present;
    int stream = -1;
    bit fresh;
    longint cycle;

    // A frame start of the stream in its port's request queue, then at the
    // address generator
    longint queued_cycle;
    longint read_cycle;
    longint take_cycle;
    longint wait_cycle;
    longint bind_cycle;

    // ENABLE as the address generator sees it, STATUS.IDLE and RING_SIZE
    longint enable_fall;
    longint enable_rise;
    longint idle_rise;
    longint ring_size_change;
    logic enable_seen;
    logic idle_seen;
    logic [3:0] ring_size_seen;

    function void arm(int s);
      stream = s;
      fresh = 1;
      queued_cycle = -1;
      read_cycle = -1;
      take_cycle = -1;
      wait_cycle = -1;
      bind_cycle = -1;
      enable_fall = -1;
      enable_rise = -1;
      idle_rise = -1;
      ring_size_change = -1;
    endfunction

    function void step(bit running, int state, int request_stream, int request_kind, logic [15:0] queued,
                       logic [15:0] enable, logic [15:0] idle, logic [16*4-1:0] ring_size);
      present = 1;
      cycle++;
      if (stream < 0 || !running)
        return;
      if (!fresh) begin
        if (queued[stream] === 1'b1 && queued_cycle < 0)
          queued_cycle = cycle;
        if (request_stream == stream) begin
          if (state == STATE_READ && request_kind == 0 && read_cycle < 0)
            read_cycle = cycle;
          if (state == STATE_TAKE && read_cycle >= 0 && take_cycle < 0)
            take_cycle = cycle;
          if (state == STATE_WAIT_DESC && read_cycle >= 0 && wait_cycle < 0)
            wait_cycle = cycle;
          if (state == STATE_BIND_LOW && read_cycle >= 0 && bind_cycle < 0)
            bind_cycle = cycle;
        end
        if (enable_seen === 1'b1 && enable[stream] === 1'b0 && enable_fall < 0)
          enable_fall = cycle;
        if (enable_seen === 1'b0 && enable[stream] === 1'b1 && enable_rise < 0)
          enable_rise = cycle;
        if (idle_seen === 1'b0 && idle[stream] === 1'b1 && idle_rise < 0)
          idle_rise = cycle;
        if (ring_size_seen !== ring_size[4 * stream +: 4] && ring_size_change < 0)
          ring_size_change = cycle;
      end
      fresh = 0;
      enable_seen = enable[stream];
      idle_seen = idle[stream];
      ring_size_seen = ring_size[4 * stream +: 4];
    endfunction
  endclass

endpackage
