Version 3.2: one address generator lane a port, and the frame flops
====================================================================

Release 3.1 still overflowed the receive FIFOs when short packets followed
each other at the interface's packet spacing on several ports: short lines,
empty frames and frame starts on one channel with no frame end between them
(R36). The cause was the address generator, which took one request or frame
start at a time and served it to the end, 8 core cycles a line and 11 an
empty frame, while four ports can bring a line every 2.4 core cycles or a
frame event every 1.6. Version 3.2 gives each port its own lane in the
address generator, a request queue of its own in the buffer, and a frame
start that travels through that queue with its number (specification,
Throughput and Address generator). The ports are 3.1's. The block was laid
out again from synthesis on the frozen outline.

A check of that RTL (commit b7fef57) at its ports then showed that three
frame starts on one channel with no frame end still overflowed a receive
FIFO at 9 of 16 phases of ``rx_clk`` against ``core_clk``, while the case
``starts_no_end`` had passed at the one phase that each seed gives. From
commit fa2efa0 on, each stream keeps its frame's identity in flops, and a
frame start writes the context RAM once (section "The phase fault" below).
Version 3.2 is laid out but not signed off: its starting utilization is
60.09% against the 54% of the frozen outline.

The runs were made from 2026-12-28 to 2026-12-30: the cases on release
3.1's RTL and on the new RTL, flow runs in a work build as the RTL settled,
trial sign-offs of the timing and layout checks, sign-off bench runs with
their mutant draws, a record run on a clean checkout of commit bbf89d9 and
one of b7fef57, the phase sweep on b7fef57 and on the mended RTL, and the
record run of commit b3a2f62.

Cases on release 3.1
--------------------

Five new cases send short packets on every port at the packet spacing, all
four ports from one ``rx_clk`` edge with one idle cycle between packets. On
release 3.1's RTL (commit a09f50a) with the present testbench, every one
fails at seeds 1, 2 and 3, as does ``starts_no_end`` (R36). Each passes at
the three seeds on 3.2:

.. list-table:: First errors on release 3.1's RTL, seed 1
   :header-rows: 1

   * - case
     - first error on 3.1
   * - ``short_lines``
     - write at 0x200040100 of 4 bytes in line 4 of frame 2 of stream 8 (descriptor 0, number 302, buffer 0x200040000) should end at line offset 16
   * - ``short_lines_sweep``
     - line 6 of frame 2 of stream 8 (descriptor 0, number 302, buffer 0x200060000): byte 0 is 0x09, expected 0xd7 (write at 0x200060180)
   * - ``empty_frames``
     - write at 0x200280000 of 28 bytes in line 0 of frame 1 of stream 4 (descriptor 0, number 504, buffer 0x200280000) should end at line offset 256
   * - ``empty_frames_run``
     - the same write, which should end at line offset 64
   * - ``starts_no_end``
     - write at 0x20003a000 of 20 bytes in line 0 of frame 19 of stream 12 (descriptor 2, number 52, buffer 0x20003a000) should end at line offset 64
   * - ``starts_no_end_run``
     - write at 0x20007c000 of 20 bytes in line 0 of frame 19 of stream 12 (descriptor 2, number 602, buffer 0x20007c000) should end at line offset 64

``short_lines`` is 100 RAW8 lines of 16 bytes on channel 0 of every port,
``short_lines_sweep`` 200 lines at each word count from 1 to 28,
``empty_frames`` three empty frames around a line of 256 bytes (eight
rounds with 64 bytes in ``empty_frames_run``), and ``starts_no_end_run``
four rounds of ``starts_no_end``. ``make signoff`` runs every case on
release 2.0's RTL too, where these fail at every seed as well.

Lanes, and what they still left
-------------------------------

The first RTL with lanes (commit 5473e34) served a port's requests in 2 to
6 cycles and passed ``starts_no_end``, but ``starts_no_end_run`` still
overflowed. Traces of that case showed four causes, each a wait that the
lanes had not removed:

- A packer lane held a channel's next frame start in the receive FIFO until
  the address generator had read the previous frame number, 15 to 20 core
  cycles. The frame start now carries its number through the port's request
  queue, so the hold, the start flags and the start parity are gone.
- A buffer front end had one close outstanding a port, so a second frame
  end waited for the first close's answer. Closes are tracked per stream.
- A lane waited for its answer's grant on the shared answer bus before
  taking its next request. It now keeps a close's record in a register of
  its own.
