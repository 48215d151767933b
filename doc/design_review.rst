csidma design review
====================

The first plan was reviewed before any design work, with nothing to go on
but the specification and the plan, and separately from the work that wrote
it. The review worked concrete cases through it (areas and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards), recomputed its budgets, and kept only faults that a
failing case could show. Findings R1 to R12 come from that round. Cases S1
to S6 were found while the interface specification was written, and were held
against the first plan until that specification settled them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A 64-bit sum split at bit 12 that only increments its high part puts line base 0x1_0000_0F00 plus stride 0x1E00 at 0x1_0000_1D00 instead of 0x1_0000_2D00, and a stride of 0x1000 writes every line over line 0.
     - serious
     - The high 52 bits add the addend's high part and the carry in the next cycle. Only the 256-byte chunk step and the second write of a page split may increment.
     - bench ``formats`` (strides 0x1000 and 0x1E00, a buffer more than 4 KB into a page), with the reference model checking every written address
   * - R2
     - A divider held by a synchronous reset stops ``ctl_clk`` during ``core_rst_n``, so the registers are never cleared, and the core, released first, fetches from the old ring with a stale enable, producer index and doorbell.
     - serious
     - The divider is released by the core synchronizer, the control domain is held for two ``ctl_clk`` edges after that, and the core is released only after the control domain. The AXI4-Lite handshakes and ``irq`` are gated low (see S3 and S4).
     - bench ``reset_core`` (doorbell pending, access in the first cycle after reset), four-state simulation after reset
   * - R3
     - The AXI4-Lite port is timed against ``ctl_clk``, which never leaves the block, and the divider's phase after reset is random, so a master on ``core_clk`` handshakes on the wrong edge and loses writes.
     - serious
     - Output ``ctl_phase`` from a phase register on the core tree, with a 0.8 ns budget against ``core_clk``. The master launches and samples only on the edges it marks.
     - every bench run (master on ``core_clk``), bench ``resets_random`` across many resets, sign-off port budget of ``ctl_phase``
   * - R4
     - A one-cycle frame-done or counter pulse from the core falls between two ``ctl_clk`` edges and is never sampled, so ``irq`` stays low and counters lose half their events while timing passes.
     - serious
     - Status and counters live in the core and are read as levels. Sticky bits are held in the core until a clear qualified by ``ctl_phase``.
     - bench ``errors`` (back-to-back events on both core phases), bench ``registers`` (exact counts and ``irq``)
   * - R5
     - A core reset alone with credits and tags outstanding either loses unused credits for good or overruns the fabric, and late completions for reissued tags land in another stream's slots.
     - serious
     - ``fab_up`` low is link down. The fabric drops an unfinished packet, discards the completions of outstanding tags and its credit state, and returns its full allotment after ``fab_up`` rises. The block's counters start at zero.
     - bench ``reset_core`` with reads outstanding and a write half sent, fabric model flagging any stale completion or credit overrun
   * - R6
     - A divider on a leaf of the core tree gives about 500 ps of ``ctl_clk`` insertion against the 420 ps cap.
     - serious
     - The divider is tapped at the root near the southwest corner, outside the core skew group, for about 340 ps. A separate phase register on the balanced tree gives the core its phase.
     - clock tree insertion script at each corner, sign-off timing of control-to-core paths
   * - R7
     - The first plan gave 32 bits a cycle for a RAW10 port, but four 2.5 Gb/s lanes carry 1.0 Gpixel/s, which is 16 bits a cycle unpacked.
     - minor
     - Figure corrected. Two packers run at half load and one would run at full load. Four ports write 64 Gb/s.
     - bench ``workload`` (``write_rate_gbps`` near 64)
   * - R8
     - A 10% derate on the typical-only macro views understates SS, where the kit's cells are 1.37 to 1.45 times slower than at TT (a 0.218 ns read becomes about 0.31 ns). The paths still close, at about 0.47 ns for the bank read and 0.65 ns for the forwarding branch.
     - minor
     - The constraints derate macro arcs 1.45 late at SS and 0.75 early at FF, and figures that rest on the macros are marked as estimates.
     - placement timing at SS and FF, sign-off timing with those derates
   * - R9
     - The unit estimates add up to 41,700 cells with two packers, so choosing ``PACKERS`` to come nearest 48,000 could add a third packer that throughput does not need.
     - minor
     - None at the time. The specification accepts one to three packers after trial synthesis, and a third gives ports 2 and 3 throughput margin, so it is not logic added for size. ``PACKERS`` was later settled at 2, because both settings came far above 48,000 (cell count in ``runs/``).
     - first synthesis cell count against 48,000
   * - R10
     - ``rx_rst_n`` in mid-line clears the FIFO's far side and its end marker but leaves the packer's packet and filling chunk open, so the next line is appended or the slot is lost.
     - minor
     - The far side ends the packet in progress with its reset bit, and the packer closes the line and every open frame of the port with ``RX_RESET``.
     - bench ``reset_rx`` (each cycle offset of the FIFO transfer, other ports running)
   * - R11
     - The first plan named no bump pattern, so the IR drop could not be recomputed.
     - minor
     - The grid is fed from 16 um pads on a 50 um pitch per rail, VSS offset by 25 um, as source points on the M9 straps.
     - sign-off ir
   * - R12
     - A line of exactly 256 or 512 bytes can open an empty chunk if the next chunk is opened early, and back-to-back lines of one stream can meet a context read with the previous line's write-back.
     - minor
     - The interface specification states both outcomes: no empty chunk is opened, and the context read waits for the write-back.
     - bench ``formats`` (lines of 256 and 512 bytes with minimum blanking)
   * - S1
     - A chunk that crosses the end of a descriptor's buffer is written past it.
     - serious
     - One descriptor holds one frame. A line that does not fit is dropped with ``OVERRUN``, and nothing is written outside the buffer.
     - bench ``formats``
   * - S2
     - A frame whose frame end is lost is never closed.
     - serious
     - A frame start while a frame is open closes it with ``NO_END``, and a receive reset closes every open frame of the port with ``RX_RESET``, each with its status record.
     - bench ``reset_rx`` and ``errors``
   * - S3
     - The AXI4-Lite response valids stay high through reset.
     - serious
     - ``axil_bvalid`` and ``axil_rvalid`` are gated low with the readies.
     - bench ``reset_core``
   * - S4
     - An asynchronously asserted reset reaches running logic and the ports in the middle of a cycle.
     - serious
     - Assertion is synchronized too. The AXI4-Lite gates close no later than the last ``ctl_clk`` edge before the clock stops, and open on an unmarked edge, one core cycle before a marked one, and the minimum reset lengths include the synchronizers.
     - bench ``resets_random``, sign-off crossings
   * - S5
     - A stream with no descriptor at frame start blocks its port.
     - serious
     - Its frame is dropped at full rate and counted, and the port's other streams go on.
     - bench ``no_descriptor``
   * - S6
     - A stream that is stopped and restarted goes on using descriptors of its old ring.
     - serious
     - The open frame is closed with ``STOPPED``, outstanding reads are waited for and their data discarded, fetched slots are cleared, ``STATUS.IDLE`` reports the end of all this, and the ring is sampled when the stream is enabled.
     - bench ``stream_stop``, descriptor-fetch model

