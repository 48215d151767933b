// Camera ports, host memory and packet fabric of the csidma testbench
`timescale 1ns/1ps

package csidma_agents;

  import csidma_ref::*;
  import csidma_check::*;

  class host_memory;
    byte unsigned bytes[longint unsigned];

    function byte unsigned read(longint unsigned address);
      if (bytes.exists(address))
        return bytes[address];
      return 0;
    endfunction

    function void write(longint unsigned address, byte unsigned value);
      bytes[address] = value;
    endfunction

    function bit [127:0] read128(longint unsigned address);
      bit [127:0] value;
      for (int i = 0; i < 16; i++)
        value[8 * i +: 8] = read(address + i);
      return value;
    endfunction

    function void write_descriptor(longint unsigned address, longint unsigned buffer, longint unsigned length);
      bit [127:0] value = {32'b0, length[31:0], buffer};
      for (int i = 0; i < 16; i++)
        write(address + i, value[8 * i +: 8]);
    endfunction
  endclass

  // One receive port: sends queued packets word by word on rx_clk. The
  // model hears of a word once the block has taken it at its pins, at the
  // next rising edge, or notice_delay edges later.
  class camera_port;
    int port;
    csidma_model model;
    prng random;
    csi_packet queue[$];
    csi_packet current;
    bit [31:0] burst[$];
    int word_index;
    int gap_left;
    bit stall_pending;
    int pause_left;
    int paused_word;
    bit paused;
    int sent;

    // Words on their way into the block, and the packet they belong to
    longint edges;
    int notice_delay;
    csi_packet pending_packet[$];
    int pending_words[$];
    longint pending_edge[$];
    csi_packet taking;

    function new(int index, csidma_model model_handle, prng source);
      port = index;
      model = model_handle;
      random = source;
    endfunction

    // Falling rx_clk edge. Data and sop carry noise while valid is low.
    function void step(output bit valid, output bit sop, output bit [31:0] data);
      valid = 0;
      data = random.next();
      sop = data[7];
      if (current == null) begin
        if (paused || queue.size() == 0)
          return;
        current = queue.pop_front();
        current.words(burst);
        current.burst_words = burst.size();
        word_index = 0;
        gap_left = current.gap < 1 ? 1 : current.gap;
        stall_pending = 0;
        pause_left = 0;
        paused_word = -1;
      end
      if (gap_left > 0) begin
        gap_left--;
        return;
      end
      if (paused && word_index == 0)
        return;
      if (stall_pending) begin
        stall_pending = 0;
        return;
      end
      if (word_index > 0 && paused_word != word_index && current.pause_before.exists(word_index)) begin
        paused_word = word_index;
        pause_left = current.pause_before[word_index];
      end
      if (pause_left > 0) begin
        pause_left--;
        return;
      end
      valid = 1;
      sop = word_index == 0;
      data = burst[word_index];
      word_index++;
      pending_packet.push_back(current);
      pending_words.push_back(word_index);
      pending_edge.push_back(edges + 1);
      if (current.stall_every > 0 && word_index > 1 && (word_index - 1) % current.stall_every == 0)
        stall_pending = 1;
      if (word_index == burst.size()) begin
        sent++;
        current = null;
      end
    endfunction

    // Rising rx_clk edge. A burst cut short stays the packet being taken
    // until the next sop of the port ends it.
    function void sampled();
      csi_packet packet;
      edges++;
      while (pending_edge.size() != 0 && pending_edge[0] + notice_delay <= edges) begin
        packet = pending_packet.pop_front();
        packet.words_sent = pending_words.pop_front();
        void'(pending_edge.pop_front());
        if (packet.words_sent == 1) begin
          if (taking != null)
            model.packet_sop_cut(taking, taking.words_sent);
          model.packet_started(packet);
        end
        if (packet.words_sent == packet.burst_words && packet.burst_limit == 0) begin
          model.packet_finished(packet);
          taking = null;
        end else begin
          taking = packet;
        end
      end
    endfunction

    // rx_rst_n fell: words not yet noticed never reach the FIFO, the packet
    // being taken ends where it is, and one still in its gap is not sent.
    // A sop that the block takes at edge 0 still ends a cut burst with a CRC
    // error, because the block writes that end a cycle ahead of the reset.
    function void cut();
      bit sop_at_edge_zero;
      sop_at_edge_zero = pending_words.size() != 0 && pending_words[0] == 1
                         && pending_edge[0] + notice_delay == edges + 1;
      pending_packet.delete();
      pending_words.delete();
      pending_edge.delete();
      if (taking != null && sop_at_edge_zero)
        model.packet_sop_cut(taking, taking.words_sent);
      else if (taking != null)
        model.packet_cut(taking, taking.words_sent);
      taking = null;
      current = null;
    endfunction

    // Forget queued packets and one still in its gap; a packet on the wire
    // runs to its end
    function void flush();
      queue.delete();
      if (current != null && word_index == 0)
        current = null;
    endfunction

    function bit idle();
      return current == null && queue.size() == 0 && pending_edge.size() == 0;
    endfunction

    function bit between_packets();
      return current == null || word_index == 0;
    endfunction
  endclass

  class fabric_settings;
    int ph_allotment = 32;
    int pd_allotment = 512;
    int nph_allotment = 8;
    int posted_return_min = 2;
    int posted_return_max = 12;
    int nph_return_min = 2;
    int nph_return_max = 12;
    bit hold_posted;
    bit hold_nph;
    // Non-posted credits go back only once no posted write is owed, as a
    // fabric that keeps PCIe order returns them behind the posted writes
    bit nph_after_posted;
    int latency_min = 12;
    int latency_max = 80;
    int split_percent = 30;
    bit split_always;
    int gap_percent = 10;
    int beat_gap_percent = 0;
    bit in_order;
    bit [15:0] hold_streams;
    int error_stream = -1;
    int bad_tags = 0;
    bit bad_tag_lowest;
    bit bad_tag_sweep;
    int bad_tag = -1;
    bit error_in_middle;
    bit trace;
  endclass

  class pending_read;
    int tag;
    int stream;
    longint unsigned address;
    int count;
    int epoch;
    longint ready_cycle;
    bit [127:0] descriptors[$];
    int pieces[$];
    int sent;
    int pieces_sent;
    int error_piece = -1;
    int serial;
  endclass

  class credit_return;
    longint due;
    int ph;
    int pd;
    int nph;
  endclass

  // Packet fabric on the east port: credits, posted writes into host memory,
  // and completions of descriptor reads
  class fabric_model;
    fabric_settings settings;
    host_memory memory;
    csidma_model model;
    csidma_scoreboard board;
    prng random;

    bit active;
    longint cycle;
    bit link_up;
    int epoch;

    // Credits
    longint ph_granted;
    longint pd_granted;
    longint nph_granted;
    longint ph_used;
    longint pd_used;
    longint nph_used;
    int ph_due;
    int pd_due;
    int nph_due;
    int ph_held;
    int pd_held;
    int nph_held;
    credit_return returns[$];

    // Egress parse
    bit in_request;
    bit [127:0] header;
    longint unsigned write_address;
    int write_words;
    int beats_expected;
    int beats_seen;
    byte_queue write_data;
    longint sop_cycle;
    realtime sop_time;

    // Completions
    pending_read reads[int];
    bit [127:0] rx_data[$];
    bit rx_sop[$];
    bit rx_eop[$];
    int rx_tag;
    int rx_offset;
    int rx_count;
    int rx_status;
    bit [127:0] rx_descriptors[$];
    bit rx_bad;

    // Outputs for the next core_clk edge
    bit out_ph;
    bit [4:0] out_pd;
    bit out_nph;
    bit out_valid;
    bit out_sop;
    bit out_eop;
    bit [127:0] out_data;

    // Statistics
    longint full_write_sop[$];
    longint full_write_eop[$];
    int writes;
    int read_requests;
    int completions;
    int dropped_writes;
    int link_downs;
    int peak_outstanding;
    longint last_beat;
    int tags_at_link_down[$];
    int next_bad_tag;
    int nph_deferred;

    // Header time and address of every posted write
    realtime posted_sop[$];
    longint unsigned posted_address[$];

    // The tag of the last read, and the tags whose read came back in two or
    // more pieces before another read arrived
    int last_tag = -1;
    bit [31:0] split_alone;

    function new(host_memory host, csidma_model model_handle, csidma_scoreboard scoreboard, prng source);
      settings = new();
      memory = host;
      model = model_handle;
      board = scoreboard;
      random = source;
    endfunction

    function int outstanding();
      return reads.size();
    endfunction

    function bit write_in_progress();
      return in_request && beats_seen > 0;
    endfunction

    function bit quiet();
      return !in_request && reads.size() == 0 && rx_data.size() == 0 && cycle - last_beat > 64;
    endfunction

    // Credits beyond the allotment, as when a held backlog is released
    function void grant(int ph, int pd, int nph);
      schedule(0, ph, pd, nph);
    endfunction

    function void release_posted();
      settings.hold_posted = 0;
      schedule(0, ph_held, pd_held, 0);
      ph_held = 0;
      pd_held = 0;
    endfunction

    function void release_nph();
      settings.hold_nph = 0;
      schedule(0, 0, 0, nph_held);
      nph_held = 0;
    endfunction

    function void schedule(int delay, int ph, int pd, int nph);
      credit_return item = new();
      item.due = cycle + delay;
      item.ph = ph;
      item.pd = pd;
      item.nph = nph;
      returns.push_back(item);
    endfunction

    function void step(bit up, bit valid, bit sop, bit eop, bit [255:0] data);
      cycle++;
      out_valid = 0;
      out_sop = 0;
      out_eop = 0;
      out_data = {random.next(), random.next(), random.next(), random.next()};
      out_ph = 0;
      out_pd = 0;
      out_nph = 0;
      if (!active)
        return;

      // Link state
      if (up && !link_up) begin
        link_up = 1;
        schedule(0, settings.ph_allotment, settings.pd_allotment, settings.nph_allotment);
      end else if (!up && link_up) begin
        link_up = 0;
        link_downs++;
        epoch++;
        if (in_request) begin
          dropped_writes++;
          note($sformatf("fabric drops the request cut by link down after %0d data beats", beats_seen));
        end
        in_request = 0;
        tags_at_link_down.delete();
        foreach (reads[tag])
          tags_at_link_down.push_back(tag);
        reads.delete();
        rx_data.delete();
        rx_sop.delete();
        rx_eop.delete();
        returns.delete();
        ph_granted = 0;
        pd_granted = 0;
        nph_granted = 0;
        ph_used = 0;
        pd_used = 0;
        nph_used = 0;
        ph_due = 0;
        pd_due = 0;
        nph_due = 0;
        ph_held = 0;
        pd_held = 0;
        nph_held = 0;
        model.link_down();
      end

      if (valid) begin
        last_beat = cycle;
        if (!link_up)
          fail("fab_tx_valid while fab_up is low");
        else
          egress_beat(sop, eop, data);
      end

      if (!link_up)
        return;
      if (settings.nph_after_posted && nph_held > 0) begin
        if (model.posted_due() || in_request) begin
          nph_deferred++;
        end else begin
          schedule(random.range(settings.nph_return_min, settings.nph_return_max), 0, 0, nph_held);
          nph_held = 0;
        end
      end
      credits_out();
      completion_out();
    endfunction

    function void egress_beat(bit sop, bit eop, bit [255:0] data);
      int kind;
      int length;
      int tag;
      longint unsigned address;
      int pd_needed;
      if (settings.trace)
        $display("TRACE %0t: tx%s%s 0x%064h", $realtime, sop ? " sop" : "", eop ? " eop" : "", data);
      if (sop) begin
        if (in_request)
          fail($sformatf("fab_tx_sop after %0d of %0d data beats of the previous write", beats_seen, beats_expected));
        header = data[127:0];
        kind = header[7:0];
        length = header[17:8];
        tag = header[25:18];
        address = header[95:32];
        if (data[255:128] != 0 || header[31:26] != 0 || header[127:96] != 0)
          fail($sformatf("request header 0x%0h has reserved bits set", data));
        if (kind == 'h60) begin
          if (length < 1 || length > 64)
            fail($sformatf("write header with length %0d words", length));
          if (tag != 0)
            fail($sformatf("write header with tag %0d", tag));
          if (address[4:0] != 0)
            fail($sformatf("write to 0x%0h is not 32-byte aligned", address));
          if (address / 4096 != (address + 4 * length - 1) / 4096)
            fail($sformatf("write of %0d words at 0x%0h crosses a 4 KB boundary", length, address));
          pd_needed = (length + 3) / 4;
          if (ph_used + 1 > ph_granted || pd_used + pd_needed > pd_granted)
            fail($sformatf("write of %0d words overruns credits: %0d of %0d header, %0d of %0d data in use", length,
                           ph_used, ph_granted, pd_used, pd_granted));
          ph_used += 1;
          pd_used += pd_needed;
          if (eop)
            fail("write header carries fab_tx_eop");
          in_request = 1;
          write_address = address;
          write_words = length;
          beats_expected = (length + 7) / 8;
          beats_seen = 0;
          write_data.delete();
          sop_cycle = cycle;
          sop_time = $realtime;
        end else if (kind == 'h20) begin
          if (length < 4 || length > 16 || length % 4 != 0)
            fail($sformatf("read header with length %0d words", length));
          if (address[3:0] != 0)
            fail($sformatf("read of 0x%0h is not 16-byte aligned", address));
          if (!eop)
            fail("read header without fab_tx_eop");
          if (nph_used + 1 > nph_granted)
            fail($sformatf("read overruns non-posted credits: %0d of %0d in use", nph_used, nph_granted));
          nph_used += 1;
          read_arrived(tag, address, length / 4);
        end else begin
          fail($sformatf("request header of unknown type 0x%02h", kind));
        end
        return;
      end
      if (!in_request) begin
        fail("fab_tx_valid without fab_tx_sop outside a request");
        return;
      end
      beats_seen++;
      for (int i = 0; i < 32; i++)
        write_data.push_back(data[8 * i +: 8]);
      if (eop != (beats_seen == beats_expected)) begin
        fail($sformatf("fab_tx_eop %0d on data beat %0d of %0d", eop, beats_seen, beats_expected));
        in_request = 0;
        return;
      end
      if (eop)
        write_arrived();
    endfunction

    function void write_arrived();
      byte_queue bytes;
      in_request = 0;
      writes++;
      for (int i = 0; i < 4 * write_words; i++) begin
        bytes.push_back(write_data[i]);
        memory.write(write_address + i, write_data[i]);
      end
      if (write_words == 64) begin
        full_write_sop.push_back(sop_cycle);
        full_write_eop.push_back(cycle);
      end
      posted_sop.push_back(sop_time);
      posted_address.push_back(write_address);
      board.posted_write(write_address, write_words, bytes);
      if (settings.hold_posted) begin
        ph_held += 1;
        pd_held += (write_words + 3) / 4;
      end else begin
        schedule(random.range(settings.posted_return_min, settings.posted_return_max), 1, (write_words + 3) / 4, 0);
      end
    endfunction

    function void read_arrived(int tag, longint unsigned address, int count);
      pending_read request;
      int left;
      int piece;
      read_requests++;
      if (reads.exists(tag))
        fail($sformatf("read tag %0d issued again while outstanding", tag));
      if (tag > 31)
        fail($sformatf("read tag %0d is out of range", tag));
      model.read_issued(tag, address, count);
      request = new();
      request.tag = tag;
      request.stream = model.read_stream(tag);
      request.address = address;
      request.count = count;
      request.epoch = epoch;
      request.ready_cycle = cycle + random.range(settings.latency_min, settings.latency_max);
      request.serial = read_requests;
      last_tag = tag;
      for (int i = 0; i < count; i++)
        request.descriptors.push_back(memory.read128(address + 16 * i));
      left = count;
      if (request.stream == settings.error_stream) begin
        request.error_piece = settings.error_in_middle && count >= 3 ? 1 : 0;
        settings.error_stream = -1;
        if (request.error_piece == 1) begin
          request.pieces.push_back(1);
          request.pieces.push_back(1);
          left -= 2;
        end
      end
      while (left > 0) begin
        piece = left;
        if (settings.split_always && left == count && count > 1)
          piece = random.range(1, count - 1);
        else if (random.chance(settings.split_percent))
          piece = random.range(1, left);
        request.pieces.push_back(piece);
        left -= piece;
      end
      reads[tag] = request;
      if (reads.size() > peak_outstanding)
        peak_outstanding = reads.size();
      if (settings.hold_nph || settings.nph_after_posted)
        nph_held += 1;
      else
        schedule(random.range(settings.nph_return_min, settings.nph_return_max), 0, 0, 1);
    endfunction

    function void credits_out();
      int pd;
      for (int i = 0; i < returns.size(); ) begin
        if (returns[i].due <= cycle) begin
          ph_due += returns[i].ph;
          pd_due += returns[i].pd;
          nph_due += returns[i].nph;
          returns.delete(i);
        end else begin
          i++;
        end
      end
      if (ph_due > 0) begin
        out_ph = 1;
        ph_due--;
        ph_granted++;
      end
      if (nph_due > 0) begin
        out_nph = 1;
        nph_due--;
        nph_granted++;
      end
      pd = pd_due > 31 ? 31 : pd_due;
      out_pd = pd;
      pd_due -= pd;
      pd_granted += pd;
    endfunction

    function void completion_out();
      int ready[$];
      pending_read request;
      int pick;
      int count;
      bit [127:0] completion_header;

      if (rx_data.size() == 0) begin
        if (settings.bad_tags > 0) begin
          bad_completion();
        end else begin
          if (random.chance(settings.gap_percent))
            return;
          foreach (reads[tag]) begin
            if (reads[tag].ready_cycle > cycle)
              continue;
            if (reads[tag].stream >= 0 && settings.hold_streams[reads[tag].stream])
              continue;
            ready.push_back(tag);
          end
          if (ready.size() == 0)
            return;
          if (settings.in_order) begin
            pick = ready[0];
            foreach (ready[i])
              if (reads[ready[i]].ready_cycle < reads[pick].ready_cycle)
                pick = ready[i];
          end else begin
            pick = ready[random.range(0, ready.size() - 1)];
          end
          request = reads[pick];
          if (request.epoch != epoch)
            fail($sformatf("fabric model: stale completion of tag %0d from before the link went down", pick));
          count = request.pieces.pop_front();
          rx_tag = pick;
          rx_offset = 16 * request.sent;
          rx_count = count;
          rx_status = request.pieces_sent == request.error_piece ? random.range(1, 7) : 0;
          rx_bad = 0;
          request.pieces_sent++;
          completion_header = {random.next(), random.next(), random.next(), random.next()};
          completion_header[7:0] = 8'h4A;
          completion_header[17:8] = 4 * count;
          completion_header[25:18] = pick;
          completion_header[38:32] = rx_offset;
          completion_header[41:39] = rx_status;
          rx_data.push_back(completion_header);
          rx_sop.push_back(1);
          rx_eop.push_back(0);
          rx_descriptors.delete();
          for (int i = 0; i < count; i++) begin
            rx_data.push_back(request.descriptors[request.sent + i]);
            rx_descriptors.push_back(request.descriptors[request.sent + i]);
            rx_sop.push_back(0);
            rx_eop.push_back(i == count - 1);
          end
          request.sent += count;
          if (request.pieces.size() == 0) begin
            if (request.pieces_sent >= 2 && request.serial == read_requests)
              split_alone[pick] = 1;
            reads.delete(pick);
          end
          completions++;
        end
      end
      if (rx_data.size() == 0)
        return;

      // fab_rx_valid may also drop between the beats of one completion
      if (!rx_sop[0] && settings.beat_gap_percent > 0 && random.chance(settings.beat_gap_percent))
        return;
      out_valid = 1;
      out_data = rx_data.pop_front();
      out_sop = rx_sop.pop_front();
      out_eop = rx_eop.pop_front();
      if (settings.trace)
        $display("TRACE %0t: rx%s%s 0x%032h", $realtime, out_sop ? " sop" : "", out_eop ? " eop" : "", out_data);
      if (out_eop && !rx_bad)
        model.descriptors_delivered(rx_tag, rx_offset, rx_count, rx_status, rx_descriptors);
    endfunction

    // A completion whose tag is not outstanding, at random or the lowest such
    // tag, which a read still waiting for egress may hold in the block
    function void bad_completion();
      int tag;
      bit [127:0] completion_header;
      int tries = 0;
      do begin
        if (settings.bad_tag >= 0)
          tag = settings.bad_tag;
        else if (settings.bad_tag_sweep)
          tag = next_bad_tag++ % 32;
        else
          tag = settings.bad_tag_lowest ? tries : random.range(0, 31);
        tries++;
      end while (reads.exists(tag) && tries < 32);
      if (reads.exists(tag))
        return;
      settings.bad_tags--;
      completion_header = 0;
      completion_header[7:0] = 8'h4A;
      completion_header[17:8] = 4;
      completion_header[25:18] = tag;
      rx_data.push_back(completion_header);
      rx_sop.push_back(1);
      rx_eop.push_back(0);
      rx_data.push_back({random.next(), random.next(), random.next(), random.next()});
      rx_sop.push_back(0);
      rx_eop.push_back(1);
      rx_bad = 1;
      model.bad_completion_sent();
    endfunction
  endclass

  // Shared bench objects
  csidma_model model;
  csidma_scoreboard board;
  design_probe probe;
  host_memory memory;
  fabric_model fabric;
  camera_port cameras[PORTS];
  prng random;

  function automatic void build(int unsigned seed);
    random = new(seed);
    model = new();
    board = new(model);
    probe = new();
    memory = new();
    fabric = new(memory, model, board, random);
    foreach (cameras[p])
      cameras[p] = new(p, model, random);
  endfunction

endpackage