- Status records were spaced three cycles apart over both banks, for the
  bank write arbitration. They are now spaced per bank.

With these (commit 3757f93) every case passed at seeds 1 to 3 except
``start_stop_waiting``, whose stop was meant to land while a frame start
waited behind the starts of other streams, which no longer happens. The
case now stops a frame start that waits in its port's full request queue
(commit d823841). ``starts_storm``, a run of 41 frame starts on one channel
of every port, overflows, and it is the one listed miss (specification,
Throughput).

Layout
------

.. list-table:: Flow runs in the work build (flow's own figures, func SS setup and worst hold)
   :header-rows: 1

   * - run
     - cells / registers after synthesis
     - starting utilization
     - detailed route
     - final, after the routed repair stage
   * - lanes with each stream's placement in flops (3757f93)
     - 75,996 / 23,158
     - 61.60%
     - -33.9 / 10.6 ps, the AXI4-Lite outputs
     - 11.4 / 9.4 ps
   * - placement back in the context RAM (1ac2f9c)
     - 70,370 / 21,374
     - 58.40%
     - 5.4 / 6.7 ps
     - 16.5 / 5.7 ps
   * - a frame opened at its binding (0aa98d9)
     - 70,370 / 21,374
     - 58.40%
     - 7.4 / -3.5 ps
     - 14.7 / 4.0 ps
   * - no frame-number registers in the packer lanes (ad568ec)
     - 70,140 / 21,118
     - 58.03%
     - -0.1 / 11.5 ps
     - 16.6 / 5.6 ps
   * - spare cells held in place after legalizing (d5310d3)
     - 70,140 / 21,118
     - 58.03%
     - 3.8 / 8.3 ps
     - 12.5 / 9.2 ps

The lanes first kept each stream's placement (next line base, room left,
exhausted) in 1,392 flops, while half of the context RAM's 32 entries stood
empty. It went back to the stream's even entry, read in the cycle that a
lane takes the request, and the counts are read in place from the stream's
flops. That saved 5,626 cells and 3.2 points of utilization.

The sign-off's mutant draw then showed that the packer lanes' frame-number
registers (four a port, 16 bits each) reached only frame-end tokens, whose
number the buffer never sends, since a frame start now takes its own number
to the address generator. The 256 flops and 16 clock gates went (commit
ad568ec).

The starting utilization is 58.03% against the 54% that sized the outline
at RTL freeze (release 3.1: 54.37%). The lanes and the per-port request
queues add 6,500 cells and 1,475 registers to 3.1's 63,641 and 19,643, and
the outline is fixed. The floorplan check fails on it, and the item stands
in ``signoff/pending`` with its figure. Placement, routing and timing
closed at this density with no change to the flow.

Review of the lanes
-------------------

The review of the lanes (design review R42 to R44) found one fault in the
RTL. A frame opened only when its frame entry was written, and that write
could wait up to five cycles for the context RAM's port behind the other
lanes' writes, so ``ENABLE`` cleared and set again in that window was
never seen. The frame now opens at its binding (commit 0aa98d9), and the
address generator's unit bench holds the write port for 27 rounds
(``stop_bind_tb``), which fails on a copy that opens the frame at the
write. R43 and R44 were faults of the documents.

Mutants
-------

The first landing of the new RTL failed in CI on the sign-off's mutant
draw, 25 of 30 caught (83.3%, at least 85):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1381 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 5 (all): rtl/csi_packer_lane.v:390: 'channel == slot' stuck at 1 in 'frame_start_taken && channel == slot', ...
           note: survivor 12 (all): rtl/wcb_front.v:236: u_wcb.g_front[0].u_front.offer_stream_hit[7] stuck at 0 in 'offer_stream_hit[i] & hold_end[i]', ...
           note: survivor 24 (all): rtl/addr_stream_regs.v:65: bit 15 of 'stride_all[i*27 +: 27] & {27{stride_select[i]}}' stuck at 0, ...

Three runs got better cases. The ``errors`` run's case ``errors_length``
sends frame ends and starts of every channel at the packet spacing, in
three phases, and catches the frame-end hold of stream 7 and the late line
check of port 1's lane. The ``formats`` run ends with two frames at strides
0xAAAAAAA0 and 0x55555560 on a stream of each port, which set every stride
bit between them. ``make signoff`` runs each of these on a copy of the RTL
with its mutant (``tests/cases/bench_mutants``), beside the six bench
mutants of 3.1 that no longer applied, remade on the lanes, and new ones for
a lane that reads right after its own write and for closes tracked per port.

