Release 1.3: receive reset fixes as a metal-only change on release 1.2
=====================================================================

A second review of release 1.2's RTL found four faults in the receive path
(design review, R16 to R19): a receive reset threw away what the receive
FIFO held, it cleared the pending drop count, a drop count waited for the
port's next header, and a stop close lost ``ECC``. Release 1.3 fixes them
as a metal-only change on release 1.2's routed database. The RTL and
testbench changes are done and pass every run; the layout change meets
timing but not sign-off's slew limit, so release 1.3 is not yet made. All
runs below were made on 2026-12-26 in a work build of the commits named,
with release 1.1 and 1.2 built as in their release runs (1.2's final DEF
dee5ed76... again).

Cases
-----

``tests/eco/receive_cases.sh`` runs each case alone. On release 1.2's RTL
with the new testbench (``eco/receive_reset_tb.patch``) every case fails on
the fault that it aims at:

.. code-block:: text

   CASE rx_offsets FAIL 20 errors, first: write at 0x200000a80 of 152 bytes in line 1 of frame 0 of stream 0 ... should end at line offset 156
   CASE rx_line_words FAIL 14 errors, first: status record of frame 2 of stream 0 ...: 0 lines dropped, expected 1 with 0 uncertain
   CASE rx_backlog FAIL 20 errors, first: status record of frame 3 of stream 0 ...: flags 0x20, expected 0x00 (free 0x00)
   CASE rx_backlog_cut FAIL 7 errors, first: write at 0x200005200 of 104 bytes in line 0 of frame 1 of stream 0 ... should end at line offset 644
   CASE rx_drops FAIL 9 errors, first: write at 0x200005200 of 104 bytes in line 0 of frame 1 of stream 0 ... should end at line offset 644
   CASE drops_quiet FAIL 1 errors, first: register 0x02c reads 1, expected 5
   CASE stop_ecc FAIL 1 errors, first: status record of frame 0 of stream 0 ...: flags 0x40, expected 0x42 (free 0x00)
   receive_cases: 0 of 7 cases passed

On the patched RTL (commit d8b6b1e) all seven pass, and so do the 12 runs
of the testbench; ``signoff run signoff/csidma_1_3.toml --only
lock,design,bench,coverage`` gave bench 16 of 16 and coverage 3 of 3, with
0 overflow events, 62.78 Gb/s and 9 cycles a write as before. On release
1.2 the full testbench fails ``reset_rx``, ``overflow`` and ``stream_stop``.

The model no longer allows a window around ``rx_rst_n``: a word taken by a
port at the edge before the one that first samples ``rx_rst_n`` low is
received, later ones are lost (two edges earlier in test mode; interface
specification, Resets). The reset helper no longer avoids a backlog.

The completions run's stray sweep passed on release 1.1 although 1.1 takes a
stray for a held read (R15): the read's real completion was later counted as
bad in the stray's place, so ``BAD_COMPLETIONS`` ended right, and the
descriptor that the stray overwrote was never used. The run now checks that
one read is held during the sweep, reads the count before the read leaves
and uses every descriptor (``eco/stray_sweep_tb.patch``). On release 1.1 it
fails (``register 0x018 reads 33, expected 34``, then a frame written to the
stray's address), on 1.2 and the patched RTL it passes.

The bank write arbiter (R20) alone loses age order at three packers, when a
packer asks again in the cycle after its grant:

.. code-block:: text

   wcb_arbiter_tb: MISS at cycle 6, bank 0: packer 0 (requesting since cycle 5) granted ahead of packer 2 (requesting since cycle 4)

The buffer's write stage never asks in that cycle, and an age check bound
into the buffer's unit bench found no miss at one, two or three packers.
``tests/buffer_units.sh`` expects exactly that miss (28 passed).

The RTL change
--------------

The first version let the core side of the FIFO end a packet that the marker
found open. That select sits on the FIFO's output path, the tightest of the
block, and the metal-only change missed setup there by 592 ps. In the
version kept, the front end records in the first cycle of the reset whether
a packet was open, writes its end with the cut flag and then the marker,
both behind what it had received and during the reset when the FIFO has
room. The core side takes no part. Writing the marker only after the reset
had failed ``rx_offsets``: the packer was still closing frames when the
camera sent again 8 cycles after the release, and the next line
overflowed.

The patch
---------

``flow/eco_patch.py``, which made release 1.2's patch, rebuilds the FIFO's
output logic for this change:

.. list-table::
   :header-rows: 1

   * - trial
     - gates
   * - first RTL
     - 2,822
   * - without the separate count entry
     - 2,854
   * - marker written in reset
     - 2,986
   * - writer's nets kept
     - 2,877

Release 1.2 left 632 spare gates free (97 INV, 132 NAND2, 179 NOR2, 88
AOI22, 92 BUFx2, 44 BUFx4) and 12 ``rx_clk`` spare flops. So the patch is
written where the change lies by ``flow/eco_receive_reset.py``, from the
RTL's own signals, which the patched RTL keeps as nets. It finds them in
release 1.2's routed netlist by their simulated values, maps the new logic
onto the spare kinds, and checks the whole patch:

.. code-block:: text

   eco_receive_reset: gates 382 (AOI22 54, BUF 8, INV 97, NAND2 88, NOR2 135), flops 12, rewires 698
   eco_receive_reset: self-check passed, 22303 endpoints equal to the patched netlist

The 12 flops are ``reset_seen``, ``cut_owed`` and ``close_owed`` of each
port's front end, on ``rx_clk`` spares, off the scan chains: scan does not
test their stuck-at faults, nor the paths through them. Two inverters that
only carry the scan chain are left alone. The drop count's next-state cones
keep their gates and read the new clear and the valid bit cut off in a
receive reset; mending each of the seven bits in front of its flop instead
had taken 51 gates more (433).

The layout
----------

``make r13-metal`` on release 1.2's database (commit 6c70b8d with the
changes of the two commits after it):

