Release 3.1: frame starts beside the request queue, laid out and signed off
===========================================================================

Release 3.1 mends R33, the one boundary pattern that release 3.0 still lost
data on: frame starts on three or four channels of every port at once, at
the interface's packet spacing, overflowed the receive FIFOs. A frame start
now leaves the buffer front as a per-stream flag beside the request queue,
and the address generator binds it before the first queued request of its
frame (specification, Throughput). The ports are 3.0's. The block was laid
out again from synthesis on the frozen outline. The runs were made on
2026-12-28: a flow run and a trial sign-off of the timing and layout checks
in a work build, the same after two flow fixes, a first ``make signoff
SIGNOFF_RECORD=1`` that stopped on two tests of the metal-only stage, and
the record run on a clean checkout of commit a09f50a, and the release run
on commit 6f685f0.

Trial sign-off
--------------

The first flow run of the new RTL used release 3.0's flow unchanged. The
trial sign-off (``signoff run signoff/csidma.toml --only
lock,design,size,equiv,slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics,placement,routing``)
passed 12 of its 14 checks and failed two:

.. code-block:: text

   FAIL  clocks  port_skew/func/SS/core_clk 0.0562 ns (at most 0.05), u_clocking.port_enable$_DFFE_PP_/CLK at 0.2112, mean 0.2674
   FAIL  electrical  slew/func/SS 0.5625 ns (at most 0.32) and capacitance 24.32 fF (at most 23.04) at hold22179 and hold22113

``port_enable``'s register is clocked above its leaf so that the six
AXI4-Lite outputs that it gates meet setup. The flow lifted it two buffers,
and the new tree's mean came out 17.6 ps later than 3.0's, so the register
sat 56.2 ps ahead of the mean of the port registers. One buffer (about
15 ps at SS) is enough now, since the outputs' setup at SS had 28.8 ps left
with two.

The two slew violations were hold buffers (``HB1xp67``) that the routed
database's repair stage put in its second round ahead of the descriptor
RAM's data pins ``wd_in[63]`` and ``wd_in[61]``, behind the first round's
hold buffers. The stage repaired slew before hold within a round and never
checked the database after its last round. A round now repairs hold first
and then slew wherever it added hold buffers, and the stage extracts and
checks once more after the last of three rounds and stops the flow on any
slew or capacitance violation left (commit b42dc16).

.. list-table:: Trial sign-off on the work build, before and after the flow fixes
   :header-rows: 1

   * - figure
     - lift 2, two repair rounds
     - lift 1, checked after three rounds
   * - checks passed
     - 12 of 14
     - 14 of 14
   * - core port skew at SS (limit 50 ps)
     - 56.2 ps
     - 31.0 ps
   * - worst slew at SS (limit 0.32 ns)
     - 0.5625 ns
     - 0.2154 ns
   * - setup slack, outputs at func SS
     - 28.8 ps
     - 36.6 ps (``axil_arready``)
   * - hold slack, worst scene
     - 7.8 ps
     - 3.0 ps (shift FF, a scan hop into the buffer front)

The second flow run and the record run built the same final DEF
(ccdc4dea...). The flow's own figures, with its margins:

.. list-table::
   :header-rows: 1

   * - stage
     - func SS setup (ps)
     - worst hold (ps)
     - notes
   * - placement
     - -21.1
     - 8.3
     - before the clock tree
   * - clock tree
     - 0.8
     - 13.0
     - ``port_enable`` one buffer above its leaf
   * - global route
     - -8.1
     - 5.3
     - no overflow, 1 gcell edge over the adjusted capacity
   * - detailed route
     - -8.5
     - 4.7
     - no router violations
   * - final
     - 9.8
     - 7.5
     - the routed repair stage put in 2 cells in its first round, then found nothing to change; FF setup 51.6, shift SS 451.8

Metal-only stage tests
----------------------

The first ``make signoff SIGNOFF_RECORD=1`` on commit 37824b8 ended
``SIGNOFF PASS csidma: 28 passed``, but two of the project's own checks
failed. They run the metal-only stage again with a raised margin to see
its hold and setup repairs act:

.. code-block:: text

   flow: hold repair done after 3 rounds, 1 new flop inputs under 60 ps
   flow: setup repair done after 0 rounds, 0 paths under 400 ps

