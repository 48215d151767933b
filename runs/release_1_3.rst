Release 1.3: receive reset fixes as a metal-only change on release 1.2
======================================================================

A second review of release 1.2's RTL found four faults in the receive path
(design review, R16 to R19): a receive reset threw away what the receive
FIFO held, it cleared the pending drop count, a drop count waited for the
port's next header, and a stop close lost ``ECC``. Release 1.3 fixes them
as a metal-only change on release 1.2's routed database. The first layouts
met timing but not sign-off's slew limit; a spare choice made for the whole
change at once brought every pin back within the flow's aim, and release
1.3 was signed off by the release run at the end of this record. The runs
were made on 2026-12-26 and 27 in work builds of the commits named, with
releases 1.1 and 1.2 built as in their release runs (1.2's final DEF
dee5ed76... again), and in clean checkouts for the record and release
runs.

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
   CASE drops_quiet FAIL 4 errors, first: register 0x02c reads 1, expected 5
   CASE stop_ecc FAIL 1 errors, first: status record of frame 0 of stream 0 ...: flags 0x40, expected 0x42 (free 0x00)
   receive_cases: 0 of 7 cases passed

On the patched RTL (commit d8b6b1e) all seven pass, and so do the 12 runs
of the testbench; ``signoff run signoff/csidma_1_3.toml --only
lock,design,bench,coverage`` gave bench 16 of 16 and coverage 3 of 3, with
0 overflow events, 62.78 Gb/s and 9 cycles a write as before. On release
1.2 the full testbench fails ``reset_rx``, ``overflow`` and ``stream_stop``.

``drops_quiet`` first ran on port 0 alone. The mutants of the record run
(below) left one in port 1's front end alive, so the case now runs on each
port in turn (commit c0cf318; on release 1.2 it fails on all four ports,
as above).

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
onto the spare kinds, and checks the whole patch. Where the routed netlist
already has the writer's header decode (``is_header``, at every port) the
patch reads it instead of making it again, which saved 8 gates:

.. code-block:: text

   eco_receive_reset: gates 374 (AOI22 51, BUF 8, INV 97, NAND2 90, NOR2 128), flops 12, rewires 698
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

Why the first layout missed slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first layouts took, for each gate in turn, the nearest free spare of
its kind to the mean place of its cells. Ports 0 and 1 have their front ends
and FIFOs between x = 4 and 55 um along the north edge, where the two rows
of spare groups nearest the FIFOs held 58 free gates against some 170 that
the two ports need, and the inverters there were gone first. The later
gates went wherever a spare of their kind was left: 11 inverters landed
110 to 166 um from their cells, on the two southern rows of groups.
Existing cells with weak outputs then drove those wires: a ``NOR4xp25``
read 0.880 ns over 107 um to an AOI22, and ``OAI22`` cells of the FIFO's
write data 0.43 to 0.67 ns over 87 to 204 um. The slew repair could not
help there, since the buffers beside those drivers were used too.
``signoff run signoff/csidma_1_3.toml`` on that layout ended ``SIGNOFF
FAIL`` (28 passed; failed: record; open: electrical), with 64 pins over
0.32 ns at SS (worst 0.909 ns at ``spare_g15_aoi22x1_1/A1``), 7 at TT and
2 at FF; every other check passed.

The spare choice now made
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_place.py`` chooses the spares of the whole change at once
(``ECO_SPARE_PLACER=anneal``, release 1.3 only; release 1.2's stage keeps
the nearest-first choice and still gives its final DEF, dee5ed76...):

- A gate may take a larger spare that makes the same function: an inverter
  a NAND2, NOR2 or AOI22 with joined inputs, a NAND2 an AOI22 whose second
  pair stays on its tie low, a NOR2 an AOI22 with one input of each pair
  on a spare tie high.