.. code-block:: text

   flow: patch of 394 gates and flops, 698 pins rewired
   flow: spare choice pass 3, mean distance to the gate's places 31.5 um
   flow: slew round 1 buffers 75 of 96 nets over 290 ps
   flow: slew repair done after 2 rounds, 21 nets over 290 ps left, worst 880.2 ps
   flow: after  func_ss  setup    10.3 ps, hold     8.1 ps
   flow: 470 spares reconnected (0 for hold, 0 for setup, 76 for slew), 855 nets routed again

.. list-table:: Before (release 1.2) and after, flow extraction
   :header-rows: 1

   * - figure
     - 1.2
     - change
   * - setup, func SS / FF
     - 10.2 / 55.8 ps
     - 10.3 / 55.8 ps
   * - hold, func SS / FF
     - 8.3 / 9.8 ps
     - 8.1 / 9.7 ps
   * - worst slew, SS / FF
     - 0.323 / 0.16 ns
     - 0.880 / 0.367 ns
   * - pins over the 0.29 ns aim, SS / FF
     - 10 / 0
     - 76 / 2

The first layout of the change, with the 433-gate patch and slew repair
from buffers within 15 um, read 4.1 ps of setup and 349 pins over the aim
(worst 1.01 ns).

On that first layout, ``signoff run signoff/csidma_1_3.toml`` passed
placement, size, structure, parasitics, slack (36 of 36), corners, frozen
(3 of 3, base layers, pins and outline unchanged), design, LVS, crossings
and grid, and failed electrical:

.. code-block:: text

   fail slew/func/SS: 262 pins over; worst spare_g06_invx2_3/A 0.9987 ns (at most 0.32), spare_g08_aoi22x1_1/A1 0.995 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _081356_/Y 32.55 fF (at most 23.04)

On the layout kept, the same run (``signoff run signoff/csidma_1_3.toml -j
8``, commit 6c70b8d with the two commits after it) ended::

    OPEN  electrical   7 of 13 items passed, 162 s
            fail slew/func/SS: 64 pins over; worst spare_g15_aoi22x1_1/A1 0.9089 ns (at most 0.32), spare_g20_invx2_4/A 0.666 ns (at most 0.32)
            fail slew/func/TT: 7 pins over; worst spare_g15_aoi22x1_1/A1 0.559 ns (at most 0.32)
            fail slew/func/FF: 2 pins over; worst spare_g15_aoi22x1_1/A1 0.3784 ns (at most 0.32)
    PASS  equiv        6 of 6 items passed, 1556 s
    PASS  mutants      2 of 2 items passed, 1745 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL csidma_1_3 (not signed off): 28 passed; failed: record; open: electrical; not applicable: antenna, rebuilt, levels, faults

Every other check passed, equivalence, the RTL check and the gate-level
runs among them, so the patch is the patched RTL; capacitance is now within
its limit. The record check fails because ``runs/signoff.csv`` has no row
for release 1.3 yet, which is recorded once the layout passes.

The change needs some 400 cells in the receive logic along the north edge,
where the spare groups hold far fewer, so the stage placed gates on spares
up to 80 um from their logic, and weak spares and existing cells now drive
long wires. The slew repair buffered 75 nets, but for the 21 left it found
neither a free buffer nor two free two-input gates within 40 um of the
driver: the change has taken every spare there. The views check passed on
the changed database (16 of 16, spares marked used and free).

What is open
------------

Release 1.3 is not signed off, and neither a record nor a release run was
made. ``make signoff``, which now builds and signs off release 1.3 after 1.1
and 1.2, was not run end to end with it; its parts were run one by one as
above. The misses stand in ``signoff/pending``. The next steps:

- A smaller patch near the FIFOs: the 17 entry bits that a marker or count
  entry lays over cost two gates each per port; the count fields can share
  one mux level with the header's, which already carries the count.
- A spare choice that bounds each new wire's length, rather than the mean
  distance, and that keeps a chain of new gates in one group.
- Slew repair from two-input spares with their inputs joined where no
  buffer is near, and a repair of the existing drivers that now reach far
  spares.
