Release 3.0: the four faults of release 2.0 and their mends
===========================================================

Release 3.0 mends four faults that cases of the top-level testbench showed
on release 2.0 (commit 623be37). Seven named cases cover them. Each fails on
release 2.0's RTL at every seed and passes on the mended RTL, and ``make
signoff`` keeps both halves of that (specification, section Verification).
The runs below were made on 2026-12-28 with the simulator through
``tests/bench_cases.sh`` at seeds 1, 2 and 3, four at a time. Release 2.0's
RTL ran with the testbench built without ``csiN_sop``
(``BENCH_CASES_NO_SOP=1``), since it has no such port. The mended RTL ran
twice, with the buffer front's first version (commit 266459f) and with its
final one (commit 0063a37).

.. code-block:: text

   release 2.0:    bench_cases: 0 of 21 runs passed, 0 listed misses, 7 cases at seeds 1 2 3
   commit 266459f: bench_cases: 123 of 123 runs passed, 0 listed misses, 41 cases at seeds 1 2 3
   commit 0063a37: bench_cases: 123 of 123 runs passed, 0 listed misses, 41 cases at seeds 1 2 3

Packets found by csiN_valid alone
---------------------------------

Release 2.0 had no packet-start input. It took the first valid word after a
cycle with ``csiN_valid`` low as a header. After a double-bit header error,
and for a packet still running when ``rx_rst_n`` was released, it ignored
words only until ``csiN_valid`` had been low for a cycle. The interface
allows ``csiN_valid`` to drop inside a packet, so the next payload word after
such a gap was read as a header. A long packet cut short by the camera was
not ended either, and its line took the next packet's words as payload.

.. code-block:: text

   CASE ecc_gap seed 1 FAIL 8 errors, first: status record at 0x5000010000 for frame 0 of stream 0 (descriptor 0, number 7, buffer 0x200000660), which is still open
   CASE sop_cut seed 1 FAIL 9 errors, first: write at 0x200000b60 of 256 bytes in line 0 of frame 0 of stream 0 (descriptor 0, number 30, buffer 0x200000b60) should end at line offset 120
   CASE rx_release seed 1 FAIL 4 errors, first: still waiting for the status record of frame 1 of stream 0 (descriptor 1, number 10, buffer 0x2000024a0)

Each port now has ``csiN_sop`` beside ``csiN_valid`` (commit 248902d), and
``csi_rx`` starts a packet only at a valid word with it set (commit
9658d62). The hunt for a gap and its history flops are gone. A start inside
a long packet ends that packet with a cut end, written in the idle cycle
ahead of the start. The cut end first carried the cut flag alone, so a
short line passed with no flag and no count. It now carries a CRC error as
well, so the line is flagged ``CRC`` and counted in ``PORTp_CRC_ERRORS``
(commit 155a2b9). A header that a start follows at once is lost without a
drop count (commit 9f28730). The pin-to-FIFO latency is unchanged, and the
front end has 8 fewer flops per port, as reported for the change. The front
end's unit testbench (``tests/frontend/run.sh``) reported 38 ok lines with
its runs ``ecc_gap``, ``ecc_payload``, ``cut`` and ``cut_lines`` and their
broken copies.

The floorplan now takes each port's pins from the netlist, so ``csiN_sop``
lands beside ``csiN_valid``, and the floorplan and views checks test that
(commit 17c4080).

Frame closes that held the packer
---------------------------------

In release 2.0 a frame close waited in its buffer front end's stage until
the address generator answered and a chunk slot was opened for the record,
and the packer behind it stalled meanwhile. When the frame ends and frame
starts of all four ports met at the interface's packet spacing, the stalls
added up beyond the 25 core cycles that a receive FIFO covers at full rate,
and lines were cut by overflows.

.. code-block:: text

   CASE boundary_ports seed 1 FAIL 20 errors, first: write at 0x2000064a0 of 40 bytes in line 0 of frame 4 of stream 0 (descriptor 1, number 1, buffer 0x2000064a0) should end at line offset 256
   ERROR 15990.0 ns: status record of frame 6 of stream 8 (descriptor 1, number 1, buffer 0x200066300) written with line 0 at 40 of 7680 bytes
   NOTE  2153.0 ns: boundary_channels: PORTp_OVERFLOWS read 1 0 0 0

A frame close now leaves the stage once its request is queued, the address
generator opens the status chunk at the close, and each port has one close
outstanding at a time (commit f6fcb57). That first version kept the answered
record in a 144-bit register per port. Even with the request queue cut from
sixteen places to eight (commit 423d693), it raised the floorplan check's
starting utilization to 55.39% of 23,051.5 um2, over the 54% target and its
0.5% tolerance. The record now goes from the address generator's answer
straight into its bank in the answer cycle, ahead of the write stages, with
no register per port (commit 552f5ba), and the queue has four places (commit
0063a37).