- Each net costs its length (weighted, as before, by how little setup slack
  its pins had), and a steep square of every micrometre beyond the reach of
  its driver. The reach, in um at about 0.26 ns, was read from the first
  layouts for each driver kind: 22 for ``xp25`` cells and full adders, 40
  for ``xp5``, 55 for ``xp67``, 65 for ``x1`` cells and spare NOR2 or AOI22,
  70 for a spare NAND2, 100 for a spare INVx2, 130 and 160 for spare BUFx2
  and BUFx4, less 2.5 um for every pin past two loads. An existing cell's
  net costs four times as much beyond its reach, because the slew repair
  can still buffer a spare's long net but finds no free buffer beside the
  FIFOs.
- The start is each gate at the mean of its nets' pins, the gates on the
  shortest reach placing first. Annealing then moves and swaps gates, 1.2
  million moves, on four seeds side by side; the cheapest is kept (seed 1,
  cost 110,120 against 122,388 to 141,517 for the others). The run repeats
  exactly.

The slew repair then buffers every net over 265 ps rather than the 290 ps
aim: in the first layout, sign-off's extraction read the worst pin 3% above
the flow's (0.909 against 0.880 ns).

The layout made
~~~~~~~~~~~~~~~

``make r13-metal`` on release 1.2's database (commit e09df14, 8 threads):

.. code-block:: text

   flow: patch of 386 gates and flops, 698 pins rewired
   eco_place: 386 gates, cost 1659511 at the start, 110120 after annealing
   flow: slew round 1 buffers 27 of 27 nets over 265 ps
   flow: slew repair done after 1 rounds, 0 nets over 265 ps left, worst 263.0 ps
   flow: after  func_ss  setup    10.6 ps, hold     7.8 ps
   flow: 413 spares reconnected (0 for hold, 0 for setup, 27 for slew), 804 nets routed again

The 27 slew buffers went on 17 nets of the change and on 10 existing nets
that now reach a spare: release 1.2's five ``read_tag`` nets into its spare
gates (whose 0.318 ns is gone), the core-side reset copy, a ``NOR4xp25`` of
port 2's drop count, and three others. Of the 115 inverters (97, and 18
NOR2 with joined inputs in the patch), 68 sit on INVx2 spares, 14 on NAND2
and 33 on NOR2 spares; 9 NAND2 and 7 NOR2 sit on AOI22 spares. Every gate
is within the annealer's reach of its drivers but on 25 nets of existing
cells, the worst being the core-side reset copy, which fans out to all four
ports (73 um against 48), and that ``NOR4xp25`` (34 um against 22). The
repair buffered both.

Sign-off's ``frozen`` check on this layout reads ``cells_added`` 11 and
``nets_rerouted`` 849, with no cell removed, resized or moved and no change
in the base layers, pins or outline. The check compares the wiring of every
net, so it counts 45 nets beyond the stage's 804. Each keeps its
connections, and each has a changed wire within 0.17 um of a wire of the
stage's nets on the same layer. They are neighbours that the detailed
router moved while it cleared its violations (98 after its first pass, none
at the end). Among them are two scan-enable branches (``net4786``,
``net5424``), two clock-gate enables (``_055078_``, ``net7837``), the clock
leaf net ``clknet_leaf_0__020995_`` of entry 7 of port 1's receive FIFO,
the tie net ``net6873`` of a buffer macro's write mask, and two nets of
release 1.2's change (``eco_net_33``, ``eco_setup_net_1``). The other 37
are ordinary signal nets. No supply net or fill changed.

The 11 cells added are the spare tie-high cells ``spare_gNN_tiehi_0`` of
groups g08 to g10, g25, g26, g28 to g31, g33 and g34. The check counts a
cell only once one of its pins is connected, and these were placed with
their outputs open. The first five now tie the second input of each pair of
the seven AOI22 spares used as NOR2 (14 pins), and the other six tie 25
pins of existing cells that the patch holds high.

