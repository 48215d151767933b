csidma releases
===============

Version 3.2
-----------

Version 3.2 of csidma is laid out but not signed off, and it is not a
release: release 3.1 stays the signed-off release. Its RTL is that of
commit 0e79ccb. It mends the overflow of the receive FIFOs by short packets
at the interface's packet spacing on several ports at once (short lines,
empty frames, and frame starts on one channel with no frame end between
them, R36 and R39 to R41), and the overflow at some phases of ``rx_clk``
that the first RTL with lanes still showed for frame starts with no frame
end (R45). It is laid out again from synthesis on the same outline. Its
ports and pins are 3.1's, so it drops into 3.1's place unchanged. ``make
signoff SIGNOFF_RECORD=1`` on a clean checkout of commit b3a2f62 (the
RTL, constraints and layout scripts of version 3.2) ended::

    SIGNOFF PASS csidma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csidma_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    checks: 286 passed, 0 failed, 3 pending

``signoff/pending`` holds three rows. The starting utilization, in both
configurations, is 60.09% of the fixed core, against the 54% that sized the
outline at RTL freeze. The lanes, the per-port request queues and the
streams' frame flops need 72,183 cells and 22,534 registers after synthesis
against 3.1's 63,641 and 19,643, and the outline is frozen. No case catches
the bench mutant of frame closes tracked per port any more. Commits after
b3a2f62 change the documents, the synthesis log excerpt in ``tools/`` and
``runs/signoff.csv`` only. The run record
Version 3.2, in ``runs/``, has the cases on 3.1 and on the first RTL with
lanes, the causes found on the way, the layout runs, the mutants and the
figures against 3.1.

What changed
~~~~~~~~~~~~

- The address generator has one lane per port. A lane serves its port's
  requests in order, a line of one beat or a line open in four cycles, a
  line end or a frame close in two and a frame start in four. The lanes
  share the descriptor take, the context RAM's two ports and the answer
  bus, each granted round robin (specification, Address generator).
- Each stream keeps its frame number, descriptor index and status address
  in flops. A frame start writes the context RAM once, with the placement,
  and a close reads nothing from it. Entry 1 of each stream in the context
  RAMs is not used.
- The buffer has a request queue of four places for each port. A frame
  start enters it with its frame number, in order with the requests of its
  frame, a line of one beat needs one request, closes are tracked per
  stream, and status records are spaced per bank. The packer lanes hold no
  frame start and keep no frame numbers.
- ``STATUS.IDLE`` also reads 0 while a request of the stream waits in its
  port's queue, and a frame start is bound about two core cycles earlier
  after its header (interface specification, Where requests meet).
- New cases: ``short_lines``, ``short_lines_sweep``, ``empty_frames``,
  ``empty_frames_run`` and ``starts_no_end_run``, which fail on 3.1 and
  pass on 3.2, ``starts_no_end_phases``, which fails on the RTL of commit
  b7fef57 and on release 2.0's and passes on 3.2, and ``starts_storm``, the listed
  miss. ``errors_length`` and ``formats`` were widened for the sign-off's
  mutants.
- Version 3.2 against 3.1 at sign-off: setup slack at func SS 34.2 ps on registers and 36.9 ps on outputs (3.1: 51.3 and 36.6), hold slack at FF 11.5 ps (9.1), core skew 48.6 ps (52.4), slew 0.269 ns at SS (0.215), IR drop 1.29% on VDD (1.28%), power 50.2 mW (49.3), SLVT 6.3% of instances (4.1%) and starting utilization 60.09% (54.37%), all from the record runs of b3a2f62 and a09f50a.

Hand-off set
~~~~~~~~~~~~

``make views`` writes the views of version 3.2 from its database into
``build/flow/views``, under the names of 1.1's set below, and the record
run's views check passed on them: 10 views, 730 LEF pins, 728 Liberty pins at SS and FF, single-cycle arcs on the seven outputs, 40 scan chains of 22,533 flops and 1,544 spare cells.

Known issues of 3.1, fixed in version 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - issue
     - what is seen on 3.1
     - sequence that avoids it on 3.1
   * - short lines on several ports at the packet spacing, for example 100
       RAW8 lines of 16 bytes on every port
     - the receive FIFOs overflow, lines are cut or dropped with
       ``OVERFLOW``
     - lines of 28 bytes or more, or one port with short lines at a time
   * - empty frames on several ports at the packet spacing, for example
       three on every port around a frame of one line
     - the line after them is cut with ``OVERFLOW``
     - at most two empty frames in a row on each port
   * - three frame starts on one channel with no frame end between them, at
       the packet spacing (R36)
     - each later start waits in the receive FIFO until the previous frame
       number has been read, and the FIFO overflows, also for the lines of
       the port's other channels
     - a camera that ends every frame it starts; the pattern is a camera
       error

Known issues of version 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - issue
     - what is seen
     - sequence that avoids it
   * - more than four frame starts in a row on one channel of every port,
       or more than seven on one port alone, with no frame end between them
       and at the packet spacing
     - each closes the open frame with ``NO_END``, and the record answers
       of the four lanes' closes go three cycles apart on one bank, so the
       port's receive FIFO can overflow, and frame starts and lines of that
       port are lost (case ``starts_storm``)
     - a camera that ends every frame it starts; the pattern is a camera
       error, and the other ports are not affected
   * - ``ENABLE`` cleared while a frame start waits, and set again before it
       is taken (R37)
     - the frame is counted in ``FRAMES_DROPPED``
     - as stated in the interface specification

Open and thin in version 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The starting utilization, 60.09% against 54%, misses the floorplan
  target (``signoff/pending``), so version 3.2 is not signed off.
