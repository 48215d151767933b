Release 3.0: the layout of the mended RTL and its sign-off
=========================================================

Release 3.0 mends four faults of release 2.0 (design review, R29 to R32;
run record Release 3.0's faults) and adds the ``csiN_sop`` input of each
receive port, so the block was laid out again from synthesis on the frozen
outline. The runs were made on 2026-12-28: a trial layout of the receive
change alone in a work build, a floorplan check of the first buffer front,
and ``make signoff SIGNOFF_RECORD=1 THREADS=8`` on a clean checkout of
commit 0063a37, which holds the RTL, constraints and layout scripts of
3.0. A baseline ``make signoff THREADS=8`` of release 2.0's tree (commit
fcadefb) on the same machine earlier that day ended ``SIGNOFF PASS csidma:
29 passed`` and ``checks: 158 passed, 0 failed, 0 pending`` with the same
final DEF as 2.0 (7c1ff8db...), in 79.7 minutes beside other work.

Starting utilization
--------------------

The requirements start the floorplan at 54% utilization, and the outline
is frozen, so the floorplan check holds the synthesized cells and macros
within half a percent of it. The first buffer front, with a 144-bit record
register per port and eight queue places, failed it:

.. code-block:: text

   FAIL utilization/start 55.39% of 23051.5 um2
   check_floorplan: 67 passed, 1 failed

The record is now written into its bank straight from the address
generator's answer, and the request queue keeps four places. The boundary
cases hold the packer 5 and 7 cycles at most with four places, against 25
that the receive FIFO covers.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells after synthesis
     - registers
     - starting utilization
   * - release 2.0
     - 61,978
     - 19,658
     - 53.96%
   * - record register per port, eight places
     - 64,015
     - 20,481
     - 55.39%
   * - record from the answer, eight places
     - 63,245
     - 19,869
     - 54.48%
   * - record from the answer, four places (3.0)
     - 62,894
     - 19,669
     - 54.14%

Layout
------

The flow ran unchanged apart from the receive pins, which the floorplan
now places by query, each ``csiN_sop`` after its port's ``csiN_valid``
(138 north pins, 728 port bits). The flow's own figures, with its margins,
in the record run:

.. list-table::
   :header-rows: 1

   * - stage
     - func SS setup (ps)
     - func SS hold (ps)
     - notes
   * - placement
     - -11.1
     - 9.7
     - worst path ``port_enable`` to ``axil_awready`` before the clock tree, as in 2.0
   * - clock tree
     - 10.9
     - 2.9
     -
   * - global route
     - 13.9
     - 0.4
     - no overflow, 0 gcell edges over the adjusted capacity
   * - detailed route
     - 15.9
     - -1.7
     - no router violations; the ECO stage then put 893 and 5 cells on hold
   * - final
     - 11.2
     - 5.7
     - FF 58.9 / 9.1, shift SS 443.6 / 37.8, shift FF 740.9 / 11.8

The trial layout of the receive change alone had missed setup at global
route by 3.0 ps on the AXI4-Lite outputs, where hold buffers had gone in
behind ``port_enable``'s register, whose clock comes two buffers above its
leaf; the routed ECO stage won it back there too. In the record run the
core domain's skew reads 70.4 ps at SS (2.0: 64.6 ps), with
``port_enable``'s register again the earliest pin, 9.6 ps inside the cap.

Sign-off
--------

``make signoff SIGNOFF_RECORD=1 THREADS=8`` on a clean checkout of 0063a37
ended (run.sh's summary, with the metal-only rehearsal's sign-off):

.. code-block:: text

   SIGNOFF PASS csidma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csidma_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   checks: 274 passed, 0 failed, 0 pending