The frame-number gate of port 1, channel 1 was seen to change no output,
and the reason was dead logic, not a weak test: those registers reached
only frame-end tokens. They were removed (commit ad568ec), and the next
draw (``signoff run signoff/csidma.toml --only
lock,design,bench,coverage,mutants`` on ad568ec) passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1691 s
           note: survivor 2 (all): rtl/csr_event_counter.v:28: '~reset' stuck at 1, in the logic of u_csr_counters.stream_count[8].u_frames_dropped.count
           note: survivor 5 (all): rtl/csi_packer_lane.v:278: 'format == FORMAT_RAW8' stuck at 0 in 'unpack && format == FORMAT_RAW8', ... g_packer[1].u_packer.g_lane[0].u_lane.emit_number
           note: survivor 6 (all): rtl/csi_beat_builder.v:129: 'fill[2:0] + 3'd1 == position' stuck at 1, ... g_dword[7].second_here
           note: survivor 97 (control): rtl/addr_stream_regs.v:44: u_addr_gen.g_lane[1].u_lane.u_streams.count_write stuck at 1 in 'count_write & write_select[s]', ...

That is 27 of 30 over all modules and 19 of 20 in control, with one and
two more proved equivalent. The new survivor 5 halves an unpacked RAW8
line's length in memory on port 2, and no run had such a line near a
buffer's end. The ``formats`` run now sends three unpacked RAW8 lines of
100 bytes (200 in memory) on ports 0, 2 and 3 into a buffer of 640 bytes at
a stride of 256, whose third line must be dropped with ``OVERRUN``. On a
copy with the mutant the run fails at seeds 1, 2 and 3 with "write at ...
of 200 bytes runs past the buffer end ... of frame 8 of stream 10"
(commit da47423, bench mutant ``csi_packer_lane_raw8_length``).

Spare cells and the metal-only stage
------------------------------------

The first record run (``make signoff SIGNOFF_RECORD=1`` on bbf89d9) was
stopped once its own checks had ended with four failures outside
``signoff/pending``, among them:

.. code-block:: text

   FAIL views/spares/reach 90237 cells, farthest 31.8 um from a group (u_egress.fab_tx_data\[180\]$_SDFF_PP0_), limit 25 um
   FAIL eco/stage see build/flow/checks/eco.log
   FAIL eco/setup_repair see build/flow/checks/eco_setup_test.log

A fourth, the bench mutant of the stride bit killed at no seed, came from
the three frames that the ``formats`` run had just gained, which moved its
first error from frame 18 of stream 9 to frame 21. Its expected text now
leaves out the frame's place in the run (commit 504c85f).

The spare groups had left their places. Group 20, placed at (185.6, 60.4)
um in the fabric-port strip, sat at (191.2, 16.5) um after the clock tree
stage, and every other group had moved too, up to 44 um, while the stage's
own legalizing moved no cell more than 0.5 um. On release 3.1 the groups
kept their places through that stage. The tree's repairs moved the spares,
which were marked dont_touch but placed, not firm. The place stage now
marks every spare cell FIRM once it is legal (commit d5310d3). In the work
build the groups keep their places, every cell is within 18.7 um of a group,
and the final slack is 12.5 ps setup at func SS and 9.2 ps hold at FF.

The metal-only rehearsal then failed in two ways of its own. Its change
hangs a spare inverter 14.8 um from a NOR4xp25 of the release, on that
gate's net, which went to 307.5 ps of slew against the stage's 265 ps aim.
The slew repair buffered only loads more than a group pitch away, so it
found none. It now counts a change's spares among the loads that a buffer
takes over (commit 7f5dffa), but the nearest free spare buffer stands in the
inverter's own group, 14.2 um from the gate, and the net stays at
283.2 ps. A metal-only change cannot size the gate, and the flow's aim is
290 ps, the sign-off's limit 320 ps. The stage's slew result is now a check
of its own, ``eco/slew``, and stays open in ``signoff/pending`` (commit
b7fef57).

The hold repair test raises the stage's hold margin so that the repair must
act. Its 25 ps had been set for a new core flop that started at -4.7 ps on
3.1. On 3.2 that flop starts at -12.1 ps at FF, and three spare buffers
(its three rounds) take it to about 22 ps, so the test is at 15 ps now. The
setup repair test, which had found no spare buffer beside the drivers of
its short paths while the groups were scattered, puts two spare buffers on
them in its first round with the groups in place.

