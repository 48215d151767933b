Register latencies and line handling of release 2.0, probed at the ports
========================================================================

The interface specification timed the status record's registers, ``irq``
and ``PORTp_OVERFLOWS`` against their events, but no other counter or
``STATUS`` bit, and no register write against its acceptance. It also left
open what happens to a line with no byte to write, what the pad of a line's
last write holds, and when the receive ports work again after a core reset.
We probed release 2.0's RTL (rtl/ as at commit 623be37) to give those
figures in the interface specification, sections Registers, Unpacking,
Packet fabric and Resets.

The probe was a scratch copy of the top-level testbench, not kept in the
repository, with three more runs. It drove the ports with the testbench's own
camera, fabric and AXI4-Lite agents on port 0 alone, with each packet sent
on an idle port and the next one 400 ns later. A watcher on every core edge
read the levels that the registers read (``csr_counters``' outputs, and the
configuration and first flops of the core units) by hierarchical reference,
and took the edge at which each level moved. Events were counted from the
``rx_clk`` edge that takes a packet's last word, from the ``core_clk`` edge
that takes a completion beat or launches a status record's last beat, and
from the marked edge that accepts a register write. It ran at seeds 1 to 10
with the simulator (``tools/bench_sim.sh``), on 2026-12-28, which moves the
``rx_clk`` phase through ten offsets, and each event ran several times
across the five ``rx_clk`` phases against ``core_clk``.

.. list-table:: Core cycles from the event to the edge at which the level moves, seeds 1 to 10
   :header-rows: 1

   * - event
     - level
     - cycles
   * - frame start with a descriptor, last word (its header)
     - ``FRAME_OPEN`` set
     - 24 to 25
   * - frame end, last word
     - ``FRAME_OPEN`` clear
     - 20 to 21
   * - line of a frame dropped for want of a descriptor
     - ``LINES_DROPPED``
     - 16 to 20
   * - frame start without a descriptor
     - ``FRAMES_DROPPED``
     - 18 to 19
   * - RAW10 line of 3 bytes unpacked, RAW8 line of word count 0
     - ``LINES_DROPPED``
     - 19, 15 to 16
   * - line of a disabled stream, last word
     - ``IDLE`` back to 1
     - 14 to 17
   * - long packet with a CRC error, written or dropped
     - ``PORTp_CRC_ERRORS``
     - 11 to 14
   * - short header, corrected or double error
     - ``PORTp_ECC_*``, ``IRQ_STATUS`` port bit
     - 11 to 12
   * - long packet of type 0x30
     - ``LINES_DROPPED``
     - 5 to 9
   * - completion header with an unknown tag
     - ``BAD_COMPLETIONS``
     - 2
   * - completion header with an error status
     - ``FETCH_ERROR``
     - 3
   * - last completion beat of a stopped stream
     - ``IDLE``
     - 3
   * - last beat of a stopped stream's status record
     - ``IDLE``
     - 0
   * - ``CTRL``, ``PROD_IDX`` or ``IRQ_STATUS`` write accepted
     - ``cfg_*`` at the control flops, first core flops (``enable_seen``, ``prod_idx``, ``stop_close``, ``IRQ_STATUS``, ``CONS_IDX`` clear), engine mode and sequencer pick
     - 2, 3, 4

A frame end's ``FRAMES_DONE`` and ``CONS_IDX`` moved 29 to 30 cycles after
its last word, which the record's own timing covers. With the FIFO empty the
slowest level is ``FRAME_OPEN``, because a frame start waits for its
descriptor in the address generator, so the interface specification gives
25 cycles after the last word, 3 after a fabric beat and 4 for a write.

The bound is for a read accepted from that cycle on. To check that step, 400
reads of ``PORT0_ECC_CORRECTED`` were started at staggered delays after a
corrected header. In this zero-delay simulation every read accepted after
the count moved, or at most 2 cycles before, returned the new count, and
every one accepted 3 or 4 cycles before returned the old one:

.. code-block:: text

   READ 0 accepted at edge 8, count moved at edge 11, accepted minus moved -3, read old
   READ 1 accepted at edge 9, count moved at edge 11, accepted minus moved -2, read new
   accepted minus moved: -4 old 11, -3 old 49, -2 new 35, -1 new 38, 0 to 8 new 267

A read takes its data one ``ctl_clk`` edge after its acceptance, and in
zero-delay simulation a control flop sees a core flop that changes on the
same edge, so on silicon the step is one cycle later. A read accepted at or
after the edge that moves the level is safe in both.

The same run showed the line handling. Lines with no byte to write, and
long packets of another type, took no line number and counted as dropped,
and the zero pad of a line's last write was seen in host memory:

.. code-block:: text

   RECORD 0 frame 10 stream 0 bits 23:20 0 flags 88 written 3 dropped 3 bytes 401 index 0
   RECORD 3 frame 20 stream 0 bits 23:20 0 flags 80 written 2 dropped 1 bytes 64 index 3
   RECORD 4 frame 21 stream 0 bits 23:20 0 flags 80 written 0 dropped 1 bytes 0 index 4
   PAD frame 0 line 1 byte 100: written 0x1b
   PAD frame 0 line 1 byte 101: written 0x00
   PAD frame 0 line 1 byte 103: written 0x00
   PAD frame 0 line 1 byte 104: not written 0x00

Frame 10 had lines of 100, 0, type 0x30, 101, 200 and 300 bytes in a
1,024-byte buffer with a 256-byte stride, and its 101-byte line was written
at line 1. Frame 20 was unpacked RAW10 with word counts 22 (32 bytes
written) and 3, then RAW8. Frame 21 had one RAW8 line of word count 0.

