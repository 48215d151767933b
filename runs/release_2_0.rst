Release 2.0: a full-layer revision with releases 1.2 and 1.3 rolled in
======================================================================

A review of release 1.3's RTL found two more serious functional faults and
a serious fault in the integration notes (design review, R21 to R25), and
three metal-only changes had used up the spares beside the receive logic
and left thirteen functional flops off the scan chains. Release 2.0 takes
releases 1.2's and 1.3's patches into the RTL, fixes R21 to R25, and is
laid out again from synthesis on the frozen outline, pins and pin order.
The runs were made on 2026-12-27 in work builds of the commits named and in
clean checkouts for the record and release runs.

Cases
-----

``tests/bench_cases.sh`` runs each named case alone. The five cases of R21
and R22 fail on release 1.3's RTL (the RTL of commit 649ef62) with the
release 2.0 bench, as ``make signoff`` requires:

.. code-block:: text

   CASE read_credit_wait FAIL 5 errors, first: posted writes while the read waits: 0
   CASE read_after_posted FAIL 1 errors, first: egress sent nothing for 20000 cycles with posted writes owed and 1 non-posted credit held back
   CASE read_turn_overtake FAIL 3 errors, first: credit back 8 cycles after stream 4's line: its header 24 cycles after the line, 12 with no read waiting
   CASE ring_size_restart FAIL 18 errors, first: write of 32 bytes at 0x5000010040 belongs to no frame or status record
   CASE ring_size_enable FAIL 20 errors, first: write of 32 bytes at 0x5000300000 belongs to no frame or status record
   bench_cases: 15 of 20 cases passed

``test_mode_exit`` (R24) and ``split_tags`` pass on release 1.3 as well.
The first obeys the test-mode rule that release 2.0 states, so it shows
that the bench keeps the rule rather than the hazard, and a scratch variant
that broke the rule also passed on 1.3. The second is the better test for
the tag-27 mutant that release 1.3's draw left alive: on the mutant it
prints "no descriptor read for stream 11's doorbell with 31 reads
outstanding at the fabric", and ``make signoff`` checks that it does.

On release 2.0 all 20 cases pass (``bench_cases: 20 of 20 cases passed``),
with the 13 cases of releases 1.2 and 1.3, and so do the 12 runs, in which
the new cases now run too.

The roll-in and the fixes
-------------------------

Commit 649ef62 makes ``rtl/`` and ``tb/`` equal to release 1.3's patched
sources, release 1.2's patches first, then 1.3's, as make applied them.
``diff -r`` of both folders against the copies that ``make
build/flow/eco_1_3/applied`` made at commit c8eb10f printed nothing. The
fixes follow, each in its own commit with its specification text: R21 in
egress (b8de897, a7a6363), R22 in the address generator and descriptor
engine (2b60586), R25's comment (a229608) and the test-mode rule of R24
(39dc4bb, documents only). R23 is in the integration notes, the views
check and a chip-level timing run (056b947 to 71f9fca). The
two-packer arbiter is untouched (R20 stands as stated).

The fixes are small. Synthesis of the rolled-in RTL gave 62,103 cells with
the macros (19,737 registers); release 2.0's frozen RTL gives 61,978
(19,658 registers), 61,966 by sign-off's count against release 1.3's
62,091. R22 removes the address generator's 64 ring-size flops and 16
enable flops, R21 adds one offer flop, and the functions that releases 1.2
and 1.3 had placed on spare flops (the stray-completion register, and
``reset_seen``, ``cut_owed`` and ``close_owed`` of each port) are ordinary
flops on the chains.

A reader who had not written the fixes then tried to break them (design
review, release 2.0). The one fault found was in the text and assertion
that came with R21's fix: a read whose credit returns in the cycle after a
chunk becomes ready takes its turn, and a chunk of a lower stream that
became ready meanwhile then goes first by the round robin, 23 cycles after
its line against 12. The read's turn is contention, so the assertion now
stops watching when the read wins (a7a6363), and the reader's case
``read_turn_overtake`` stays with the corrected bound.

Layout
------

The flow ran from synthesis on the frozen outline with the new RTL. Five
problems showed on the way, each in a build of its own, and each fix went
into the next run.

- A first trial on release 1.3's RTL (commit 2292d58) met timing but
  stopped in ``make views``: repair had put two clock inverters (INVx5,
  CKINVDCx16) on ``scan_in[36]``, and the scan chain view, which followed
  only BUF, HB and INV cells, found chain 36 "forks or ends after 0
  flops". The view and the floorplan check now follow clock inverters
  (279f1ce).
- In that trial sign-off read 7.5 ps of hold at FF on a scan hop
  (``u_egress.fab_tx_data[73]`` to ``[71]``) where the flow read 9.5 ps.
  The tree and global route stages now repair hold to 13 ps (a07864e),
  which gave 10.8 ps at sign-off in a second trial.