The first round also checked and found these to hold: the area and outline
(53% with the estimates), the buffer macro arrangement with mirrored pin
channels (about 65 x 75 um), the east pin count (398, now over 118.3 um of
the frozen outline), about 270 ps of core insertion, about 0.55 ns on the
completion path, over 350 ps of margin on the port budgets, the scan chain
count, egress capacity (28.4 GB/s against 8 GB/s), the memory sizes, 4 KB
splits on beat boundaries, five cycles from ready to header as the csidma
specification counts them (section Ready to header), and the packer
assignment.

Review of the changes at RTL freeze
-----------------------------------

The last changes before RTL freeze altered the clock structure (a clock
gate on every SRAM port, the test-mode reset bypass as a cell) and the power
plan (bump alignment, feed points along each pad), so they were reviewed
the same way, separately from the work that made them. The review worked the
cases on the signed-off layout of sign-off 4 with static timing and found
four faults, all in the documents and comments.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - The power plan and the integration notes said the outermost bump pads lie partly outside the die. With 16 um pads centred at 12.5 + 50i um (VSS) and 37.5 + 50i um (VDD), every pad lies inside the 197.262 x 123.660 um die, the nearest 1.76 um from the east edge.
     - minor
     - Both documents corrected.
     - ``signoff/csidma.bumps.toml``, 9 points on each of two straps under every pad
   * - F2
     - The power plan gave 2.6 W/mm2 from the die before the freeze (0.0212 mm2). On the frozen die of 0.0244 mm2, 55 mW is 2.3 W/mm2.
     - minor
     - Figure recomputed.
     - sign-off ir on sign-off 4
   * - F3
     - The clock plan and ``flow/cts.tcl`` said the delay buffer ahead of the core root takes back most of the control tree's lag. It is about 28 ps at SS, and in sign-off 4 the control leaves still trail the core leaves by about 43 ps on the means.
     - minor
     - Both now say the buffer count is set for the setup and hold window of the AXI4-Lite outputs that ``port_enable`` gates, and give the remaining gap.
     - sign-off slack, output setup and hold in func at SS and FF
   * - F4
     - A comment in ``constraints/func.sdc`` said the reset bound passes the gates that synthesis made of the test-mode bypass. With the bypass as an AO22 cell and ``test_mode`` = 0, each reset pin reaches only its synchronizer's first stage.
     - minor
     - Comment corrected.
     - sign-off crossings and exceptions

The review also checked and found these to hold: setup at every new clock
gate's enable (at least 244 ps at SS, although each gate's clock arrives 80
to 100 ps before the flops that launch its enable), hold at the macro pins
(at least 101 ps at SS), that none of the new gates is SLVT, write-to-read
forwarding across the separate write and read clocks of a buffer macro,
read data that must hold while a macro's clock is stopped, scan shift with
every gate open, the power figures before and after gating, the polarity and
the static selects of all six reset bypass cells, the reset assertion and
release cycles of the interface specification, and the pad counts. It
noted that the drop percentages are taken against 0.70 V, and the power plan
now gives them against 0.63 V as well.

Review of release 1.1's RTL
---------------------------