The figures below were measured for the change in a scratch copy of the
testbench at seed 1, not kept, on the two patterns that ``boundary_ports``
(pattern 1) and ``boundary_channels`` (pattern 2) run. Pattern 1 is channel
0 of all four ports sending three frames of two unpacked RAW10 lines of word
count 4,800, all starting at one ``rx_clk`` edge, one idle cycle between
packets. Pattern 2 is ports 0 and 1 at one edge sending frame starts on four
channels, a frame end, a RAW8 line of 400 bytes and a frame end.

.. list-table:: Frame boundaries, release 2.0 against commit 0063a37, seed 1
   :header-rows: 1

   * - pattern
     - figure
     - release 2.0
     - 0063a37
   * - 1
     - longest packer hold (core cycles)
     - 28
     - 5
   * - 1
     - most words in a receive FIFO (of 8)
     - 8
     - 3
   * - 1
     - overflows, ports 0 to 3
     - 1, 1, 2, 2
     - 0
   * - 2
     - longest packer hold (core cycles)
     - 43
     - 7
   * - 2
     - most words in a receive FIFO (of 8)
     - 8
     - 2
   * - 2
     - overflows, ports 0 and 1
     - 1, 0
     - 0

The cells and utilization below are as reported for those commits, and the
holds were measured in the same way as the figures above.

.. list-table:: Request queue and record path, synthesis and the floorplan check's starting utilization
   :header-rows: 1

   * - RTL
     - cells
     - starting utilization
     - longest packer hold, patterns 1 and 2
   * - record registers, 16 places
     - 65,674
     - not run
     - 5, 4
   * - record registers, 8 places (423d693)
     - 64,015
     - 55.39%
     - 5, 4
   * - record from the answer, 8 places
     - 63,245
     - 54.48%
     - 5, 4
   * - record from the answer, 4 places (0063a37)
     - 62,894
     - 54.14%
     - 5, 7

At placement the record's path from the address generator to the bank data
pins arrives at 704 ps with 194 ps of slack (SS, ideal clocks).

A stop overtaken by its frame end
---------------------------------

In release 2.0 a stop that landed in a frame's last line waited until the
line was written, while the frame end behind the line could reach the
address generator first. The frame was then closed by its frame end, and
its record had no ``STOPPED`` flag.

.. code-block:: text

   CASE stop_last_line seed 1 FAIL 20 errors, first: status record of frame 0 of stream 11 (descriptor 0, number 100, buffer 0x200000660): flags 0x00, expected 0x40 (free 0x00)
   ERROR 1647.0 ns: stop 66.7 ns into an 800-byte packed line with a frame end after it: record flags 0x00, not STOPPED

The same change (commit f6fcb57) holds every offer of a stream whose stop
is due, other than a beat inside its line, until the stop is loaded. In the
change's sweep on an idle port, a stop taken up to 6.7 ns after the frame
end's header reached the port closed the frame with ``STOPPED``, and one
taken 9.1 ns or more after it found the frame closed by its frame end. The
interface specification (Where requests meet) gives that window. A stop can
still close the frame ahead of a line whose first 32 bytes have not yet
reached the buffer. ``stop_last_line`` saw that up to about 42 ns after the
header of a packed line and 29 ns after that of an unpacked one, and its
places start 40 core cycles after the word that completes those bytes.

A second descriptor read after a stop (R29)
-------------------------------------------

In release 2.0 the descriptor engine's request register kept a read until
egress took it, whatever its stream's mode. After an error completion or a
cleared ``ENABLE``, the read held in egress left and the read in the
request register followed it (design review, R29).

.. code-block:: text

   CASE error_held_read seed 1 FAIL 2 errors, first: stream 0 reads 2 descriptors from index 8 after a fetch error

The sequencer now sees each stream's mode of the next cycle, forms no read
for a stream that stops at the issue edge, and drops a waiting read at the
edge at which its stream stops (commit fcc1601). At most the read held in
egress leaves after a stop. The unit runs ``error_held_read`` and
``stop_waiting_read`` of ``tests/desc/run.sh`` cover it, with the broken
copies ``desc_wait_keeps_stopped_read`` and ``desc_issue_at_stop``. The
pipeline model of descriptor fetch drops the waiting read in the same way
and checks at every take that the read's stream still runs (descriptor fetch
document, section Models).

Not checked
-----------

- The seven cases run only by name (case script, ``make signoff`` and CI's
  cases step), not in the sign-off's twelve runs, so the gate-level
  simulations and the sign-off's mutants never see them.
- A ``csiN_sop`` directly after a payload word, with no idle cycle, is
  tested only in the front end's unit testbench.
- The buffer front's filling check (``tests/mutant_cones.sh``,
  ``buffer_filling``) was not run on the changed buffer front.
- The register latencies of the interface specification (Registers) were
  measured on release 2.0 (run record Register latencies) and not again.
  The status record's order against ``CONS_IDX``, ``FRAMES_DONE``,
  ``IRQ_STATUS`` and ``irq`` was checked again by the case script's watch
  on commits 266459f and 0063a37. Over the 9,662 and 9,675 records of
  their 123 runs, the header left one core cycle before the three
  registers moved, the last beat in the cycle they moved, and ``irq`` rose
  2 to 3 core cycles after the header.
- The boundary figures and the stop window come from scratch runs that are
  not kept.