.. list-table:: Before (release 1.2) and after
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - setup, func SS / FF, flow extraction
     - 10.2 / 55.8 ps
     - 10.6 / 56.0 ps
   * - hold, func SS / FF, flow extraction
     - 8.3 / 9.8 ps
     - 7.8 / 9.8 ps
   * - worst slew, flow extraction, every scene
     - 0.323 ns
     - 0.263 ns
   * - pins over the 0.29 ns aim, SS / FF, flow
     - 10 / 0
     - 0 / 0
   * - worst slew, sign-off, SS / FF
     - 0.318 / 0.154 ns
     - 0.261 / 0.154 ns
   * - setup (outputs) and hold, sign-off
     - 34.8 / 9.0 ps
     - 34.8 / 9.0 ps

The sign-off figures of 1.3 are from ``signoff run signoff/csidma_1_3.toml
-j 8 --only electrical,slack,equiv`` on that layout (electrical 13 of 13,
slack 36 of 36, equiv 6 of 6, worst slew at ``spare_g08_nor2x1_1/A``).
The layouts on the way read: the nearest-first choice with the 382-gate
patch 0.880 ns (21 nets over the aim); the annealer with reaches of 35 to
45 um for spares and 1.5 um a load 1.046 ns (5 nets), then 0.525 ns (7)
with the start at the nets' means; the reaches read from those layouts
0.292 ns (1 net); 2.5 um a load 0.289 ns (0 nets).

Spares taken
~~~~~~~~~~~~

``make r13-spares`` (``flow/spare_usage.py``) compares the spare lists of
release 1.2 and 1.3; it stops if a spare that 1.2 used is free in 1.3, and
did so when given the two lists swapped ("the change freed 413 spares").
By group, with what each group has left (tie cells are shared, so a tie
high that now drives a pin still reads as free):