- Two mutants of the sign-off's draw survive the twelve runs, both proved on cones of the RTL to change no output. The bench mutant of frame closes tracked per port is caught by no case since the frame flops, and its check is open in ``signoff/pending``. The bench mutant of the count gate of stream 5, which an earlier draw left alive, is caught by ``overrun_flags`` only through the unknown values that it writes.
- The short-packet figures of the specification (Throughput) come from
  scratch probes of the bench at seed 1 on the RTL of commit fa2efa0, and
  were not measured again after commit 0e79ccb.
- The rest of 3.1's list below stands.

Version 3.1
-----------

Version 3.1 of csidma is commit 6f685f0. It mends R33, the one frame
boundary pattern that release 3.0 still lost data on, and is laid out again
from synthesis on the same outline. Its ports and pins are 3.0's, so it
drops into 3.0's place unchanged. ``make signoff SIGNOFF_RECORD=1`` on a
clean checkout of commit a09f50a (the RTL, constraints and layout scripts
of 3.1) ended::

    SIGNOFF PASS csidma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csidma_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    checks: 279 passed, 0 failed, 0 pending

``signoff/pending`` was empty. Commits from a09f50a to 6f685f0 add the
bench mutant of the packer lane's frame-number gate, bring the mutant cone
proofs to this RTL and write the record run's figures into
``runs/signoff.csv``. They change no file of rtl/, constraints/ or flow/,
and build the same final DEF (ccdc4dea...). ``make signoff SIGNOFF_RELEASE=1
THREADS=12`` on a clean checkout of 6f685f0, with the record run's
``runs/signoff.csv``, ended with the same final DEF and every recorded
figure matched, in 85 minutes::

    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csidma_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    checks: 280 passed, 0 failed, 0 pending

The run record Release 3.1, in ``runs/``, has the trial sign-off and the
two flow faults it found, the figures against 3.0, the mutants and the
frame-boundary figures.

What changed
~~~~~~~~~~~~

- A frame start leaves the buffer front as a per-stream flag beside the
  request queue, and the front flips a per-stream start parity that every
  later request of the stream carries. The address generator serves the
  queue first, takes a waiting start ahead of a queued request whose parity
  differs, and takes the lowest waiting start when the queue is empty. It
  reads the frame number from the packer lane, which holds the channel's
  next frame start until that number is read. Frame starts on all four
  channels of every port at the packet spacing pass without overflow (R33).
- ``port_enable``'s register is clocked one buffer above its leaf instead
  of two, and the routed database's repair stage repairs hold before slew
  and checks the database after its last round.
- The ``errors`` run sends line ends with a length error that wait in the
  request queue, and ``make signoff`` runs five more bench mutants, among
  them the request queue's ``LENGTH`` bit and the packer lane's
  frame-number gate.
- Release 3.1 against 3.0 at sign-off: worst output setup 36.6 ps at SS
  (3.0: 35.8), register setup 51.3 ps (87.5), hold at shift FF 3.0 ps
  (9.5), worst slew 0.215 ns at SS (0.293), core skew 52.4 ps (70.4),
  power 49.34 mW (49.58), 63,629 cells after synthesis (62,882),
  starting utilization 54.37% (54.14%).

Hand-off set
~~~~~~~~~~~~

``make views`` writes the views of 3.1 from its database into
``build/flow/views``, under the names of 1.1's set below, and the record
run's views check passed on them: 728 port bits, 40 scan chains of 19,642
flops and 1,465 free spares.

Known issues of 3.0, fixed in 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - issue
     - what is seen
     - sequence that avoids it on 3.0
   * - frame starts on three or four channels of every port at once, at the
       packet spacing (R33)
     - the receive FIFOs overflow and the first lines are cut with
       ``OVERFLOW``
     - at most two channels of a port start frames at the same time

Known issues of 3.1
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - issue
     - what is seen
     - sequence that avoids it
   * - three frame starts on one channel with no frame end between them, at
       the packet spacing (R36)
     - each later start waits in the receive FIFO until the previous frame
       number has been read, and the FIFO overflows
     - a camera that ends every frame it starts; the pattern is a camera
       error
   * - ``ENABLE`` cleared while a frame start waits, and set again before it
       is read (R37)
     - the frame is counted in ``FRAMES_DROPPED``
     - as stated in the interface specification

Open and thin in 3.1
~~~~~~~~~~~~~~~~~~~~

- Four mutants survive the draw's twelve runs: two are proved on cones of
  the RTL, and two are seen at the ports by named cases that ``make
  signoff`` runs on them (specification, Verification). The check of the
  buffer front's filling state ends undecided.
- In the chip-level run of the timing models, hold at FF with no chip wire
  is 0.6 ps on ``axil_rvalid``.
- Of the register latencies of the run record Register latency, only the
  frame start's levels were measured again on 3.1's RTL.
- The rest of 3.0's list below stands, less its items on the mutants, the
  core skew and the release-bar run, which the items above replace.

Version 3.0
-----------

Version 3.0 of csidma is commit 9d196ca. It is a full-layer revision of
release 2.0 on the same outline, laid out again from synthesis. It adds one
input per receive port, ``csiN_sop``, on the north edge beside
``csiN_valid``, so the chip must connect it (integration notes, Receive
ports) and 3.0 does not drop into 2.0's place unchanged. Its RTL mends R29
and the three faults of release 2.0 that were found at its ports (design
review, R30 to R32), and the metal-only rehearsal of every ``make signoff``
is signed off with every check. ``make signoff SIGNOFF_RECORD=1`` on a
clean checkout of commit 0063a37 (the RTL, constraints and layout scripts
of 3.0) ended::

    SIGNOFF PASS csidma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csidma_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    checks: 274 passed, 0 failed, 0 pending