A second scratch run reset the core 60 times at each of seeds 1 to 4 and
put a corrected short header on port 3 at ``rx_clk`` edge 1 to 10 after
``core_rst_n`` rose. No header at edge 1 or 2 was counted, 16 of 24 at edge
3 were, and every one from edge 4 on was, inside the specification's 8.

A third scratch run (seeds 1 to 3) gave stream 3 an error completion while
its frame was open. ``FETCH_ERROR`` rose with ``FRAME_OPEN`` and ``ENABLE``
still set, the frame's record came with 1 line and 100 bytes written and no
flag, and the next two frame starts were dropped (``FRAMES_DROPPED`` 1,
then 2) with ``ENABLE`` still set. The testbench's model agreed, with 0
errors.

What failed or went unchecked:

- The testbench's reference model gives a line with no byte to write a line
  number and no ``LENGTH`` flag, so each of the ten latency runs ended
  ``BENCH FAIL`` with 27 or 28 errors, all of them on those lines and the
  lines after them (``write at ... falls on line 1 of frame 0 ..., which has
  not been sent``). No named case sends such a line. The reset and fetch
  error runs ended ``BENCH PASS``, the reset run's model having no traffic
  to check.
- Only one port carried traffic. With other ports, a full chunk slot or
  withheld credits the levels move later, and the specification's bound is
  stated for the idle case only.
- The figures are from zero-delay RTL simulation at the specification's
  clock ratio, not from a netlist.

Release 3.0's RTL
-----------------

The same three runs were made again on release 3.0's RTL (``rtl/`` as at
commit 8ecf5cf), from a fresh scratch copy of the top-level testbench at
that commit with the probe added, on 2026-12-28. The only change to the
probe is that its reset run raises ``csiN_sop`` with the header it drives,
since the ports now take packets only at ``csiN_sop``. Seeds and patterns
are as above: 1 to 10 for the latencies, 1 to 4 for the reset run and 1 to
3 for the fetch error.

Every level that waits for a status record moved four cycles earlier,
which fits release 3.0's path for the record: a frame close leaves the
buffer front end once it is queued, and the record is written into its bank
from the address generator's answer. No other level moved, and none of the
bounds in the interface specification (Registers) did, so its figures of
25, 3 and 4 cycles stand.

.. list-table:: Core cycles from the event to the edge at which the level moves, seeds 1 to 10
   :header-rows: 1

   * - event
     - level
     - release 2.0 (623be37)
     - release 3.0 (8ecf5cf)
   * - frame start with a descriptor, last word
     - ``FRAME_OPEN`` set
     - 24 to 25
     - 24 to 25
   * - frame end, last word
     - ``FRAME_OPEN`` clear
     - 20 to 21
     - 20 to 21
   * - frame end, last word
     - ``FRAMES_DONE``, ``CONS_IDX``, ``IRQ_STATUS`` stream bit
     - 29 to 30
     - 25 to 26
   * - ``ENABLE`` cleared with a frame open, write accepted
     - ``FRAMES_DONE``, ``CONS_IDX``, ``IDLE``
     - 22
     - 18
   * - completion header with an error status, last completion beat of a stopped stream
     - ``FETCH_ERROR``, ``IDLE``
     - 3
     - 3
   * - ``CTRL``, ``PROD_IDX`` or ``IRQ_STATUS`` write accepted
     - control flops, first core flops, engine mode and sequencer pick
     - 2, 3, 4
     - 2, 3, 4

The reads of ``PORT0_ECC_CORRECTED``, the records and pad bytes of stream
0, the reset run and the fetch error run gave the same lines as on release
2.0, for example:

.. code-block:: text

   accepted minus moved: -4 old 11, -3 old 49, -2 new 35, -1 new 38, 0 to 8 new 267
   RECORD 4 frame 21 stream 0 bits 23:20 0 flags 80 written 0 dropped 1 bytes 0 index 4
   PAD frame 0 line 1 byte 101: written 0x00
   edge 3 counted 16 of 24, edge 4 counted 24 of 24
   FETCHERR after frame start 63: FRAMES_DROPPED 2 FRAMES_DONE 1 LINES_DROPPED 2 CTRL 1

The ten latency runs again ended ``BENCH FAIL`` with 27 or 28 errors, the
same messages as on release 2.0, since the testbench's model still gives a
line of word count 0 a line number. The reset and fetch error runs ended
``BENCH PASS``. The limits listed above hold for this run too.

Frame starts on release 3.1's RTL
---------------------------------

A frame start now leaves the buffer front as a flag, so its levels were
probed again on the RTL of release 3.1 (the same logic as commit a09f50a,
whose RTL differs from the probed copy in comments only), with a scratch
copy of the top-level testbench and a watcher like the one above, at seeds
1 to 10, on 2026-12-28. Only the frame-start run and the run of a disabled
stream were made, on both RTLs with the same probe. Each frame start's
levels moved one cycle earlier, and no other level that they watched
moved:

.. list-table:: Core cycles from the event to the edge at which the level moves, seeds 1 to 10
   :header-rows: 1

   * - event
     - level
     - release 3.0, same probe
     - release 3.1
   * - frame start with a descriptor, last word
     - ``FRAME_OPEN`` set
     - 24 to 25
     - 23 to 24
   * - frame end, last word
     - ``FRAME_OPEN`` clear
     - 20 to 21
     - 20 to 21
   * - frame start without a descriptor
     - ``FRAMES_DROPPED``
     - 18 to 19
     - 17 to 18
   * - line of a disabled stream, last word
     - ``IDLE`` back to 1
     - 14 to 15
     - 14 to 15

The interface specification's bound of 25 cycles after a packet's last word
stands. Not run again on 3.1's RTL: the record levels, the completion and
register-write latencies, the reads of ``PORT0_ECC_CORRECTED``, the reset
run and the fetch error run.