.. code-block:: text

   group  taken by the change                         left free
   g00    AOI22 1, INV 1, NAND2 1                      AOI22 1, BUFx2 2, BUFx4 1, INV 2, NAND2 1, NOR2 4, TIEHI 1, flop core_clk 2, flop ctl_clk 2
   g01    INV 2                                        AOI22 2, BUFx2 2, BUFx4 1, NOR2 4, TIEHI 1, flop core_clk 2
   g02    AOI22 1, NOR2 2                              AOI22 1, BUFx2 2, BUFx4 1, INV 2, NOR2 2, TIEHI 1, flop core_clk 2
   g03    BUFx4 1                                      AOI22 2, BUFx2 2, INV 3, NAND2 4, NOR2 4, TIEHI 1, flop core_clk 2
   g04    BUFx4 1                                      AOI22 2, BUFx2 2, INV 3, NAND2 4, NOR2 4, TIEHI 1, flop core_clk 2
   g05    -                                            AOI22 2, BUFx2 2, BUFx4 1, NAND2 3, NOR2 3, TIEHI 1, flop core_clk 1
   g06    -                                            BUFx2 4, BUFx4 1, INV 2, NAND2 6, NOR2 5, TIEHI 1, flop core_clk 4
   g07    AOI22 4, BUFx4 2, INV 5, NAND2 5, NOR2 8     BUFx2 4, TIEHI 1, flop core_clk 4, flop ctl_clk 4
   g08    AOI22 2, NOR2 4                              BUFx2 2, BUFx4 1, TIEHI 1, flop core_clk 2, flop ctl_clk 2
   g09    AOI22 4, NOR2 8                              BUFx2 4, BUFx4 2, TIEHI 1, flop core_clk 4
   g10    AOI22 3, BUFx4 1, INV 5, NAND2 5, NOR2 7     AOI22 1, BUFx2 4, INV 1, NAND2 3, TIEHI 1, flop core_clk 4
   g11    BUFx4 1                                      AOI22 2, BUFx2 2, INV 2, NAND2 3, NOR2 4, TIEHI 1, flop core_clk 2
   g12    -                                            AOI22 2, BUFx2 2, BUFx4 1, INV 2, NAND2 4, NOR2 4, TIEHI 1, flop core_clk 2
   g13    -                                            AOI22 2, BUFx2 2, BUFx4 1, INV 3, NAND2 4, NOR2 4, TIEHI 1, flop core_clk 2
   g14    AOI22 4, BUFx4 2, INV 4, NAND2 7, NOR2 8     BUFx2 4, TIEHI 1, flop core_clk 4, flop ctl_clk 4
   g15    AOI22 4, BUFx4 1, NOR2 8                     BUFx2 4, BUFx4 1, TIEHI 1, flop core_clk 4, flop ctl_clk 4
   g16    AOI22 4, BUFx4 2, NOR2 8                     BUFx2 4, TIEHI 1, flop core_clk 4
   g17    AOI22 4, BUFx4 2, INV 6, NAND2 8, NOR2 8     BUFx2 4, TIEHI 1, flop core_clk 4
   g18    AOI22 1, BUFx4 1, INV 1, NAND2 4, NOR2 4     AOI22 1, BUFx2 2, INV 2, TIEHI 1, flop core_clk 2
   g19    AOI22 2, BUFx4 1, NAND2 2, NOR2 1            BUFx2 2, INV 3, NAND2 2, NOR2 3, TIEHI 1, flop core_clk 2
   g20    AOI22 1, BUFx4 1, INV 2, NAND2 5, NOR2 6     AOI22 3, BUFx2 4, BUFx4 1, INV 4, NAND2 3, NOR2 2, TIEHI 1, flop core_clk 4
   g21    AOI22 4, BUFx4 2, INV 6, NAND2 8, NOR2 8     BUFx2 4, TIEHI 1, flop core_clk 4, flop ctl_clk 4
   g22    AOI22 2, BUFx4 1, NOR2 4                     BUFx2 2, TIEHI 1, flop core_clk 2, flop ctl_clk 2
   g23    AOI22 2, BUFx4 1, NAND2 2, NOR2 4            BUFx2 2, TIEHI 1, flop core_clk 2
   g24    AOI22 2, BUFx4 1, INV 3, NAND2 4, NOR2 4     BUFx2 2, TIEHI 1, flop core_clk 2
   g25    AOI22 2, BUFx4 1, INV 3, NAND2 4, NOR2 4     BUFx2 2, TIEHI 1, flop core_clk 2
   g26    AOI22 2, BUFx4 1, INV 3, NAND2 4, NOR2 4     BUFx2 2, TIEHI 1, flop core_clk 2
   g27    AOI22 4, BUFx4 1, INV 6, NAND2 8, NOR2 8     BUFx2 4, BUFx4 1, TIEHI 1, flop core_clk 4
   g28    AOI22 2, BUFx2 1, BUFx4 1, INV 3, NAND2 4, NOR2 4, flop rx_clk 2 BUFx2 1, TIEHI 1, flop core_clk 2, flop ctl_clk 2
   g29    AOI22 2, BUFx2 1, BUFx4 1, INV 3, NAND2 4, NOR2 4, flop rx_clk 2 BUFx2 1, TIEHI 1, flop core_clk 2, flop ctl_clk 2
   g30    AOI22 2, BUFx2 2, BUFx4 1, INV 3, NAND2 4, NOR2 4, flop rx_clk 2 TIEHI 1, flop core_clk 2
   g31    AOI22 2, BUFx2 1, BUFx4 1, INV 3, NAND2 4, NOR2 4, flop rx_clk 2 BUFx2 1, TIEHI 1, flop core_clk 2
   g32    AOI22 2, BUFx4 1, INV 3, NAND2 4, NOR2 4     BUFx2 2, TIEHI 1, flop core_clk 2
   g33    AOI22 2, INV 3, NAND2 4, NOR2 4, flop rx_clk 2 BUFx2 2, BUFx4 1, TIEHI 1, flop core_clk 2
   g34    AOI22 2, BUFx2 1, INV 3, NAND2 4, NOR2 4, flop rx_clk 2 BUFx2 1, BUFx4 1, TIEHI 1, flop core_clk 2
   total  AOI22 67, BUFx2 6, BUFx4 29, INV 68, NAND2 95, NOR2 136, flop rx_clk 12