A record run on a clean checkout of b7fef57 (``make signoff
SIGNOFF_RECORD=1``) ended with the rehearsal's sign-off passed and the own
checks at 283 passed, 0 failed and 3 pending: the starting utilization in
both configurations and ``eco/slew``. Its figures were not committed,
because the phase fault below needed new RTL.

The phase fault
---------------

Case ``starts_no_end`` sends frame starts on channels 1 to 3 of every port,
then frame starts 50, 51 and 52 on channel 0 with no frame end between
them, then RAW8 lines of 64 bytes on channels 0 to 2 and the frame ends,
all four ports from one ``rx_clk`` edge at the packet spacing. It passed
at the one phase of ``rx_clk`` against ``core_clk`` that each seed gives.
Runs of it that differ only in the ``rx_clk`` period (3.188 to 3.212 ns),
the start phases of the two clocks and the payload filled port 0's receive
FIFO at about half of the phases on b7fef57: the line of frame 52 was cut
to 28 of its 64 bytes with ``OVERFLOW``. Four such frame starts after those
of channels 1 to 3 overflowed at every phase (table below).

Port 0's lane waited on two resources that all four lanes share:

- Each frame start wrote the context RAM twice, the placement at the
  binding and the frame entry (status address, frame number, descriptor
  index) two cycles later. The frame entry write asked for the RAM's one
  write port while the other lanes wrote theirs, so a frame start took 8 to
  10 cycles instead of 6.
- The close of frame 50 read the frame entry back, and its answer, which
  carries the status record, waited for the answers of the other lanes,
  since answers with a record for one bank go at least three cycles apart.
  The close of frame 51, and frame start 52 behind it, waited for that
  answer, while the line's payload filled the FIFO.

How long port 0's lane waited depended on where the other lanes' writes and
answers fell, and so on the phase. From commit fa2efa0 on, the frame number
and descriptor index are written into the stream's flops at the binding,
and the status address two cycles later from the lane's adder, while the
lane already serves its next request. A frame start takes four cycles and
writes the RAM once, and a close reads nothing from it, so it goes on as
soon as the lane's last answer is granted. Commit 0e79ccb drops a second
select register that the review of the change found to hold the same
stream as the first at every status write. The bank spacing of the record
answers stays, and it is what a long run of such frame starts on every
port now meets first.

The new case ``starts_no_end_phases`` runs the pattern at 16 phases and
periods in each of four forms, and passes only if every round passes:

.. list-table:: Rounds of ``starts_no_end_phases`` passed, of 16 each
   :header-rows: 1

   * - RTL, seed
     - ``three``
     - ``four``
     - ``four_alone``
     - ``seven_alone``
   * - b7fef57, seed 1
     - 8
     - 0
     - 11
     - 16
   * - b7fef57, seed 2
     - 10
     - 0
     - 14
     - 16
   * - b7fef57, seed 3
     - 9
     - 0
     - 12
     - 16
   * - 0e79ccb, seeds 1, 2 and 3
     - 16
     - 16
     - 16
     - 16

``three`` is the pattern above, ``four`` the same with four frame starts on
channel 0, ``four_alone`` four frame starts, the line and the frame end on
channel 0 only, and ``seven_alone`` seven frame starts on port 0 with the
other ports quiet. Each round starts from a power-on reset, sets ``rx_clk``
while ``rx_rst_n`` is low, to a period from 3.188 to 3.212 ns and a phase
that steps by 7/16 of the core period, and checks the phase reached to
within 0.1 ns. The b7fef57 rows are from the own check
``cases/on_b7fef57`` of the record run of commit b3a2f62, the 0e79ccb row
from the case script on commit ba58799 and from the record run's
``cases/all``, which passes only if every round passes. On release 2.0's
RTL the case fails at every seed (``cases/on_2_0`` of the record run), and
no round passed in a run of the case script there. The phase is set at the edge
where the cameras start and drifts during a round's 100 or so ``rx_clk``
cycles by a fixed amount for each period.

``make signoff`` runs it on the RTL of b7fef57, where it must fail at every
seed (own check ``cases/on_b7fef57``), and on release 2.0's RTL with the
other cases of faults mended since 2.0.