The release's own sign-off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 701 s
   PASS  ir           2 of 2 items passed, 2967 s
   PASS  coverage     3 of 3 items passed, 3096 s
   PASS  mutants      2 of 2 items passed, 3767 s
           note: survivor 13 (all): rtl/wcb_front.v:233: u_wcb.g_front[0].u_front.offer_stream_hit[7] stuck at 0 in 'offer_stream_hit[i] & hold_end[i]', in the logic of u_wcb.g_front[0].u_front.offer_hold_end
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csidma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 3.0 against 2.0, both from their record runs' builds:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 3.0
   * - setup, func SS, registers / outputs
     - 64.6 / 38.2 ps
     - 87.5 / 35.8 ps (``axil_bvalid``)
   * - setup, func FF outputs; shift SS
     - 72.2; 472.5 ps
     - 72.4; 453.4 ps
   * - hold, func FF / shift FF
     - 11.4 / 11.4 ps
     - 10.7 / 9.5 ps
   * - slew, worst pin at SS (limit 0.32 ns)
     - 0.205 ns
     - 0.293 ns (a hold buffer, ``hold19569/Y``; own check at the flow's 0.29 ns aim: 287.8 ps)
   * - static IR drop, VDD / VSS
     - 1.28 / 1.06%
     - 1.28 / 1.06%
   * - power, workload at TT
     - 49.59 mW
     - 49.58 mW
   * - cells after synthesis / at sign-off
     - 61,966 / 61,867
     - 62,882 / 62,772
   * - standard-cell area; wire length
     - 12,507.9 um2; 569,896 um
     - 12,459.3 um2; 555,421 um
   * - core clock insertion and skew, SS
     - 233.8 to 298.4 ps, 64.6 ps
     - 211.9 to 282.3 ps, 70.4 ps
   * - control clock insertion and skew, SS
     - 291.5 to 308.8 ps, 17.3 ps
     - 302.9 to 321.2 ps, 18.3 ps
   * - coverage, lines / branches
     - 99.1 / 99.0%
     - 98.7 / 98.5%
   * - mutants, all / control
     - 26 of 30 / 19 of 20, one more equivalent
     - 26 of 30 / 20 of 20, one more equivalent in each
   * - chip-level hold at SS with no wire
     - 1.0 ps
     - 4.0 ps
   * - spares; scan
     - 1,504; 19,657 flops
     - 1,527; 19,668 flops on 40 chains of at most 499
   * - decap at TT
     - 1,145 cells, 1.32 pF
     - 1,005 cells, 1.16 pF

Three of the four survivors are release 2.0's (proved on cones of the RTL,
``make mutant-cones``). The fourth, survivor 13, is new: it drops the hold
that keeps a frame end of stream 7 in the packer while port 1 already has a
frame close outstanding. None of the twelve runs sends two frame ends on
one port within a close's answer, and ``boundary_ends``,
``boundary_channels`` and ``boundary_starts_two`` also pass on a copy with
that hold removed. The case ``boundary_closes`` was written for it:
two frame ends on one port meet while the first close waits behind frame
starts of two other ports, with the two closes in different slots. On a copy
with the hold removed for stream 7 it fails at seeds 1, 2 and 3 with
"status record of frame 25 of stream 6 (descriptor 1, number 84, buffer
0x200032000): frame number 7971", and it fails the same way for each of the
16 streams with its hold removed (48 runs). ``make signoff`` now runs it on
that copy (``tests/cases/bench_mutants/wcb_front_end_hold.patch``). It
runs by name only, so the sign-off's draw still counts the mutant as a
survivor.

The metal-only rehearsal on the new database reconnected 17 spares and
routed 44 nets again (slew repair to 240.7 ps), its bench passed on the
patched RTL and netlist and failed on the release's netlist, and its
sign-off ran every check, 29 of them, with the same slack as the release
(func SS 35.9 ps at the outputs, FF hold 10.7 ps), worst slew 0.235 ns,
frozen base layers, pins and outline unchanged, and the same four mutant
survivors. The own layout checks passed on the changed layout too (125
``eco/`` items: clocks, cells, views, floorplan, scan shift of 40 chains,
slew 239.9 ps against the 290 ps aim):

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 292 s
   PASS  slack        36 of 36 items passed, 320 s
   PASS  lvs          7 of 7 items passed, 454 s
   PASS  bench        16 of 16 items passed, 1684 s
   PASS  mutants      2 of 2 items passed, 3128 s
   SIGNOFF PASS csidma_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not run: a layout with three packers, routed timing of the record path on
its own (it is inside the slack above), a release run under the release
bars (``SIGNOFF_RELEASE=1``), and the mutant cone proof of the buffer
front's filling state on the changed RTL.