On the new layout the rehearsal's new core flop starts at -4.7 ps hold at
FF, and each spare buffer adds about 12 ps, so 60 ps was out of reach in
three rounds. The paths through the change's spares have 453.6 and 538.0 ps
of setup slack at SS, so 400 ps left the repair nothing to do. The margins
are now 25 ps (three rounds, none left under it) and 600 ps (one spare
buffer in the first round), commit a09f50a. The run was stopped and made
again on the commit with that change.

Record run
----------

``make signoff SIGNOFF_RECORD=1 THREADS=8`` on a clean checkout of a09f50a
ended, in 130 minutes beside other work (run.sh's summary, with the
metal-only rehearsal's sign-off):

.. code-block:: text

   SIGNOFF PASS csidma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csidma_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   checks: 279 passed, 0 failed, 0 pending

The release's own sign-off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 474 s
   PASS  equiv        6 of 6 items passed, 2078 s
   PASS  bench        16 of 16 items passed, 2335 s
   PASS  gatesim      24 of 24 items passed, 3237 s
   PASS  mutants      2 of 2 items passed, 3390 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csidma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

On release 2.0's RTL, the new cases ``starts_behind_close`` ("write at
0x200002000 of 28 bytes in line 0 of frame 7 of stream 0 ... should end at
line offset 64"), ``start_stop_waiting`` ("stream 15 STATUS reads 0x1 while
its frame start waits") and ``starts_no_end`` fail at seeds 1, 2 and 3, and
``starts_repeat`` and the widened ``stop_binding`` pass, so ``make
signoff`` now expects the first three to fail there.

Among the project's own checks, the named cases gave "150 of 153 runs
passed, 3 listed misses, 51 cases at seeds 1 2 3", the cases on release
2.0's RTL failed exactly as listed, and each of the 10 bench mutants of that commit was
killed at seeds 1, 2 and 3. The metal-only rehearsal reconnected 17 spares
and routed 38 nets again (worst slew 220.5 ps, no slew repair needed), its
bench passed on the patched RTL and netlist and failed on the release's
netlist, its hold and setup repair tests acted at their raised margins, and
its sign-off ran every check with frozen base layers, pins and outline, the
release's slack (36.6 ps at the outputs at SS, 3.0 ps hold at shift FF) and
the same four survivors. The own layout checks passed on the changed layout
too (125 ``eco/`` items).

Release run
-----------

``make signoff SIGNOFF_RELEASE=1 THREADS=12`` on a clean checkout of
6f685f0, which holds the record run's ``runs/signoff.csv``, built the same
final DEF (ccdc4dea...) in 85 minutes and ended:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS csidma_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks: 280 passed, 0 failed, 0 pending

The one more own check is the bench mutant of the packer lane's
frame-number gate, killed at seeds 1, 2 and 3.

Release 3.1 against 3.0, both from their record runs' builds:

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
     - 3.1
   * - setup, func SS, registers / outputs
     - 87.5 / 35.8 ps
     - 51.3 / 36.6 ps (``axil_arready``)
   * - setup, func FF outputs; shift SS
     - 72.4; 453.4 ps
     - 66.2; 466.8 ps
   * - hold, func FF / shift FF
     - 10.7 / 9.5 ps
     - 9.1 / 3.0 ps
   * - slew, worst pin at SS (limit 0.32 ns)
     - 0.293 ns
     - 0.215 ns (own check at the flow's 0.29 ns aim: 220.5 ps)
   * - static IR drop, VDD / VSS
     - 1.28 / 1.06%
     - 1.28 / 1.06%
   * - power, workload at TT
     - 49.58 mW
     - 49.34 mW
   * - cells after synthesis / at sign-off
     - 62,882 / 62,772
     - 63,629 / 63,503
   * - standard-cell area; wire length
     - 12,459.3 um2; 555,421 um
     - 12,545 um2; 572,610 um
   * - core clock insertion and skew, SS
     - 211.9 to 282.3 ps, 70.4 ps
     - 255.4 to 307.9 ps, 52.4 ps
   * - control clock insertion and skew, SS
     - 302.9 to 321.2 ps, 18.3 ps
     - 284.7 to 304.4 ps, 19.7 ps
   * - coverage, lines / branches
     - 98.7 / 98.5%
     - 98.7 / 98.4%
   * - mutants, all / control
     - 26 of 30 / 20 of 20, one more equivalent in each
     - 26 of 30 / 20 of 20, one more equivalent in each
   * - chip-level hold with no wire, SS / FF
     - 4.0 / 10.8 ps
     - 18.8 / 0.6 ps (``axil_rvalid`` at FF)
   * - spares; scan
     - 1,527; 19,668 flops on 40 chains of at most 499
     - 1,465; 19,642 flops on 40 chains of at most 498
   * - decap at TT
     - 1,005 cells, 1.16 pF
     - 978 cells, 1.13 pF
   * - SLVT share
     - 3.4%
     - 4.1% (3,462 of 84,675)

The later ``port_enable`` clock moved the AXI4-Lite outputs' hold at the
chip level from the slow to the fast corner. With no chip wire,
``axil_rvalid`` holds by 0.6 ps at FF. The integration notes already ask
the chip for some wire on those outputs.

Mutants
-------

The first sign-off bench of the new RTL caught 25 of 30 mutants (83.3%,
at least 85%). The new survivor held bit 8 of the request that moves from
place 1 to place 0 of the request queue at 0. With the frame number gone
from the queue, bit 8 is a line's ``LENGTH`` flag, and no run sent a line
with a length error while another request waited ahead of it. The
``errors`` run's case ``errors_length`` does, on all four ports in step,
and the mutant is caught again (26 of 30). On a copy with the mutant, the
``errors`` run fails at seeds 1, 2 and 3 with "status record of frame 16 of
stream 2 (descriptor 0, number 400, ...): flags 0x00, expected 0x80";
``make signoff`` runs it there.

The cone proofs (``make mutant-cones``, 9 of 9 as expected, 1,238 s on
three jobs) showed that two of the four survivors are seen at the ports.
The frame-number gate of port 1, channel 1, open at every frame start of
the port, lets a frame start of another channel overwrite channel 1's
number before the address generator reads it. The proof finds it in five
steps, and ``boundary_starts`` and ``boundary_channels`` fail on the
mutant at every seed ("status record of frame 5 of stream 5 (descriptor 0,
number 41, buffer 0x20001e000): frame number 43"), so ``make signoff`` now
runs ``boundary_starts`` on it. The frame-end hold of stream 7 is seen too,
and ``boundary_closes`` already kills it. The counter reset term and dword
7 of the beat builder remain proved. The check of the buffer front's
filling state builds on the new RTL and ended undecided after 1,800 s.

Frame boundaries
----------------

A probe in a scratch copy of the testbench (not kept) measured the longest
packer hold (core cycles with the offer valid and not taken) and the most
words in a receive FIFO by its write side's count, at seeds 1, 2 and 3. It
gives release 3.0's figures again on 3.0's RTL (5 / 3 and 7 / 2 at seed 1).

.. list-table:: Seed 1, except the 3.0 figures of the three cases that 3.0 had no figures for, which are the worst of seeds 1 to 3
   :header-rows: 1

   * - case
     - 3.0 hold / FIFO words / overflows
     - 3.1 hold / FIFO words / overflows
   * - ``boundary_ports``
     - 5 / 3 / 0
     - 5 / 3 / 0
   * - ``boundary_channels``
     - 7 / 2 / 0
     - 4 / 2 / 0
   * - ``boundary_starts``
     - 48 / 8 / 2, 1, 2, 2
     - 4 / 2 / 0
   * - ``starts_behind_close``
     - 41 / 8 / 0, 0, 4, 3
     - 4 / 2 / 0
   * - ``starts_repeat``
     - 34 / 6 / 0
     - 7 / 3 / 0
   * - ``boundary_ends``
     - 10 / 2 / 0
     - 10 / 2 / 0

At seeds 2 and 3 ``boundary_ports`` reaches 4 words on both RTLs, from the
receive clock's phase. ``starts_no_end`` (three frame starts on one channel
with no frame end) still overflows and stays the listed miss (R36).

Not run: a layout with three packers, the register-latency probes on this
RTL other than the frame start's (run record Register latency), and the
proof of the buffer front's filling state to an end.