``signoff/pending`` was empty. Commits from 0063a37 to 9d196ca change
the testbench, its cases (with their lists in the case script and in ``make
signoff``'s run on release 2.0's RTL) and the documents only, and build the
same final DEF (bd4d19bf...). The run record Release 3.0, in ``runs/``, has the
layout, the figures against 2.0 and the rehearsal's sign-off, and the run
record Release 3.0's faults has the cases on 2.0 and the mends.

What changed
~~~~~~~~~~~~

- The receive ports take a packet only at a word with ``csiN_sop`` high,
  and ignore every other word outside a packet: the rest of a packet whose
  header had a double-bit error, however often ``csiN_valid`` drops, and a
  packet running when ``rx_rst_n`` is released (R31). A sop inside a long
  packet ends it as cut, with a CRC error.
- A frame close no longer holds its packer. The address generator opens
  the status chunk at the close, in the slot that the close names, and the
  record is written into its bank from the close's answer. One close is
  outstanding per port, and only the port's next frame end and the closing
  stream's next line start wait for it. The request queue keeps four places
  (R30). Frame boundaries on all four ports at the interface's packet
  spacing pass without overflow.
- While a stream's stop is due, its packer offers wait, so the frame end
  behind a stopped frame's last line cannot close the frame first (R32).
- The descriptor engine drops a read in its request register when its
  stream stops, so only the read held in egress leaves after an error or a
  stop (R29).
- The metal-only rehearsal's sign-off runs every check, with a bench patch
  for the rehearsal's ``IRQ_STATUS`` bit, the release's own layout checks
  run on the changed layout, and ``make signoff`` needs SIGNOFF PASS from
  it.
- The interface specification states what release 2.0 left to guess (lines
  with no byte to write, pad bytes, register latencies, reads after a
  stop, and more), and the review table has R29 to R35.
- Release 3.0 against 2.0 at sign-off: worst output setup 35.8 ps at SS
  (2.0: 38.2), register setup 87.5 ps (64.6), hold at FF 9.5 ps (11.4),
  worst slew 0.293 ns at SS (0.205), core skew 70.4 ps (64.6), power
  49.58 mW (49.59), 62,882 cells after synthesis by sign-off's count
  (61,966) and 62,772 at sign-off (61,867), starting utilization 54.14%
  (53.96%).

Hand-off set
~~~~~~~~~~~~

``make views`` writes the views of 3.0 from its database into
``build/flow/views``, under the names of 1.1's set below, and the record
run's views check passed on them: 728 port bits, the four ``csiN_sop``
inputs with setup and hold arcs from ``rx_clk`` in both timing models, 40
scan chains of 19,668 flops and 1,527 free spares.

Known issues of 2.0, fixed in 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - issue
     - what is seen
     - sequence that avoids it on 2.0
   * - frame ends and frame starts on all four ports at once at the
       interface's packet spacing (R30)
     - every receive FIFO overflows at each frame boundary and the first
       line of the next frame is cut with ``OVERFLOW``
     - the cameras leave at least two idle ``rx_clk`` cycles after each
       frame start and frame end, or at most two ports meet at a boundary
   * - a double-bit header error with a ``csiN_valid`` gap inside its
       payload, or a packet running when ``rx_rst_n`` is released (R31)
     - payload words after the gap are parsed as packets: false frame
       starts, frame ends and lines, and real packets swallowed
     - none at the port; the PHY adapter keeps ``csiN_valid`` high from a
       packet's header to its last word
   * - ``ENABLE`` cleared during a frame's last line, with the frame end at
       the packet spacing behind it (R32)
     - the frame end closes the frame first and the record has no
       ``STOPPED``
     - clear ``ENABLE`` outside the last line of a frame, or take the frame
       end's record as the stop
   * - an error completion while one read waits in egress and another in
       the descriptor engine (R29)
     - both reads leave; their descriptors are dropped
     - none needed

Known issues of 3.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - issue
     - what is seen
     - sequence that avoids it
   * - frame starts on three or four channels of every port at once, at the
       packet spacing (R33)
     - the receive FIFOs overflow and the first lines are cut with
       ``OVERFLOW``, as on 2.0, because each frame start holds the address
       generator for at least eight core cycles and waits in the buffer
       front for the request queue
     - at most two channels of a port start frames at the same time, or
       the camera leaves idle time after its frame starts; frame ends on all
       four channels pass

Open and thin in 3.0
~~~~~~~~~~~~~~~~~~~~

- Four mutants survive 3.0's draw: release 2.0's three, proved on cones
  of the RTL, and the hold of a port's second frame end (specification,
  Verification).
- The new cases run by name only, so the gate-level runs and the sign-off's
  mutants do not see them.
- ``make frozen-1-3`` does not apply to 3.0's four new pins.
- The core clock domain's skew reads 70.4 ps at SS, within the 80 ps cap,
  because ``port_enable``'s register is clocked early so that its
  AXI4-Lite outputs meet setup; in the chip-level run, hold at SS with no
  chip wire is 4.0 ps on those outputs.
- The run under the release bars (``SIGNOFF_RELEASE=1``) has not been made
  on 3.0.
- The rest of 2.0's list below stands, less R29.

Version 2.0
-----------

Version 2.0 of csidma is commit 623be37. It is a full-layer revision of
release 1.3 on the same outline, pins and pin order, so that it drops into
1.3's place at the chip. The RTL and testbench take releases 1.2's and
1.3's patches in (commit 649ef62) and fix the findings of the review of
release 1.3 (design review, R21 to R25), and the block is laid out again
from synthesis. ``make signoff SIGNOFF_RELEASE=1`` from a clean checkout
builds and signs off 2.0 with ``signoff/csidma.toml``, the locked limits
and the project's own checks, and rehearses a metal-only change on it. The
release run on a clean checkout of 623be37 ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: 154 passed, 0 failed, 0 pending