Scratch probes of the testbench (a watch of the FIFO's write-side count,
the packers' held offers and port 0's bindings, added to a copy of the bench
and not kept) gave these figures at seed 1 on both RTLs. The shortened storm
is ``starts_storm`` with fewer frame starts on channel 0, after a frame
start and a RAW8 line of 64 bytes on channel 1.

.. list-table:: Frame starts with no frame end, seed 1
   :header-rows: 1

   * - pattern
     - b7fef57
     - 0e79ccb
   * - ``starts_no_end_run``: longest packer hold, most words in a FIFO
     - 12 cycles, 6 words
     - 8 cycles, 5 words
   * - storm of four frame starts on every port: most words in a FIFO
     - 6, passes
     - 6, passes
   * - storm of five on every port
     - overflows
     - overflows
   * - storm on port 0 alone
     - nine pass, ten overflow
     - ten pass, eleven overflow, twelve pass
   * - spacing of port 0's bindings in the storm, alone and on every port
     - 9.0 and 12.3 cycles
     - 8.0 and 11.7 cycles

On every port the bindings are spaced by the record answers of the four
lanes' closes, which share a bank, so four frame starts in a row is still
the most that every port takes at once. ``starts_storm`` (41 in a row)
stays the listed miss, with the same first error at seeds 1 to 3, for
example "status record of frame 37 of stream 4 (descriptor 8, number 808,
buffer 0x200064000): frame number 809".

Layout of the frame flops
-------------------------