The 12 rx_clk spare flops were all free and all are taken, two in each of
groups g28 to g31, g33 and g34: ``reset_seen``, ``close_owed`` and
``cut_owed`` of port 0 (``spare_g30_flop_rx_clk_0``,
``spare_g29_flop_rx_clk_1``, ``spare_g31_flop_rx_clk_0``), port 1
(``spare_g28_flop_rx_clk_1``, ``spare_g28_flop_rx_clk_0``,
``spare_g29_flop_rx_clk_0``), port 2 (``spare_g31_flop_rx_clk_1``,
``spare_g30_flop_rx_clk_1``, ``spare_g33_flop_rx_clk_1``) and port 3
(``spare_g34_flop_rx_clk_0``, ``spare_g33_flop_rx_clk_0``,
``spare_g34_flop_rx_clk_1``). A later change has no rx_clk spare flop left.

Record and release runs
-----------------------

The first ``make signoff SIGNOFF_RECORD=1``, on a clean checkout of commit
ce0e3d0, signed off release 1.1 and then found no ``design.json`` for
release 1.2: in a clean build, ``make eco-views`` ran its view rules with
release 1.2's views folder, where the rule that release 1.3's patch needs
for 1.2's netlist and spare list called ``eco-views`` again without end.
The work builds had never made those files from scratch. Commit 0bf729a
leaves that rule out of the views make, and the record run on a clean
checkout of it passed in 80.6 minutes::

    SIGNOFF PASS csidma: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csidma_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csidma_1_3: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    checks: 354 passed, 0 failed, 0 pending

It wrote release 1.3's 16 rows of ``runs/signoff.csv`` (1.1's and 1.2's
rows came out unchanged) from release 1.3's final DEF, c55b1542..., the
same as the work build's, so the stage repeats exactly on 8 threads. The
lock check is not applicable outside the project's own tree; the release
run below compared the locked limits. Peak memory was 36.7 GB, with release
1.1's sign-off and the own checks beside it, so ``make signoff`` now starts
release 1.3's sign-off only after release 1.1's.

Its mutants left one control mutant of the new logic alive, in port 1's
front end (``in_packet`` held at 1 in the count-only entry's condition):
``drops_quiet`` ran on port 0 alone. Commit c0cf318 runs it on each port;
in a scratch copy with the mutant on port 1 only it fails ("register
0x03c reads 1, expected 5"), and ``signoff run signoff/csidma_1_3.toml
--only bench,mutants`` then gave bench 16 of 16 and mutants 26 of 30 and
18 of 20. The other new survivor, the completion entry of tag 27 written
without ``enter_valid``, is not a weakness of the receive change; the
specification (Verification) gives its cause, and no run for it was written.

The release run, ``make signoff SIGNOFF_RELEASE=1`` on a clean checkout of
c0cf318, took 66.4 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    checks: 354 passed, 0 failed, 0 pending

What is open
------------

- The new flops are spare flops off the scan chains, so scan tests neither
  their stuck-at faults nor the logic between them and scanned flops.
- No rx_clk spare flop is left, and the groups beside the receive logic
  hold only buffers and flops of other domains: a further change there
  needs new base layers.
- The reaches of ``flow/eco_place.py`` were read from this change's
  layouts only, and its slew repair aims 25 ps under the flow's aim because
  sign-off read one pin 3% higher; another change should check both on its
  own first layout.
- The spare list reads a tie high that now drives pins as free, since the
  tie cell is shared by the group.
- The tag 27 mutant above, and the earlier items of releases 1.0 to 1.2
  (README, Open or thin).