- The first build of release 2.0's RTL read -3,385 ps of setup in shift
  at SS: the scan stitch now began receive chain 36 on
  ``u_clocking.u_core_reset_rx.stage[0]``, and the core reset crossing's
  1 ns maximum delay from ``core_clk``, written to the whole cell, also
  caught the path from ``scan_in[36]`` (4 ns of input delay in shift) to
  its SI pin. The bound now ends at the D pin, where the core reset enters
  (148d11a).
- The first record run (commit be96e25) passed the sign-off command in full
  but failed two own checks::

      FAIL views/spares/reach 81148 cells, farthest 27.3 um from a group (_072158_), limit 25 um
      FAIL eco/hold_repair see build/flow/checks/eco_hold_test.log

  The grid points of spare groups 13 and 20 fall on the lane 3 buffer
  macros, and the nearest cell that global placement had left lay inside
  the macros' keep-out, so legalizing pushed both groups 11 um west of the
  macros and left the fabric-port strip 27.3 um from a group. The point now
  moves to the nearest cell outside every keep-out, which puts the two
  groups in the strip (389d92c). The rehearsal's hold test at 60 ps left
  one new flop under the margin after the stage's two rounds (it started at
  14.5 ps); in the next layout the new flops start at 37.3 and 39.7 ps and
  the test passes in two rounds.
- With the groups in the strip the core tree came out about 20 ps later
  than release 1.3's, and the six AXI4-Lite outputs that ``port_enable``
  gates missed setup at SS by 12.5 ps in the flow. They have one core cycle
  less the 0.8 ns budget against the control tree. ``port_enable``'s
  register now hangs two buffers above its leaf (241a2ec), which gives
  those outputs 38.2 ps of setup at SS and 32.4 ps of hold at SS at
  sign-off (release 1.3: 34.8 and 39.7 ps).

The record run's layout (commit 500b58c) reached GDS with no global-route
overflow and no router marker. Its flow figures were setup 11.3 ps and
hold 6.7 ps at SS, and sign-off read 38.2 ps and 11.4 ps over all scenes.

Spares and scan
---------------

``flow/spare_usage.py`` (``make r13-spares`` at commit c0cf318) on
release 1.3's release build gave what releases 1.2 and 1.3 took: one core
flop, 102 gates and two buffers for 1.2, mostly in the middle rows, and
12 receive flops, 374 gates and 27 buffers for 1.3, which emptied the gates
of the two northern rows of groups. 186 of the gates came from groups with
receive front-end cells within 25 um. The new mix gives receive groups
three times the logic gates and twice the buffers and flops, and groups with
receive cells within reach twice both, and the spares stage stops below
twice what the two changes took:

.. code-block:: text

   flow: spare flops core_clk 60
   flow: spare flops ctl_clk 14
   flow: spare flops rx_clk 36
   flow: 411 spare gates in groups with receive cells within reach
   flow: 1504 spare cells in 35 groups, 0 used, 1.80% of 83499 cells, every cell within 18.6 um of a group (farthest _097692_)

The specification (Spare cells) gives the built mix by region and kind.
Scan has 40 chains of at most 497 flops, one domain each, with all 19,657
scan flops; the shift simulation of the routed netlist passed through every
chain in 697 cycles. Decap: 1,145 DECAPx2 (792 SL, 186 L, 167 R), 1.32 pF
at TT and 1.16 pF at SS, 171 of them beside the 768 read-path cells of the
buffer and 974 beside the clock tree.

Before and after
----------------