``signoff/pending`` was empty. The figures were compared with
``runs/signoff.csv``, which ``make signoff SIGNOFF_RECORD=1`` on a clean
checkout of commit 500b58c had written from the same final DEF
(7c1ff8db...). ``make frozen-1-3``, which builds release 1.3 from its
commit in a work tree of its own (its final DEF c55b1542... again),
compared ports, pins, pin order and outline with 1.3's final DEF: ``PASS
frozen 4 of 4 items passed``, 0 changes in each. The run record Release
2.0, in ``runs/``, has the cases, the fixes, the layout and the figures.

What changed
~~~~~~~~~~~~

- A descriptor read is offered to egress arbitration only with a
  non-posted header credit in hand, so chunks and status records pass a
  read that waits for its credit (R21). A read's turn, once its credit
  returns, is contention for the chunks ready then (interface
  specification, Where requests meet).
- The descriptor engine's ring order, sampled when the stream starts and
  reset to 1 by the core reset, also places the status records. The
  address generator's own copy is gone (R22).
- The integration notes time the six outputs that ``port_enable`` gates
  single-cycle from ``core_clk`` with the 0.8 ns budget, and keep the
  two-cycle constraint for the other AXI4-Lite pins. ``make signoff``
  checks the timing models' arcs and runs a chip-level timing of the models
  under the notes (R23).
- ``test_mode`` may change only while both resets are asserted, or at
  least 20 ``core_clk`` cycles after both are released (R24).
- The functions that releases 1.2 and 1.3 put on spare flops are ordinary
  flops on the scan chains: 40 chains of at most 497 flops, 19,657 in all.
- The spare mix is planned from what 1.2 and 1.3 took: 1,504 spares, with
  60 core, 14 control and 36 receive flops and 411 gates near the receive
  FIFOs (specification, Spare cells). The metal-only stage starts from
  release 2.0's database and is rehearsed in every ``make signoff``.
- 1,145 decap cells (1.32 pF at TT, 1.16 pF at SS), 171 of them beside the
  768 read-path cells of the buffer, where 1.1 had room for 29.
- Release 2.0 against 1.3 at sign-off: worst output setup 38.2 ps at SS
  (34.8), register setup 64.6 ps (44.1), hold at FF 11.4 ps (9.0), worst
  slew 0.205 ns at SS (0.261), power 49.59 mW (49.42), 61,966 cells after synthesis by sign-off's count (62,091) and 61,867 at sign-off (61,983).

Hand-off set
~~~~~~~~~~~~

``make views`` writes the views of 2.0 from its database into
``build/flow/views``, under the names of 1.1's set below, and the release
run's views check passed on them. The abstract's pins and size equal 1.3's.
The timing models have a single-cycle arc from ``core_clk`` for each of
the six outputs that ``port_enable`` gates. The scan chain table now holds
every functional flop, and the spare cell file lists 1,504 free spares.

Known issues of 1.0 to 1.3, fixed in 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A review of release 1.3's RTL found these in egress, the address generator
and the clocking (design review, R21 to R24).

.. list-table::
   :header-rows: 1

   * - issue
     - what is seen
     - register or integration sequence that avoids it
   * - a descriptor read that finds no non-posted header credit (R21)
     - the read still wins arbitration and holds egress until a credit
       returns, so no chunk or status record leaves meanwhile. A slow credit
       return overflows the receive FIFOs of every running port, and a
       fabric that returns non-posted credits only after its posted writes
       have drained deadlocks
     - none by registers. The fabric allots at least 32 non-posted header
       credits (one for each read tag) and returns each no later than the
       last completion of its read, so that a read never waits for a
       credit. A fabric that returns non-posted credits promptly and apart
       from posted writes avoids the deadlock but not the stall
   * - ``ENABLE`` set while a stop drains, or while the stream's refused
       line opens are served (R22)
     - the address generator keeps its previous ring size, or an unknown one
       after a core reset, while the descriptor fetch takes ``RING_SIZE``.
       Status records are then placed by the wrong size, past the status
       array when the ring shrank or over earlier records when it grew, and
       ``CONS_IDX`` and ``FRAMES_DONE`` no longer match the records
     - after clearing ``ENABLE``, read ``STATUS`` until ``IDLE`` is 1 before
       writing ``RING_SIZE``, ``PROD_IDX`` or ``ENABLE``, and set
       ``ENABLE`` only while the port sends nothing on the stream's virtual
       channel (for example before the camera starts), also for the first
       enable after every core reset. A stream restarted with its camera
       running must keep the ``RING_SIZE`` of that first enable
   * - the chip times the AXI4-Lite outputs over two ``core_clk`` cycles,
       as the integration notes of 1.0 to 1.3 said (R23)
     - ``port_enable`` rises on a ``core_clk`` edge that ``ctl_phase`` does
       not mark, so the readies can rise one cycle before a marked edge. A
       master that holds ``axil_awvalid`` and ``axil_wvalid`` high while
       ``core_rst_n`` rises still sees the readies low at the edge where the
       block takes the write, and the write is taken twice
     - time ``axil_awready``, ``axil_wready``, ``axil_arready``,
       ``axil_bvalid``, ``axil_rvalid`` and ``irq`` over one ``core_clk``
       cycle with the 0.8 ns budget, as ``ctl_phase``, and keep the
       multicycle for the other AXI4-Lite pins (integration notes of 2.0,
       which hold for 1.0 to 1.3 too). A chip that keeps the multicycle on
       all of them must hold ``axil_awvalid``, ``axil_wvalid`` and
       ``axil_arvalid`` low until 16 ``core_clk`` cycles after
       ``core_rst_n`` rises
   * - ``test_mode`` falls shortly after the resets are released in test
       mode (R24)
     - the receive side's copy of the core reset switches to its functional
       source, still asserted, and rises again for a few ``rx_clk`` edges
       while the core runs. A packet arriving then has stale FIFO entries
       read as packets, and the core and control resets rise again
     - change ``test_mode`` only while ``core_rst_n`` and ``rx_rst_n`` are
       both low, or at least 20 ``core_clk`` cycles after both have risen
       (interface specification of 2.0, Resets, which holds for 1.0 to 1.3
       too)