Release 1.1 was read against the interface specification, with its RTL and
testbench, for functional faults in operation, limits and mode changes. Two
faults came out of the reading, both where ``ENABLE`` is set again before a
stop has ended. A third came out of the testbench runs written for them.
Release 1.2 fixes all three as a metal-only change (``eco/``). Each run named
below fails on release 1.1 and passes on 1.2 (run record Release 1.2, in
``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R13
     - Stream 0 has fetched two descriptors and written a frame start and one 1,024-byte line. ``CTRL`` = 0, ``PROD_IDX`` = 0 and ``CTRL`` = 1 are then written back to back. ``CONS_IDX`` reads 1 after the drain, with ``FRAMES_DONE`` at 1, so the driver takes back descriptor 0 before its frame is written. The descriptor engine restarted once its own reads were back, and ``CONS_IDX`` cleared on ``ENABLE`` with the engine idle, both before the STOPPED record's frame done. A posted-credit hold on the record makes the window as long as the fabric likes.
     - serious
     - The engine takes ``ENABLE`` set again only once the registered ``STATUS.IDLE`` bit of the stream is set, and ``CONS_IDX`` clears on ``ENABLE`` with that bit. The frame done of the last record is then counted a cycle before the clear.
     - ``stream_stop`` cases ``restart_record`` (record held 0 to 400 cycles) and ``restart_chunk`` (last chunk held in the buffer), ``reset_core`` case ``reset_drain``
   * - R14
     - A frame is open and a 4 KB line is arriving. ``CTRL`` = 0 in mid-line and ``CTRL`` = 1 eight core cycles later, before the line ends. The frame is never closed with STOPPED, the engine restarts at index 0, and the old frame goes on into its old buffer and ends with a normal record. The stop request followed the live ``ENABLE`` level, and the buffer masks stop requests while a line runs.
     - serious
     - The address generator holds each stream's stop request from the fall of ``ENABLE`` with a frame open until the close is taken.
     - ``stream_stop`` case ``restart_line`` (``ENABLE`` cleared at words 40, 300, 700 and 950 of the line, set again after 8 cycles, 40 ns, 400 ns and 2 us)
   * - R15
     - Streams 2 to 5 wait for a non-posted credit. Stray completions are sent for tags 1 to 31 and for tag 1 again. Both strays for tag 1 are taken as the data of stream 2's read, which egress holds with tag 1 but has not sent, and ``BAD_COMPLETIONS`` reads 30 instead of 32. The read's tag enters the table when egress takes the read, before it has a credit.
     - minor, since only a faulty fabric sends a completion for a read that it has not received
     - A completion whose tag is that of the read egress still holds is dropped as a stray. The tag is compared as the header enters, into one register, to keep the compare off the tag lookup, so a stray in the very cycle that egress takes the read is still missed.
     - ``completions`` case ``held_read``

The neighbouring cases ``restart_reads`` (``ENABLE`` set again while the
stream's reads are held at the fabric, and once while its read waits in
egress) pass on release 1.1 as well as on 1.2.

Review of release 1.2's RTL: receive path, packers, buffer, resets
------------------------------------------------------------------

A second reading of the released RTL took the parts that the first left
out: the receive front end and FIFO, the packers, the write-combining buffer,
and the reset and clock logic. It found one serious fault and three minor
ones, each shown by a probe run in a scratch copy of the testbench, and one
point by reading alone. The fixes for R16 to R19 are patches in ``eco/`` for release 1.3, a
metal-only change on release 1.2. Each case named below fails on release 1.2
and passes on the patched RTL (run record Release 1.3, in ``runs/``), and
release 1.3 is signed off with them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R16
     - Posted credits held, so port 0's receive FIFO fills and a line is cut by an overflow; ``rx_rst_n`` is then pulsed for 64 ns. Up to eight entries already in the FIFO are lost: the rest of the line, its overflow end (``OVERFLOW`` missing from the record), or a frame end already received, so a finished frame is closed with ``RX_RESET``. Even with no backlog the last entry written can be lost. The testbench's reference model allowed a window around the reset, and its reset helper avoided a backlog, so no run saw it.
     - serious
     - A receive reset alone keeps both FIFO pointers. From the first cycle of the reset the front end owes the end of a packet that the reset cut and a close marker, and writes them into the FIFO behind what was received, during the reset if there is room, and takes no header until the marker is in. The core side takes no part. A core reset clears both sides as before. The model's window and the helper's backlog avoidance are gone; the exact word at which the reset takes effect is in the interface specification (Resets).
     - ``reset_rx`` cases ``rx_offsets``, ``rx_line_words``, ``rx_backlog``, ``rx_backlog_cut``
   * - R17
     - The FIFO is full and three short packets are dropped whole; ``rx_rst_n`` is asserted before another header is written. ``PORT0_OVERFLOWS`` never counts them and the receive-error bit of ``IRQ_STATUS`` is never set, because the receive reset clears the pending drop count.
     - minor
     - The count outlasts a receive reset and goes out with the marker. A core reset still clears it.
     - ``reset_rx`` cases ``rx_drops``, ``rx_backlog_cut``
   * - R18
     - Same traffic as R16 without the reset. Once the FIFO drains and the camera goes quiet, ``PORT0_OVERFLOWS`` reads 1 against 5, since a count of whole-packet drops travelled only inside the next written header.
     - minor
     - A pending count is written as a short entry of its own once the FIFO has two free entries and no long packet open in it. The lane counts it and ignores it otherwise.
     - ``overflow`` case ``drops_quiet``, on each port in turn
   * - R19
     - Frame start, a 256-byte line, a line start with a double-bit header error, a second line, then ``CTRL``\ =0. The STOPPED record's flags read 0x40 against 0x42, because the stop close was built with ``STOPPED`` alone.
     - minor
     - The buffer ORs the lane's ECC state of the stopped stream's frame into the stop close, with the registered stop flag, so that the late stage-free term stays off it.
     - ``stream_stop`` case ``stop_ecc``
   * - R20
     - By reading: the bank write arbiter's comment says one waiting bit orders beats by age with up to three packers. ``PACKERS`` = 3 is allowed by the specification but not built.
     - minor
     - None in the built design. The arbiter alone loses age order at three packers when a packer asks again in the cycle after its grant; the buffer's write stage never does, so the buffer keeps age order. The specification states the result.
     - ``tests/buffer_units.sh``: arbiter bench at two and three packers, age check bound into the buffer bench

The completions run's stray sweep passed on release 1.1 despite R15: the
bad-completion count evened out once the held read's real completion was
counted as bad, and the descriptor that the stray overwrote was never used.
The run now checks that one read is held during the sweep, reads the count
before the read leaves, and uses every descriptor, and it fails on release
1.1 (release 1.3's testbench).

Review of release 1.3's RTL
---------------------------

Two more readings of the released RTL took the parts not read before. One
covered the address generator, egress, the descriptor engine, the registers
and the buffer front's stop loading, the other clocking, resets, test mode,
scan and the RAM wrappers. Both readers of the first found R22. R21 and R22
were shown by probe runs in scratch copies of the testbench, R24 by a probe
of the clocking, and R23 and R25 by reading. Release 2.0, a full-layer
revision, fixes them. Each case below fails on release 1.3's RTL where it
says so, and passes on release 2.0 (run record Release 2.0, in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R21
     - The fabric grants one non-posted header credit and holds its return. Stream 1's second descriptor read waits in egress, while stream 0 receives a frame with one 256-byte line. No posted write leaves until the credit returns, because the read was offered to the arbiter without its credit and then held the pick register. A slow credit return overflows every running port, and a fabric that returns non-posted credits only after posted writes drain deadlocks.
     - serious
     - A read is offered to the arbiter only with a non-posted credit in hand, from a flop loaded with the next cycle's ``read_held & nph_ok``, so posted writes pass a read that lacks credit, as in PCIe ordering. The ready-to-header assertion counts such a read as idle. The interface specification (Where requests meet) states the outcome.
     - ``completions`` cases ``read_credit_wait`` (posted writes while the read waits, within the bound) and ``read_after_posted`` (non-posted credits returned only after posted writes drain), both failing on 1.3; ``tests/egress_latency.sh``
   * - R22
     - (a) ``RING_SIZE``\ =1, ``CTRL``\ =0, ``PROD_IDX``\ =0, ``CTRL``\ =1 written back to back inside a 4 KB line on a stream at ``RING_SIZE``\ =3: the new run fetches from a 2-entry ring, but its status records go to ``STATUS_BASE`` + 0x40 and + 0x60, past the array. (b) A first ``ENABLE`` while the stream's refused line opens are served: in 1 to 2 of 40 enables the address generator keeps the old size, and after a core reset its copy is unknown.
     - serious
     - One sampled ring size. The address generator masks the status slot with the descriptor engine's order, sampled at the engine's start and reset to 1 by the core reset, and its own copy is gone. The interface specification (When registers take effect) states that both use the size sampled when the stream starts.
     - ``stream_stop`` cases ``ring_size_restart`` (three restarts, sizes 3, 1, 3, 1) and ``ring_size_enable`` (40 enables at swept delays, sizes 1 and 15, one after a core reset), both failing on 1.3
   * - R23
     - The integration notes timed every AXI4-Lite pin over two ``core_clk`` cycles. The six outputs that ``port_enable`` gates (``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``, ``axil_rvalid``, ``irq``) can change on an unmarked core edge after reset, so with about 1 ns of chip wire a master that holds ``axil_awvalid`` and ``axil_wvalid`` through the reset release has a write taken twice.
     - serious
     - The integration notes (AXI4-Lite and ctl_phase) time the six outputs single-cycle from ``core_clk`` with the 0.8 ns budget, as ``ctl_phase``, and keep the multicycle only for pins that both sides act on at marked edges. The views check holds each of the six to one arc from ``core_clk`` in both timing models.
     - chip-level timing run of the hand-off models under the notes' constraints (``scripts/chip_timing.tcl``, in ``make signoff``), which fails with the old notes' multicycle; views check
   * - R24
     - In test mode ``core_rst_n`` is pulsed and released, and ``test_mode`` falls about 9 ns later. The receive side's core reset switches to its functional source, still asserted, and rises again with the core out of reset, so a packet arriving then has stale FIFO entries read as packets.
     - minor
     - ``test_mode`` may change only while both resets are low, or at least 20 ``core_clk`` cycles after both rose, with ``rx_clk`` at no less than 0.3125 times ``core_clk`` (interface specification, Resets, and integration notes). The testbench obeys the rule and fails any change that breaks it.
     - ``reset_rx`` case ``test_mode_exit`` (exit with the cameras sending, three ways); the bench's own rule check. The case passes on 1.3 as well, since it obeys the rule
   * - R25
     - By reading: the release notes said the reset and port-enable paths avoid the early ``ctl_clk`` edge in zero-delay simulation, but at reset assertion ``port_enable`` falls on the last ``ctl_clk`` rising edge. A comment in ``rx_fifo`` said nothing is written during a receive reset, untrue since R16's fix.
     - minor
     - Both texts corrected.
     - none needed

Before release 2.0's RTL was frozen, a reader who had not written the fixes
tried to break those of R21 and R22, with the specifications, the RTL and
the testbench, in scratch copies of the testbench and of the egress unit
bench. It found one fault, in the ready-to-header text and assertion that
came with R21's fix, and two meetings that the interface specification did
not state.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - attempt
     - result
     - evidence and action
   * - R21: a read's non-posted credit returns in the cycle after a chunk becomes ready, and a lower stream's chunk becomes ready two cycles later
     - fault
     - The read takes its turn, the round robin then starts at stream 0, and stream 0's chunk goes ahead: the first chunk's header came 23 cycles after its line against 12, and the egress assertion, which the fix let watch while a read waited without credit, fired (5 of 18 rounds at seed 1). The fix's statement that the read costs the chunk two cycles at most was wrong. The read's turn is contention, so the assertion now stops watching when the read wins, and the block specification (Ready to header) gives the example. ``completions`` case ``read_turn_overtake`` keeps the scenario, bounded by the read's turn and one chunk, and fails on release 1.3.
   * - R21: the registered offer against ``read_held`` and a credit in hand; no read picked without a credit; no credit overrun; tags in order
     - holds
     - Egress unit bench, five credit policies with 1 to 3 credits, 200,000 to 300,000 cycles a seed, checked in every cycle
   * - R21: starvation of a read or a chunk; posted writes passing a read without credit
     - holds
     - A read with its credit waited at most 143 cycles and a chunk about 270; with no credit returned, 16,000 to 32,000 writes passed one held read
   * - R21: the 12 runs with one non-posted credit, and with two returned after 300 to 900 cycles; ``read_after_posted`` (as it stood at release 2.0) on seeds 2 to 116
     - holds
     - All 24 runs pass. One seed failed the case's own precondition (no read waited), not the design
   * - R21: completions for a held read's tag, split and error completions
     - holds, one meeting unstated
     - ``held_read``, ``split_tags``, ``completions`` and ``errors`` pass on 16 seeds. An error completion that stops a stream while its next read waits in egress lets that read go out, before and after the fix. The interface specification (Where requests meet) now states it. No case covers it
   * - R21: a chunk that has won its turn and waits for posted credits, with a read holding its credit
     - holds, unstated
     - The read waits behind the chunk, as PCIe ordering allows. The interface specification now says so, and that the fabric must return posted credits without waiting for non-posted ones
   * - R21: timing of the offer flop
     - holds
     - Egress synthesized alone at SS: the new flop has 473 ps of slack
   * - R22: sizes 1 and 15 with ``CTRL`` cleared and set back to back in mid-line; ``RING_SIZE`` written before and after ``ENABLE``, while busy and during a drain; after a core reset
     - holds
     - ``ring_size_restart`` and ``ring_size_enable`` on seeds 1 to 16, a variant with sizes 15, 1, 15, and a probe with the STOPPED record held 10 to 400 cycles. Every stream's sampled size reads 1 after reset in the four-state simulation
   * - R22: ring size 15 wrapping past 32,768 descriptors; a ``RING_SIZE`` write within a few cycles of a drain's end
     - not run for release 2.0, holds since
     - At release, too long to simulate and checked by reading the mask. Run after it: the descriptor engine's unit case ``ring15`` (70,000 descriptors, the ring wrapped twice and the indices once) and the ``stream_stop`` case ``ring_size_drain`` (``RING_SIZE`` from 4 cycles before a drain's end to 4 after it, sizes 1 and 15) pass

The reader also noted three weaknesses of the testbench, which release 2.0
kept: the named cases ran at the testbench's seed 1 whatever the
simulator's seed, ``reset_rx`` at ``+seed=2`` stopped on the bench's own
check of a reset edge 0.03 ns from an ``rx_clk`` edge, and no unit
testbench drove descriptor reads without a credit or the engine's ring
order output. Since then the cases run at seeds 1, 2 and 3, the
testbench's reset driver keeps its own rule at every seed (it placed a
reset on a whole nanosecond, 0.03 ns after an ``rx_clk`` edge at even
seeds), and the unit case ``read_no_credit`` covers the third.

Review of release 2.0's RTL
---------------------------

A further reading of release 2.0 took the descriptor engine, the status
slots, egress reads and the registers, with the earlier findings to hand,
and found no serious fault. R26 was shown by a probe in a scratch copy of
the descriptor engine's unit testbench, and R27 and R28 by reading. The
cases written for them found R29. Release 2.0 stays the released design,
so none of these has an RTL fix. Each case below names what it printed on
release 2.0 (run record Verification of release 2.0, in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R26
     - The descriptor engine's unit testbench left ``rdreq_waiting`` and ``rdreq_waiting_tag`` open. In four states the stray compare is unknown and the committed ``error`` case fails ("FETCH_ERROR not set", "stream 11 not idle after 50 cycles"), as does every other case. The two-state simulator read the open inputs as 0, so the held tag's compare was never exercised at unit level. Every unit testbench ran in two states only.
     - minor
     - The unit testbenches run in four states. The engine's egress model drives both ports as egress does, and every unit testbench fails on an unknown output after reset. The buffer's testbench had left ``stream_ecc`` open in the same way and now drives it.
     - descriptor engine cases ``error`` (failing in four states before the testbench fix), ``held_tag_stray``, ``read_no_credit`` (ring order checked in every cycle) and ``ring15``; each with a broken copy of the RTL that must fail
   * - R27
     - By reading: ``CTRL``\ =0 lands while a frame start waits for its descriptor (the address generator's start, take and first descriptor-wait cycles). The frame gets no ``STOPPED`` record, because it was never open, and no ``FRAMES_DROPPED`` count, and its taken descriptor is forgotten with the stop. No driver count or ring slot goes wrong, but the interface specification was silent.
     - minor
     - The interface specification (Where requests meet) states the outcome, and the testbench's model predicts it. The case found the start cycle to belong to the window as well.
     - ``stream_stop`` case ``stop_binding``, the stop swept over 11 core cycles across the binding
   * - R28
     - By reading: ``FRAMES_DONE``, ``CONS_IDX`` and ``IRQ_STATUS`` move when egress reads the status record's beat, before the write has left ``fab_tx``. Nothing stated the bound, or how a driver that reads ``CONS_IDX`` or takes ``irq`` knows that the record has reached memory.
     - minor
     - Measured: the header leaves one core cycle before the registers move and the last beat in the cycle they move, with ``irq`` two to four cycles after the header. The interface specification states the bound and a check of the record that a driver can make, and the integration notes give the chip the duty to order posted writes ahead of the interrupt and register reads.
     - the testbench's record-order check on every status record of every named case and of the twelve runs, run whole by the case script
   * - R29
     - Found by ``error_held_read``: an error completion stops stream 0 while its next read (descriptors 6 and 7) waits in egress for a non-posted credit and a further read (descriptors 8 and 9) waits in the descriptor engine's request register. Both reads leave after the error, while the interface specification says that the held read is sent once and no further read follows. Their descriptors are dropped and ``FETCH_ERROR`` holds, so nothing is written with them, and the stream runs normally after an enable from idle.
     - minor
     - Mended in release 3.0: the descriptor engine drops a read in its request register at the edge at which its stream stops (error or ``ENABLE`` cleared), so only the read that egress holds leaves. The pipeline model checks that egress takes no read of a stopped stream.
     - ``completions`` case ``error_held_read`` (fails on release 2.0 at every seed with "stream 0 reads 2 descriptors from index 8 after a fetch error"); descriptor engine cases ``error_held_read`` and ``stop_waiting_read``; pipeline model faults 5 and 6

Faults of release 2.0 found at its ports
----------------------------------------

Release 2.0 was also checked at its ports against the requirements and the
interface specification. Three more faults came out, each with a failing
case, and release 3.0 mends all three together with R29 (run record
Release 3.0's faults, in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R30
     - Streams 0, 4, 8 and 12 with unpacked RAW10 lines of word count 4,800, all four ports at one ``rx_clk`` edge, one idle cycle between packets, three frames of two lines. At each frame boundary every receive FIFO overflows: the record of stream 0's frame 1 has ``OVERFLOW`` and only 40 of 7,680 bytes of its first line, and ``PORTp_OVERFLOWS`` read 1, 1, 2, 2. The buffer front held its packer while a frame close waited for its answer and for the status chunk's open, and while the frame start behind it waited for the request queue, 28 core cycles against the FIFO's 25.
     - serious
     - A frame close leaves the front end once queued. The address generator opens the status chunk at the close, in the slot that the close names, and the record is written into its bank from the close's answer. One close is outstanding per port, and only the port's next frame end and the closing stream's next line start wait for it.
     - ``overflow`` cases ``boundary_ports`` and ``boundary_channels``; buffer unit cases of a late answer and of record order
   * - R31
     - A packet whose header has a double-bit error, with ``csiN_valid`` low for two cycles inside its payload, and a payload word after the gap that holds a correct frame end header. The front end ended its discard at the gap and took the word as a frame end, the next line was dropped and the real frame end ignored. No front end can find the end of such a packet from the words alone, and a packet running when ``rx_rst_n`` is released had the same fault.
     - serious
     - The receive ports get ``csiN_sop``, high with each packet's header word. A packet starts only there, every other word outside a packet is ignored, and a sop inside a long packet ends it as cut, with a CRC error.
     - ``errors`` cases ``ecc_gap`` and ``sop_cut``, ``reset_rx`` case ``rx_release``; receive front end unit cases
   * - R32
     - Stream 11 with a packed line of 800 bytes and its frame end one idle cycle later, ``CTRL`` written 0 while the line passes. The frame end was loaded in the cycle after the line's last beat, ahead of the stop's close, and closed the frame with flags 0 instead of ``STOPPED`` (at 7 of 12 places of the stop in packed lines).
     - minor
     - While a stream's stop close is due, every packer offer of that stream but a beat of its current line waits until the stop is loaded.
     - ``stream_stop`` case ``stop_last_line``, 12 places packed and unpacked, frame end or frame start after the line; buffer unit case of the stop at 48 offsets

Review of release 3.0's changes
-------------------------------

The changes of release 3.0 change the receive interface and the buffer
front, so a reader who had not written them reviewed them against the
requirements and the documents, traced the cases below through the RTL and
ran the cheap ones with scratch cases of the top-level testbench. No
serious fault of the changes was found. One throughput limit that release
2.0 shares was found, and two minor points of the testbench and the text.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R33
     - Frame starts on three or four channels of every port at once, one idle cycle apart, then a RAW8 line of 64 bytes on each channel. The receive FIFOs overflow and the first lines are cut with ``OVERFLOW``, on release 3.0 and on release 2.0 alike. Each frame start holds the address generator for at least eight core cycles while it binds a descriptor, and waits in the buffer front until the request queue of four takes it. Two channels of every port pass.
     - serious
     - Mended in release 3.1: a frame start leaves the buffer front as a per-stream flag beside the request queue, later requests carry the stream's start parity, and the address generator takes a waiting start before a queued request of its frame or when the queue is empty (specification, Throughput).
     - ``overflow`` case ``boundary_starts``, which fails on releases 2.0 and 3.0 and passes on 3.1; ``starts_behind_close``, ``starts_repeat`` and ``start_stop_waiting`` for the new path
   * - R34
     - ``rx_rst_n`` falls after the last word of a line that an early ``csiN_sop`` will cut, but before the sop is taken. The testbench's model charged the cut's CRC error when the burst's last word was sent, so it expected a CRC flag and count that the block rightly does not give.
     - minor, testbench
     - The model charges the cut when the port takes the next sop, including a sop taken at edge 0 of the reset.
     - ``reset_rx`` case ``sop_reset``
   * - R35
     - A ``csiN_sop`` taken at edge 0 of a receive reset still ends the long packet before it with a CRC error, since the cut end is written one cycle ahead of the reset gate, while the Resets section said that every word from edge 0 is lost.
     - minor, text
     - The interface specification (Resets) states it.
     - ``reset_rx`` case ``sop_reset``

Traced and found to hold: the slot that a close names is still the
stream's fill slot when its answer comes; one close per port, stop closes
included, through the one-cycle lag of the hold registers; a due stop
cannot starve behind the port's next frame end; the record is written in
the answer cycle while the address generator's registers still hold it;
egress takes the stream's slots in order, also after a refused line; no
record overwrites a beat that is still to be read; the answer queue's
eight places bound every open line and close; a sop while ``csiN_valid``
is low, after a header alone, with a double-bit error, at the FIFO-full
cut and at a reset; a stopped stream's dropped read leaves no hole in the
fetch index. Timing at placement (SS, ideal clocks): the record's path to
the bank data pins has 194 ps of slack and ``pk_ready``'s cone 257 ps. Not
done: routed timing of those paths, a build with three packers, and a
random stress of ``ENABLE``.

Review of the frame-start flags (after release 3.0)
---------------------------------------------------

One reader, given the requirements, the change and the RTL of the units it
touches, hunting serious faults of the new frame-start path. Two probes in a
scratch copy of the testbench. No serious fault was found.

.. list-table::
   :header-rows: 1

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R36
     - Every port sends frame starts on channels 1 to 3, then frame starts 50, 51 and 52 on channel 0 with no frame end between them, then a RAW8 line of 64 bytes on channels 0 to 2, at the packet spacing. Each later start on channel 0 waits in the receive FIFO until the previous number has been read, about 15 to 20 core cycles a link, and two links outlast the FIFO. Lines are cut with ``OVERFLOW`` and lines of other channels are lost.
     - minor
     - Mended in version 3.2's RTL (R41): the frame start carries its number through its port's request queue, so no start waits for the last number to be read.
     - Case ``starts_no_end``, which passes from version 3.2's RTL on.
   * - R37
     - ``ENABLE`` cleared while a start waits and set again before it is read: the frame is counted in ``FRAMES_DROPPED``, which the interface specification did not say.
     - minor
     - Stated in the interface specification (Where requests meet).
     - By reading.
   * - R38
     - The specification's list of surviving mutants kept the packer lane's frame-number gate, whose reason no longer holds now that the address generator reads that register.
     - minor
     - The cone proofs were brought to the new RTL. The gate's mutant is seen at the ports: a frame start of another channel, taken before the address generator reads the number, overwrites it. The specification lists it with its case, and ``make signoff`` runs ``boundary_starts`` on it.
     - ``make mutant-cones`` (9 of 9 as expected); bench mutant ``csi_packer_lane_number_gate`` (fails at seeds 1, 2 and 3).

Traced and found to hold: order of a start against its stream's closes, line
opens, chunk opens, line ends and stops; at most one waiting start per
stream; no stale parity; the lane's hold and ``start_clear``; no lane held
forever; ``IDLE`` covering a waiting start; core reset and scan. The review
did not time the new parity compare ahead of the queue pop. Release 3.1's
sign-off times it with every other path, and the worst register setup
slack at SS there is 51.3 ps.

Faults of release 3.1 found at its ports
----------------------------------------

Release 3.1 was checked at its ports against the requirements and the
interface specification. Three patterns of short packets at the packet
spacing overflowed the receive FIFOs, with ``PACKERS`` = 2 and 3, and all
three had one cause, the address generator serving one request at a time.
Version 3.2's RTL mends them with one lane of the address generator for
each port (run record Version 3.2, in ``runs/``). Version 3.2 is laid out
but not signed off, because its starting utilization misses the target
(release notes, Version 3.2).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R39
     - Channel 0 of every port, from one ``rx_clk`` edge: a frame start, 100 RAW8 lines of 16 bytes and a frame end. Every FIFO overflows, and stream 0's record has ``OVERFLOW`` with 70 lines written and 6 dropped. A line open and a line end held the address generator 8 cycles, while four ports bring a line every 5.6.
     - serious
     - Mended in version 3.2's RTL: one lane a port, and a line of one beat is one request (specification, Throughput and Address generator).
     - ``overflow`` cases ``short_lines`` and ``short_lines_sweep`` (word counts 1 to 28), which fail on release 3.1 and pass on version 3.2's RTL
   * - R40
     - All 16 streams, every port from one edge: a frame start on channel 0, a frame start and end on channels 1, 2 and 3, then a RAW8 line of 256 bytes and a frame end on channel 0. The line of every port is cut to 24 or 28 bytes with ``OVERFLOW``. An empty frame held the address generator 11 cycles.
     - serious
     - Mended in version 3.2's RTL, as R39, with frame starts queued in their port's queue.
     - ``empty_frames`` and ``empty_frames_run``, which fail on 3.1 and pass on version 3.2's RTL
   * - R41
     - R36 at the ports: frame starts on channels 1 to 3, frame starts 50, 51 and 52 on channel 0, a RAW8 line of 64 bytes on channels 0 to 2 and frame ends. The line of frame 52 is cut on every port and the line of channel 1 on port 2 is lost, lines of channels whose cameras kept the rules among them. The packer lane held a channel's next frame start in the receive FIFO until the address generator had read the last number, 15 to 20 cycles behind the other starts.
     - serious
     - Mended in version 3.2's RTL: a frame start carries its number through its port's queue, so nothing waits for the number. A long run of such frame starts on one channel, a camera error, still overflows that port's FIFO and no other.
     - ``starts_no_end`` and ``starts_no_end_run`` (fail on 3.1, pass on version 3.2's RTL); ``starts_storm`` (41 in a row, a listed miss)

Review of the address generator lanes (version 3.2)
---------------------------------------------------

One reader who had not written the change, given the requirements and the
specification, worked cases through the lanes, the per-port queues and the
buffer front, read the RTL to turn suspicions into failing cases and ran a
unit bench and scratch cases. One fault of the design came out, and two of
the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R42
     - Stream 1 binds its frame start while the three other lanes take line opens, so its frame entry write waits for the write port until five cycles after the binding, and the frame opened only at that write. ``ENABLE`` cleared and set again within those six cycles, the shortest pulse of an AXI4-Lite clear and set, is never seen, since the stop request looks at ``ENABLE`` only while the frame is open. The frame stays open with no stop while the descriptor engine has stopped, and it closes later without ``STOPPED``.
     - serious
     - The frame opens at its binding. No request of the port was taken before the frame entry write, so a stop close waited in the queue behind it. From commit fa2efa0 on there is no frame entry write (R45).
     - address generator unit bench ``stop_bind_tb`` (27 rounds with the write port held), which fails on a copy that opens the frame at the write
   * - R43
     - The specification's lane cycles left out the cycle that a read right after the lane's own context write waits, so an empty frame takes nine cycles, not eight, and a line of one beat after another five.
     - minor, text
     - Throughput and the table of lane cycles state it. Both still fit the port's packet rate.
     - By reading; ``starts_storm`` measured 9.3 cycles for a close and a start
   * - R44
     - The specification cited a case and a run record that did not exist yet, and the case script still listed the short-packet cases as misses that now pass.
     - minor, text
     - The script's list holds ``starts_storm`` alone. The run record is written with the release.
     - Case script

Traced and found to hold: a lane never reads an entry before its own write
has landed, and two lanes never share an entry; a close's record stays
stable until its answer; the record's bank is the close's slot; the answers
of a port stay in order and records to one bank three cycles apart; a line
of one beat refused before, at or after its write gives its slot back; the
stop masks; ``IDLE`` with a request queued; core reset of the lanes and
arbiters; 20 frame starts with no frame end on one port overflow no other
port; ``PACKERS`` = 3 passes the short-packet cases. ``PACKERS`` = 1
overflows them, as the Throughput section expects of one packer.

Fault of version 3.2's first RTL found at its ports
---------------------------------------------------

The RTL of commit b7fef57 was checked at its ports over a sweep of the
phase of ``rx_clk`` against ``core_clk``, since the cases run at one phase
a seed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R45
     - ``starts_no_end`` (frame starts on channels 1 to 3 of every port, frame starts 50, 51 and 52 on channel 0 with no frame end, lines on channels 0 to 2 and frame ends) in 16 runs that differ in the ``rx_clk`` period (3.188 to 3.212 ns), the clocks' start phases and the payload. Port 0's receive FIFO overflows in 9 of 16, and the line of frame 52 is cut to 28 of 64 bytes with ``OVERFLOW``. Four frame starts on channel 0 after those of channels 1 to 3 overflow in all 16. Each frame start wrote the context RAM twice and its close read the frame entry back, and the four lanes met at the RAM's write port and at the record answers of one bank.
     - serious
     - Each stream keeps its frame number, descriptor index and status address in flops, so a frame start writes the RAM once and a close reads nothing from it (commits fa2efa0 and 0e79ccb, specification, Address generator).
     - Case ``starts_no_end_phases`` (16 phases, four forms), which fails on b7fef57 at every seed (own check ``cases/on_b7fef57``) and passes on 0e79ccb

Review of the frame flops (version 3.2)
---------------------------------------

One reader who had not written the change, given the requirements, the
specification, the interface specification and the change, worked cases
through the new status write and close, and probed them with a directed
bench through ``addr_gen``, five mutants of the new logic and the
top-level cases at seeds 1 to 3. No fault of the design came out.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R46
     - The status write's select went through a second register, which held the same stream as the first at every status write (733, 741 and 731 writes compared at seeds 1 to 3), because a lane takes its next request at the end of the cycle after a binding at the earliest. 16 flops served nothing, and a mutant between the two could not be caught.
     - minor
     - The second register is gone (commit 0e79ccb).
     - Address unit bench faults ``status_early``, ``status_late`` and ``status_stream``
   * - R47
     - ``start_stop_waiting`` failed at seeds 1 to 3 ("the frame start of stream 15 was read before its STATUS read ended"): its frame start no longer waited behind the three queued starts, which now take four cycles each. The address unit bench still counted frame-entry writes, and its faults and two bench mutants named removed lines.
     - minor, tests
     - The case holds the lanes' descriptor takes with completions so that the start still waits, the unit bench counts the new meetings, and the faults and mutants were brought to the present lines.
     - The case at seeds 1 to 3; ``tests/addr/run.sh``; the bench mutants of ``make signoff``
   * - R48
     - The specification still gave the frame entry, six cycles for a frame start, and the saving of 1,400 flops as the reason for one frame context in two RAM entries, and the interface specification said that more than seven frame starts on one port overflow, while ten pass at seed 1.
     - text
     - Rewritten (specification, Throughput, Address generator and Memories; interface specification, Where requests meet).
     - By reading

Traced and found to hold: a frame start takes four cycles; a close taken in
the cycle after a binding waits one cycle and closes after the status
write; a request taken in the cycle after a binding leaves the binding's sum
as it is; the record fields come from the closing stream's flops; bindings
in quick succession never overlap a status write; a stop from three cycles
before the binding to four after gives ``STOPPED`` or a frame given up; a
core reset within three cycles of a binding leaves no frame open; the new
clock gates take ``scan_en``; the registers added (1,432) match the RTL.
Not read: the buffer front, egress and the descriptor engine beyond the
descriptor take.