Sign-off of release 1.3 (its release run) against sign-off of release 2.0
(record run of commit 500b58c, equal to the release run):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
   * - setup, func SS, outputs / registers
     - 34.8 / 44.1 ps
     - 38.2 / 64.6 ps
   * - setup, func FF, outputs / registers
     - 71.1 / 302.9 ps
     - 72.2 / 330.7 ps
   * - setup, shift SS / FF
     - 468.6 / 741.3 ps
     - 472.5 / 743.0 ps
   * - hold, func SS / FF
     - 31.6 / 9.0 ps
     - 32.4 / 11.4 ps
   * - hold, shift SS / FF
     - 31.6 / 9.0 ps
     - 35.7 / 11.4 ps
   * - worst slew, SS / TT / FF
     - 0.261 / 0.185 / 0.154 ns
     - 0.205 / 0.180 / 0.177 ns
   * - core_clk insertion, SS
     - 238.8 to 275.6 ps
     - 233.8 to 298.4 ps (271.1 to 298.4 without ``port_enable``'s register)
   * - ctl_clk insertion, SS
     - 293.6 to 320.3 ps
     - 291.5 to 308.8 ps
   * - skew, core / control / receive, SS
     - 36.8 / 26.7 / 8.6 ps
     - 64.6 / 17.3 / 8.0 ps (core 27.3 ps without ``port_enable``'s register)
   * - static IR drop, VDD / VSS
     - 1.44% / 1.07%
     - 1.28% / 1.06%
   * - starting utilization
     - 53.99%
     - 53.96%
   * - power, workload, TT
     - 49.42 mW
     - 49.59 mW
   * - cells after synthesis / at sign-off
     - 62,091 / 61,983
     - 61,966 / 61,867
   * - SLVT share
     - 2.8%
     - 3.3%
   * - wire length
     - 588,443 um
     - 569,896 um
   * - spares
     - 1,137, 619 free
     - 1,504, all free
   * - scan flops on chains
     - 19,747 (the 13 functional flops on spares off the chains)
     - 19,657, every functional flop

No margin ends smaller than 1.3's. The worst output setup is
``axil_awready`` at SS, launched by ``port_enable``; the worst hold at FF
is a scan hop into ``g_port[3].u_rx_fifo.g_entry[4].entry[0]``. The core
domain's skew grew from 36.8 to 64.6 ps, within the 80 ps cap, because
``port_enable``'s register is clocked early on purpose.

Hand-off and the chip timing run
--------------------------------

The integration notes now time the six outputs that ``port_enable`` gates
single-cycle from ``core_clk`` with the 0.8 ns budget (R23). ``make
signoff`` runs ``scripts/chip_timing.tcl`` on release 2.0's timing models at
SS and FF under the notes' constraints (``constraints/chip_axil.sdc``, equal
to the notes' example), and once under the old notes' multicycle on every
AXI4-Lite pin (``tests/cases/chip/old_notes.sdc``), where it must fail:

.. code-block:: text

   PASS chip/ss/single_cycle 7 pins to be captured one cycle after launch, captured otherwise: none
   PASS chip/ss/long_wire 1.0 ns of wire, 7 of 7 single-cycle outputs miss setup, worst -130.95 ps at irq, met or untimed: none
   FAIL chip/ss/single_cycle 7 pins to be captured one cycle after launch, captured otherwise: 6, such as {axil_awready after 2} {axil_wready after 2} {axil_arready after 2}

The views check holds each of the six to a single arc from ``core_clk`` in
both models (latest ``irq`` 69.3 ps after the clock-tree path at SS).

``make frozen-1-3``, run in the record run's checkout after it, built
release 1.3 from commit c0cf318 in a work tree of its own (its final DEF
c55b1542... again, 14.7 minutes on 4 threads) and compared release 2.0's
final DEF (7c1ff8db...) with it::

    PASS  frozen       4 of 4 items passed, 131 s

Ports, pins, pin order and outline had 0 changes each. The same target on
the first record run's layout had passed too.

Metal-only rehearsal
--------------------

The stage now starts from release 2.0's database. On the rehearsal patch
it reconnected 16 spares and routed 39 nets again, with no repair needed;
the bench passed on the patched RTL and the changed netlist and failed on
the release netlist. The hold test at 60 ps put 4 spare buffers in 2
rounds (new flops from 37.3 and 39.7 ps), and the setup test at 400 ps put
3. ``eco-signoff`` passed frozen, equiv, rtl, slack, electrical, routing
and drc.

Record and release runs
-----------------------

The first ``make signoff SIGNOFF_RECORD=1``, on a clean checkout of commit
be96e25, gave SIGNOFF PASS from the sign-off command but failed the two own
checks named under Layout. The record run on a clean checkout of commit
500b58c then passed in 60.0 minutes::

    SIGNOFF PASS csidma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    checks: 154 passed, 0 failed, 0 pending

It wrote release 2.0's rows of ``runs/signoff.csv`` from the final DEF
7c1ff8db..., the same as the work build's, so the flow repeats exactly on 8
threads. The mutant draw caught 26 of 30 over all modules and 19 of 20 in
control, with one more proved equivalent; the five survivors are the four
of earlier draws and the buffer front's entry state (specification,
Verification). Coverage was 99.1% of lines and 99.0% of branches.

The release run, ``make signoff SIGNOFF_RELEASE=1`` on a clean checkout of
623be37, took 56.4 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: 154 passed, 0 failed, 0 pending

What is open
------------

- The reader's attempts that were not run: ring size 15 wrapping past
  32,768 descriptors, and a ``RING_SIZE`` write within a few cycles of a
  drain's end.
- In the chip-level timing run, hold at FF with no chip wire is 1.0 ps on
  ``axil_arready`` (15.5 ps at SS), because ``port_enable``'s register is
  clocked early; 1.1's models gave 9.3 ps at FF on ``ctl_phase``.
- No case covers an error completion that stops a stream while its next
  read waits in egress (interface specification, Where requests meet).
- The bench's named cases run at the testbench's seed 1.
- The spare flops are off the scan chains, and the earlier items of
  releases 1.0 to 1.3 that stand are in the README (Open or thin).