Known issues of 2.0
~~~~~~~~~~~~~~~~~~~

The testbenches were extended after release (run record Verification of
release 2.0, in ``runs/``), with the RTL, constraints and layout scripts of
2.0 unchanged, and a further review of 2.0's RTL found three minor points
(design review, R26 to R29). Two are now stated in the interface
specification and hold for 2.0 as built: a stop that lands while a frame
start waits for its descriptor gives the frame up without a record or a
``FRAMES_DROPPED`` count (R27), and a status record's last beat leaves in
the cycle in which ``CONS_IDX``, ``FRAMES_DONE`` and ``IRQ_STATUS`` move,
so the chip must order the block's posted writes ahead of ``irq`` and
register reads, or the driver must check the record (R28, integration
notes, Packet fabric). One is a fault of 2.0:

.. list-table::
   :header-rows: 1

   * - issue
     - what is seen
     - register sequence that avoids it
   * - an error completion stops a stream while its next read waits in
       egress and a further read of the stream waits behind it (R29)
     - both reads leave, where the interface specification allows only the
       held one; their descriptors are dropped, ``FETCH_ERROR`` holds and
       nothing is written with them
     - none needed; the stream's ring must stay readable until
       ``STATUS.IDLE``, as for any stop

Open and thin in 2.0
~~~~~~~~~~~~~~~~~~~~

- A stray completion whose header arrives in the very cycle that egress
  takes a read is still taken as the read's data, as the interface
  specification states.
- Five mutants survive release 2.0's draw (specification, Verification).
- In the chip-level timing run of the models, hold at FF with no chip wire
  is 1.0 ps on ``axil_arready``, for the reason below; the integration
  notes ask the chip for some wire on the six single-cycle outputs.
- The core clock domain's skew reads 64.6 ps at SS, within the 80 ps cap,
  because ``port_enable``'s register is clocked about 37 ps before the rest
  of the domain so that its AXI4-Lite outputs meet setup.
- The bank write arbiter can lose age order at three packers (R20), and
  ``PACKERS`` = 3 is not built.
- The rest of 1.0's list below stands.

Version 1.3
-----------

Version 1.3 of csidma is commit c0cf318. It is release 1.2 with a
second metal-only change, which fixes the four receive-path faults R16 to
R19 (known issues of 1.0 to 1.2, below). Release 1.1's frozen RTL,
testbench and scripts and release 1.2's patches are untouched: make applies
1.2's patches, then ``eco/receive_reset_rtl.patch``,
``eco/receive_reset_tb.patch`` and ``eco/stray_sweep_tb.patch`` to copies,
writes the change against release 1.2's routed netlist with
``flow/eco_receive_reset.py``, and makes it from the spares that 1.2 left
free, on 1.2's final database (``make r13-metal``). Nothing in the base
layers, pins or outline changes. ``make signoff SIGNOFF_RELEASE=1`` from a
clean checkout builds 1.1, 1.2 and 1.3 and signs off each;
``signoff/csidma_1_3.toml`` holds the same limits and a ``[frozen]`` table
against 1.2's final DEF. The release run on a clean checkout of
c0cf318 ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    checks: 354 passed, 0 failed, 0 pending