.. list-table:: Flow runs in the work build (flow's own figures, ps)
   :header-rows: 1

   * - run
     - cells / registers after synthesis
     - starting utilization
     - placed setup
     - detailed route setup / hold
     - final setup / hold, func SS, and hold FF
   * - frame flops (fa2efa0)
     - 72,256 / 22,550
     - 60.16%
     - -15.6
     - 6.7 / 11.2
     - 15.2 / 7.0, 10.9
   * - one select register fewer (0e79ccb)
     - 72,183 / 22,534
     - 60.09%
     - -33.5
     - -1.1 / 3.5
     - 10.6 / 11.4, 12.4

Placement, clock tree and routing needed no change of the flow, and global
routing had no overflow. The placed setup miss of 0e79ccb is the flow's
timing before the tree is built and repaired, and the tree stage ended at
2.4 ps. A trial sign-off of that work build (``signoff run
signoff/csidma.toml --only slack,electrical,clocks``) passed 36 of 36 slack
items, 13 of 13 electrical and 19 of 19 clock items, with 34.2 ps setup and
11.1 ps hold.

A ``make signoff SIGNOFF_RECORD=1`` on a clean checkout of fa2efa0 built
the work build's final DEF again (538c5f5d...) and showed which of the
project's own checks the change had broken: the address unit bench, whose
meeting check still counted frame-entry writes, and whose faults named
removed lines; ``start_stop_waiting``, which fails at seeds 1 to 3 with
"bench: the frame start of stream 15 was read before its STATUS read
ended", because its frame start no longer waited long enough for the stop
to land; and seven bench mutants whose patches no longer applied or were no
longer caught. Every layout check passed but the starting utilization.

The tests were brought to the new RTL, each by someone other than the
RTL's author:

- ``start_stop_waiting`` restarts the quiet port's four streams first with
  eight descriptors each, whose reads the fabric holds and releases as the
  last frame start ahead of the stopped stream's reaches the port. Their
  completions go first on the descriptor memory, so the lanes' descriptor
  takes wait and the start still waits in the queue when the stop lands
  (commit ba58799). It passes at seeds 1 to 3 and still fails on release
  2.0's RTL.
- The address unit bench counts the meetings that exist now (bindings and
  line advances against the other lanes' writes and reads, status
  addresses written behind the next request, closes taken before theirs),
  and its faults were re-aimed at the present lines, with new ones for the
  status address written early, late or to another stream, a close that
  does not wait for it, the frame and index selects, and the count gate of
  sign-off survivor 99. ``tests/addr/run.sh`` passes with its 3 benches and
  30 faults.
- The bench mutants were brought to the present lines. The mutant of a
  close's read right after the lane's own write named removed logic and
  was replaced by one of a close that does not wait for its status address
  (``empty_frames_run`` catches it) and one of the status address written
  to another stream (``boundary_starts``). Sign-off survivor 99, the count
  gate of stream 5 held open, got the case ``overrun_flags``, which fails
  on it through the unknown values that the open gate writes from the
  request queue, not through the wrong flags that the address unit bench
  shows.
- The mutant of closes tracked per port (``wcb_front_close_per_port``) is
  caught by no case any more: a close is answered before a port's frame
  ends and lines fill its FIFO. Its patch stays, and its check is open in
  ``signoff/pending`` with the cases tried.

A record run on a clean checkout of commit 8757d67, with these, built the
work build's final DEF again (131a96d3...) and passed every own check but
two outside the starting utilization, before it was stopped:

.. code-block:: text

   FAIL bench/mutant/wcb_front_close_per_port killed at 0 of 3 seeds (exit 0)
   FAIL eco/hold_repair see build/flow/checks/eco_hold_test.log
   flow: hold repair done after 0 rounds, 0 new flop inputs under 15 ps

The first is the open item above. The second was the metal-only stage's
hold repair test, whose fixed margin of 15 ps had been set for b7fef57's
layout, where the rehearsal's new core flop started at -12.1 ps at FF. On
0e79ccb's layout the new flop inputs start at 37.4 ps at worst, so the
repair had nothing to do. The test now sets the margin 10 ps above the new
flop inputs' worst hold slack (commit b3a2f62), which makes the repair act
on any layout: on 0e79ccb it raised the margin to 47.4 ps, and one round
put two spare buffers in front of the two inputs under it. The slew repair
of the rehearsal, which had left a net at 283.2 ps on b7fef57, buffers one
net on this layout and leaves the worst at 256.6 ps, under the stage's aim
of 265 ps, so ``eco/slew`` passes and its pending row went.

The starting utilization
------------------------

The frame flops add 1,432 registers, so the starting utilization went from
58.03% to 60.16%, and 60.09% with the select register gone. The lanes,
queues and flops need 8,600 cells and 2,900 registers more than release
3.1's 63,641 and 19,643, and the outline, die area and core are fixed by
the limits' goal. The registers that make the difference are state of each
port or stream that the mends need: a lane's request state, adder, cursor
and answer register four times over, and the frame identity of each
stream. The choice of flops over the context RAM's free entries was
measured: a second RAM write a frame start is what overflowed. The item
stays open in ``signoff/pending`` with its figure.

Record run
----------

``make signoff SIGNOFF_RECORD=1 THREADS=6`` on a clean checkout of commit
b3a2f62 took 149 minutes. It built the work build's final DEF again
(131a96d3...), and its verdicts were:

.. code-block:: text

   PENDING floorplan/utilization/start 60.09% of 23051.5 um2
   PENDING bench/mutant/wcb_front_close_per_port killed at 0 of 3 seeds (exit 0)
   PENDING eco/floorplan/utilization/start 60.09% of 23051.5 um2
   SIGNOFF PASS csidma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csidma_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   checks: 286 passed, 0 failed, 3 pending

The three rows of ``signoff/pending`` are the open items: the starting
utilization in the layout and in the rehearsal (60.09% of 23,051.5 um2)
and the bench mutant of closes tracked per port. Every other own check
passed, among them the cases (174 of 177 runs, the other three the listed
misses of ``starts_storm``), ``cases/on_2_0``, ``cases/on_b7fef57``, the
unit benches, the 19 other bench mutants, the metal-only stage with its
bench, its hold repair test (margin 47.4 ps, one round, two spare
buffers), its setup repair test and its slew repair (worst 256.6 ps), and
the chip-level timing of the views at SS and FF (hold with no wire 21.2
and 16.8 ps). The run wrote version 3.2's rows of ``runs/signoff.csv``.

.. list-table:: Version 3.2 against release 3.1, record runs of b3a2f62 and a09f50a
   :header-rows: 1

   * - figure
     - 3.1
     - 3.2
   * - cells after synthesis, registers
     - 63,641, 19,643
     - 72,183, 22,534
   * - starting utilization
     - 54.37%
     - 60.09%
   * - setup slack func SS, registers and outputs (ps)
     - 51.3, 36.6
     - 34.2, 36.9
   * - hold slack func FF (ps)
     - 9.1
     - 11.5
   * - core skew SS (ps)
     - 52.4
     - 48.6
   * - slew SS (ns)
     - 0.215
     - 0.269
   * - IR drop VDD, VSS
     - 1.28%, 1.06%
     - 1.29%, 1.07%
   * - power on the workload (mW)
     - 49.3
     - 50.2
   * - SLVT share
     - 4.1%
     - 6.3%
   * - four-port RAW10 write rate (Gb/s)
     - 62.76
     - 62.76