``signoff/pending`` was empty. The figures were compared with
``runs/signoff.csv``, which ``make signoff SIGNOFF_RECORD=1`` on a clean
checkout of commit 0bf729a had written from the same three final DEFs
(release 1.3's is c55b1542...). The run record Release 1.3, in ``runs/``,
has the cases, the change, the layout and the figures.

What changed
~~~~~~~~~~~~

- A receive reset alone keeps what the receive FIFO holds. The front end
  notes in the reset's first cycle whether a long packet was open, and
  writes its end with the cut flag and then the close marker behind the
  entries it had received, so that the core side delivers them in order
  before the close (interface specification, section Resets, which now
  gives the exact word at which ``rx_rst_n`` takes effect).
- The pending drop count outlasts a receive reset and rides in the marker,
  and a count with no header to carry it is written as a count-only entry
  once the FIFO has room outside a long packet, so ``PORTp_OVERFLOWS``
  counts a drop within 64 ``core_clk`` cycles after the entries ahead of it
  have left the FIFO.
- A stop close carries ``ECC`` when the stopped frame had a double-bit
  header error.
- The change took 374 spare gates, 12 spare flops (all on ``rx_clk``, every
  one that was free) and 27 spare buffers for slew, and routed 804 nets
  again. The spares were chosen for the whole change at once
  (``flow/eco_place.py``), because the nearest-first choice ran out of
  spares beside the receive FIFOs and left 64 pins over the slew limit.
  The worst slew at SS fell from 0.318 to 0.261 ns, inside the 0.29 ns
  aim again. At sign-off the worst output setup went from 34.8 to 34.8 ps
  (34.834 to 34.767), the worst register setup from 44.5 to 44.1 ps, hold
  at FF stayed 9.0 ps, wire length grew by 4.1% and power by 0.04 mW.
- Sign-off's ``frozen`` check reads 849 nets routed again and 11 cells
  added. The 45 nets beyond the stage's 804 are neighbours that the
  detailed router moved while it cleared its violations, with their
  connections unchanged. The 11 cells are spare tie-high cells that 1.2
  left with their outputs open, and the check counts a cell only once one
  of its pins is connected. They now tie 14 inputs of AOI22 spares used as
  NOR2, and 25 pins of existing cells, high. Every cell keeps its name,
  cell and place.

Hand-off set
~~~~~~~~~~~~

``make r13-views`` writes the views of 1.3 from the changed database into
``build/flow/eco_1_3/views``, under the names of 1.1's set below:
``csidma.gds``, ``csidma.lef``, ``csidma_ss.lib``, ``csidma_ff.lib``,
``csidma.v``, ``csidma_scan.txt``, ``csidma_spares.txt``, ``csidma.spef``,
``csidma_func.sdc`` and ``csidma_shift.sdc``. The release run's views
check passed on them. The abstract, pins and scan chains equal 1.2's. The
spare cell file is renewed: 518 spares used, 619 free, and ``make
r13-spares`` lists by group what 1.3 took and what is left.

Known issues of 1.0 to 1.2, fixed in 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second review of the released RTL found these in the receive path (design
review, R16 to R19).

.. list-table::
   :header-rows: 1

   * - issue
     - what is seen
     - register sequence that avoids it
   * - ``rx_rst_n`` while a receive FIFO holds entries (R16)
     - up to eight entries are lost: the rest of a cut line, its overflow end
       (``OVERFLOW`` missing from the record), or a frame end, so that a
       finished frame is closed with ``RX_RESET``; with no backlog the last
       entry written can be lost
     - none by registers; assert ``rx_rst_n`` only while the port's camera is
       stopped and, after its last frame end, posted credits have flowed for
       at least 1 us, so that the FIFO has drained
   * - ``rx_rst_n`` after packets were dropped whole (R17)
     - the drops are never counted in ``PORTp_OVERFLOWS`` and raise no
       receive-error interrupt
     - none
   * - packets dropped whole, then a quiet port (R18)
     - ``PORTp_OVERFLOWS`` counts them only when the port writes its next
       packet header
     - read ``PORTp_OVERFLOWS`` after the port's next frame start
   * - a stop (``CTRL`` = 0) after a double-bit header error in the open
       frame (R19)
     - the STOPPED record's flags lack ``ECC`` (0x40 for 0x42)
     - none; ``PORTp_ECC_DROPPED`` counts the error

Open and thin in 1.3
~~~~~~~~~~~~~~~~~~~~

- The 12 new flops (``reset_seen``, ``cut_owed`` and ``close_owed`` of each
  port) are spare flops, off the scan chains: scan tests neither their
  stuck-at faults nor the logic between them and the scanned flops.
- No ``rx_clk`` spare flop is left, and the three northern rows of spare
  groups have only buffers and flops of the other domains left, so a
  further change in the receive front ends needs new base layers.
- The bank write arbiter can lose age order at three packers when a packer
  asks again in the cycle after its grant (R20); the buffer's write stage
  never does so, and ``PACKERS`` = 3 is not built.
- A control mutant of the descriptor engine (the enter condition of the
  completion entry for tag 27, inverted) survived the testbench. It
  shows only when the read on tag 27 comes back in two or more pieces
  before the next read is issued, and in the ``completions`` run that read
  came back in one; a run with a split completion on that tag is still to
  be written.
- The rest of 1.2's list below stands, but its slew item: release 1.3's
  stage repairs slew, and 1.2's 0.318 ns pin now reads within the aim.

Version 1.2
-----------

Version 1.2 of csidma is commit 5439f0a. It is release 1.1 with a
metal-only change that fixes three faults (known issues below). The frozen RTL, testbench and layout
scripts of 1.1 are untouched: make applies ``eco/stop_restart_rtl.patch``
and ``eco/stop_restart_tb.patch`` to copies, synthesizes the patched RTL,
works out the difference against 1.1's routed netlist and makes it from
1.1's spare cells (``make eco-metal``). Nothing in the base layers, pins or
outline changes. ``make signoff SIGNOFF_RELEASE=1`` from a clean checkout
builds 1.1, signs it off, makes the change and signs it off with
``signoff/csidma_eco.toml``, which holds the same limits and a ``[frozen]``
table against 1.1's final DEF. The release run on a clean checkout of
5439f0a ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    checks: 235 passed, 0 failed, 0 pending

``signoff/pending`` was empty. The figures were compared with
``runs/signoff.csv``, which ``make signoff SIGNOFF_RECORD=1`` on a clean
checkout of commit 34edf30 had written from the same two final DEFs. The
run record Release 1.2, in ``runs/``, has the runs, the cases and the
figures.

What changed
~~~~~~~~~~~~

- ``ENABLE`` set again before a stop has drained now waits for the drain:
  the stream starts, with ``CONS_IDX`` and its fetch index at zero, only
  after the stopped frame's status record is written and its reads are
  back (interface specification, section Enabling and stopping a stream).
- A stop closes the open frame with ``STOPPED`` however soon ``ENABLE`` is
  set again.
- A completion for the tag of the read that egress still holds for a
  non-posted credit is dropped as a stray and counted in
  ``BAD_COMPLETIONS``.
- The change took 103 spare cells (102 gates and one flop) and 2 spare
  buffers for setup, 105 of the 1,137, and routed 254 nets again (259 by
  sign-off's ``frozen`` check, which also counts five neighbouring nets
  that the detailed router moved, with their connections unchanged). Slack
  and clock insertion and skew moved by 0.4 ps at most, and power by
  8 uW; the worst slew at SS rose from 0.260 to 0.318 ns, at a spare
  gate's input.
- The metal-only stage itself: the patch is mended where the logic
  changed, spares are chosen by the slack of the pins that they serve, and
  the stage repairs setup from spare buffers as well as hold
  (``make eco-setup-test``). The rehearsal's testbench is gone.

Hand-off set
~~~~~~~~~~~~

``make eco-views`` writes the views of 1.2 from the changed database into
``build/flow/eco_metal/views``, under the names of 1.1's set below:
``csidma.gds``, ``csidma.lef``, ``csidma_ss.lib``, ``csidma_ff.lib``,
``csidma.v``, ``csidma_scan.txt``, ``csidma_spares.txt``, ``csidma.spef``,
``csidma_func.sdc`` and ``csidma_shift.sdc``. The release run's views
check passed on them. The abstract, pins and scan chains equal 1.1's. The
spare cell file now marks each spare free or used and counts the free
ones by group and cell, so that a later change sees what 1.2 took.

Known issues of 1.0 and 1.1, fixed in 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - issue
     - what is seen
     - register sequence that avoids it
   * - ``ENABLE`` set again while the stopped frame's status record still
       waits (R13)
     - ``CONS_IDX`` counts that record into the new run and runs one ahead,
       so the driver takes back a descriptor before its frame is written
     - after clearing ``ENABLE``, read ``STATUS`` until ``IDLE`` is 1, then
       write ``PROD_IDX`` and set ``ENABLE``
   * - ``ENABLE`` cleared and set again inside a line (R14)
     - the open frame is never closed with ``STOPPED``; the old frame goes
       on into its old buffer while the stream restarts at index 0
     - the same: wait for ``STATUS.IDLE`` before setting ``ENABLE`` again
   * - a stray completion for the tag of a read that waits for a
       non-posted credit (R15)
     - it is taken as that read's descriptors
     - none; a fabric that keeps to the protocol never sends one

Open and thin in 1.2
~~~~~~~~~~~~~~~~~~~~

- The stray-completion register is a spare flop, off the scan chains.
- A stray whose header arrives in the very cycle that egress takes the read
  is still taken as the read's data.
- The metal-only stage starts from 1.1's database only, so a later change
  is worked out again together with 1.2's patch, and may take other spares.
- The rest of 1.1's list below stands, apart from its first item: the stage
  now repairs setup too.

Version 1.1
-----------

Version 1.1 of csidma is commit 471afc0. It keeps the frozen RTL of
commit ca33714 and the outline of release 1.0, and adds spare cells and
decap to the base layers, so that a fix found later can be taken as a
metal-only change, and the stage that makes such a change. It was signed
off by ``make signoff SIGNOFF_RELEASE=1`` from a clean checkout of that
commit. The run ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: 129 passed, 0 failed, 0 pending

``signoff/pending`` was empty. The run's figures were compared with
``runs/signoff.csv``, which ``make signoff SIGNOFF_RECORD=1`` on a clean
checkout of commit 668b921 had written from the same final DEF. A first
release run, on commit 3f8bedb before the metal-only stage could repair
hold, had passed as well. The runs and what each figure did since 1.0 are
in the run record Sign-off 6: release 1.1, in ``runs/``.

What is new
~~~~~~~~~~~

- 1,137 spare cells in 35 groups, 1.41% of the cell instances, every cell
  within 20.9 um of a group (csidma specification, section Spare cells).
  Their inputs are tied low, and the spare flops hang on their domains'
  clock trees, off the scan chains.
- 919 DECAPx2 cells beside the clock tree and the buffer read path, placed
  before detailed routing, 1.06 pF at TT (section Decap).
- ``make eco-metal``, ``eco-signoff`` and ``eco-bench``: a metal-only change
  from an RTL patch, built from the spares alone, with its own sign-off
  configuration (``signoff/csidma_eco.toml``) and testbench. It was
  rehearsed on a new ``IRQ_STATUS`` bit kept in ``tests/cases/eco``, and
  frozen, equiv, rtl, slack, electrical, routing and drc all passed on the
  changed layout (run record Metal-only change, rehearsed on release 1.1, in ``runs/``). The csidma
  integration notes (section Metal-only changes) say how to take a real fix
  through the stage.

Hand-off set
~~~~~~~~~~~~

The views of 1.0, built again from the 1.1 layout by the release run, and
one more. The netlist now holds the spare cells, and leaves out the decap
cells as it leaves out taps and fill.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``csidma.gds``, ``csidma.lef``, ``csidma_ss.lib``, ``csidma_ff.lib``,
       ``csidma.v``, ``csidma_scan.txt``, ``csidma.spef``,
       ``csidma_func.sdc``, ``csidma_shift.sdc``
     - as for 1.0, below
   * - ``csidma_spares.txt``
     - the spare cells: each group's centre, and each spare's instance,
       cell, origin, group and clock domain
   * - ``flow/cell_list.tcl``
     - the script that derives the approved cell list from the installed kit

Open and thin in 1.1
~~~~~~~~~~~~~~~~~~~~

- The metal-only stage repairs hold from spare buffers but not setup. A
  path that a change makes too slow needs a spare buffer written into the
  patch by hand.
- The spare flops are not on the scan chains.
- The read-path cells in the buffer lanes got few decaps (29 for 768 cells),
  because the lane channels have no free sites.
- Hold at FF is 9.0 ps in both modes. The setup margin of the worst register
  path fell from 116.0 to 44.6 ps with the new clock clustering.
- The rest of the list of 1.0 below stands.

Version 1.0
-----------

Version 1.0 of csidma is commit 8c261c4. It is the camera ingest bridge at
full size (two packers, 12 SRAM macros, 61,816 cells after synthesis), with
the RTL frozen at commit ca33714, routed in ASAP7 in the outline fixed at RTL
freeze, and signed off by ``make signoff SIGNOFF_RELEASE=1`` from a clean
checkout of that commit. The run ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: 113 passed, 0 failed, 0 pending

``signoff/pending`` was empty. Its figures were compared with
``runs/signoff.csv``, which a ``--record`` run on the same RTL, flow and
layout (commit c539afc) had written. Both runs are recorded in the run
record Sign-off 5: release 1.0, in ``runs/``.

Hand-off set
~~~~~~~~~~~~

Every view comes from the one build of that run. ``make views`` writes them
into ``build/flow/views``, and the csidma integration notes (section
Hand-off views) describe each one. The views check of ``make signoff``
passed on them (12 items).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner and mode
   * - ``csidma.gds``
     - routed layout, merged with the kit's cell layouts. The SRAM macros
       stay empty cells, because the kit ships no layout for them.
     - 
   * - ``csidma.lef``
     - abstract with the outline, signal pins, supply pins on M8 and M9 and
       obstructions
     - 
   * - ``csidma_ss.lib``
     - timing model
     - SS (0.63 V, 100 C), functional
   * - ``csidma_ff.lib``
     - timing model
     - FF, functional
   * - ``csidma.v``
     - routed, scan-inserted netlist, 40 chains
     - 
   * - ``csidma_scan.txt``
     - scan chains with their ports, domain, shift clock, length, inversions
       and flops in shift order
     - shift
   * - ``csidma.spef``
     - parasitics of the routed layout, one extraction for both corners
     - 
   * - ``csidma_func.sdc``, ``csidma_shift.sdc``
     - the block's constraints with the port budgets resolved on this layout
     - functional and shift
   * - ``flow/cell_list.tcl``
     - the script that derives the approved cell list from the installed
       kit (``make cells``)
     - 

Figures that rest on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM macros have typical timing views only, derated by 1.45 late at SS
and 0.75 early at FF, and their power is the kit's stand-in Liberty with the
specification's per-macro estimates for the drop. Every figure that touches
them is therefore an estimate: setup and hold on paths to and from the
macros, the power on the workload (49.6 mW, of which the macros 36.0 mW),
and the static drop (1.29% VDD, 1.07% VSS). The README says so below its
table of results.

Differences from the planned design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - planned
     - release 1.0
     - reason
   * - about 48,000 cells
     - 61,816 after synthesis, 61,713 at sign-off's count (buffers and ties
       aside), 80,739 placed instances with the clock tree, repair and hold
       cells
     - Per-stream state needs 19,748 registers against the 12,000 planned
       (the address generator's chunk table and counts, the per-stream
       configuration and counters, the descriptor engine's ring state). A
       third packer adds cells and one packer can't carry four RAW10 ports,
       so nothing was cut or padded.
   * - context RAMs hold the active and the next frame's context
     - they hold one frame's next-line placement and frame identity in two
       entries a stream
     - A second frame context is never live here, because a frame start
       closes the open frame (csidma specification, section Address
       generator).

Open and thin
~~~~~~~~~~~~~

- Mutants: 26 of 30 over all modules and 19 of 20 in control logic are
  caught, above both bars. Five survive, none of which a run could show at
  a port. The receive reset's core-side select held at 1 is proved
  invisible outside test mode (``make mutant-proofs``). For the other four
  (a counter's reset in ``csr_event_counter``, a frame-number gate in
  ``csi_packer_lane``, the dword 7 placement in ``csi_beat_builder`` and the
  buffer's entry state in ``wcb_front``) the equivalence checker found no
  proof within its budget, so they stand as undecided. The csidma
  specification (section Verification) gives the reason each is believed
  invisible.
- Thin margins: hold at FF is 7.8 ps in shift (a ``fab_rx_data`` input) and
  9.7 ps in func. The ECO stage added 1,838 hold cells to reach them.
- Every figure that touches an SRAM macro is an estimate (typical-only
  views, stand-in Liberty power).
- Checks with a limited reach: the DRC deck ran on 52 of the die's 260
  windows, the kit has no LVS deck (the GDS's metal and vias were traced to
  the cells' pins, with no device extraction) and no antenna rules, and the
  macros are black boxes in the GDS because the kit ships no layout for
  them. One set of RC rules serves both corners.
- In zero-delay simulation the control domain sees core flops that change
  on a ``ctl_clk`` edge one cycle early, because ``ctl_clk`` comes from a
  flop. The status levels are harmless, and the reset release avoids those
  edges. The reset assertion does not. In one phase of the divider,
  ``port_enable`` falls and the control reset rises on the last ``ctl_clk``
  rising edge before the clock stops, so simulation refuses an AXI4-Lite
  handshake on that edge that the silicon takes (csidma specification,
  section Resets). This has no lasting effect, because the control domain
  is cleared again at release.

Rebuilding a release
~~~~~~~~~~~~~~~~~~~~

Each release builds from a clean checkout of its own commit, with the tools
of the tools notes installed, and ``make signoff SIGNOFF_RELEASE=1
THREADS=8`` signs it off again with the runs/signoff.csv of that commit:

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what ``make signoff`` builds there
   * - 3.1
     - 6f685f0
     - the release and its metal-only rehearsal, signed off with every check
   * - 3.0
     - 9d196ca
     - the release and its metal-only rehearsal, signed off with every check
   * - 2.0
     - 623be37
     - the release and its metal-only rehearsal
   * - 1.3
     - c0cf318
     - releases 1.1, 1.2 and 1.3 (``make r13-metal r13-views`` for 1.3 alone)
   * - 1.2
     - 5439f0a
     - releases 1.1 and 1.2 (``make eco-metal eco-views`` for 1.2 alone)
   * - 1.1
     - 471afc0
     - release 1.1 and its metal-only rehearsal
   * - 1.0
     - 8c261c4
     - release 1.0

``make picture`` draws the layout. On 8 threads release 2.0's flow takes
about 8 minutes, and ``make signoff`` about an hour with the own checks and
the rehearsal (run record Release 2.0). The record run and the release run
build the same layout at 8 threads, so the figures repeat. Without
``SIGNOFF_RECORD=1`` the record check compares the run with
``runs/signoff.csv``.
