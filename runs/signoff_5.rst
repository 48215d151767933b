Sign-off 5: release 1.0
=======================

Two full runs make up this sign-off, on the frozen RTL of commit ca33714.
A release run compares its figures with the committed record and can't
write one, so the record came first. ``signoff run --record`` on the build
of a clean checkout of commit c539afc (``make signoff`` had built the layout,
the views and the own checks there) ended::

    SIGNOFF PASS csidma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    checks: 113 passed, 0 failed, 0 pending

Its 16 figures are ``runs/signoff.csv`` (commit 8c261c4). Then
``make signoff SIGNOFF_RELEASE=1`` ran from a clean checkout of commit
8c261c4, with an empty ``signoff/pending``. It ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: 113 passed, 0 failed, 0 pending

and its report.json carries ``"release": true``. Every figure but the
simulation's run time equalled the record run's, and both runs wrote the same final DEF (SHA-256 a7cd164b...).

Synthesis gave 61,816 cells, as in sign-off 4. The flow took
about 8 minutes to the views on 8 threads, the own checks about 5 and the
sign-off command about 25. The two runs built the same layout, cell for
cell, as the trial of commit 10aeb0c did.

What changed since sign-off 4
-----------------------------

The RTL is the frozen RTL of commit ca33714. The changes are in the flow,
the bench, the hand-off views and the sign-off scripts.

Slew at the macro pins
~~~~~~~~~~~~~~~~~~~~~~

Sign-off 4 passed with a worst slew of 0.317 ns against the 0.32 ns limit,
at a hold buffer that drove three buffer macros' address pins, and the trial
sign-off before it had failed at 0.459 ns on the same kind of net. A build of
commit 4907f86 (the flow of sign-off 4) showed the cause again on the
context RAMs. Their write address bits 0 to 3 each had one ``HB1xp67`` hold
cell driving the shared net to both context macros, at 0.315 to 0.319 ns on
the flow's extraction::

    hold18531/Y   290.00  318.95  -28.95 (VIOLATED)     limit set to 0.29 ns for the probe
    hold18531 HB1xp67_ASAP7_75t_R  in-net net10295 driven by hold12135 (BUFx2_ASAP7_75t_SL)
       loads: u_addr_gen.u_ctx.u_macro_high/waddr_in[2]  u_addr_gen.u_ctx.u_macro_low/waddr_in[2]

The macros' pins need about 50 ps of hold at every corner, and hold repair
puts its delay cell beside the driver of the failing pin's net. On a net
shared by several macros that is one small delay cell driving the whole
net. We fixed it in the placement stage, which builds those nets, rather
than by upsizing the cells in the ECO. After the port buffers, placement now
puts a ``BUFx2`` in front of every macro input pin whose net reaches more
than one macro, beside the pin and outside the keep-out (114 pins: the
buffer banks' read and write addresses and enables, the descriptor RAMs'
address, chip enable and write enable, and the context RAMs' addresses and
read enable). Hold repair then puts the delay on each macro's own one-pin
branch, and the shared net is driven by a cell that slew repair sizes for
it. Every slew repair also keeps 10% of the limit in hand
(``repair_design -slew_margin 10``), so that the aim of 0.29 ns holds on the
extracted wires (commit 10aeb0c).

A trial layout of commit 10aeb0c gave, in sign-off's slack and electrical
checks, a worst slew of 0.235 ns at SS and 0.191 ns at FF. The new cells
moved the trees a little, and the flow's hold margin then padded the
narrowest shift-mode hold ends in the ECO stage (1,550 and 288 hold cells in
its two rounds). Hold at FF rose from 5.6 to 9.7 ps in func and from 7.0 to
7.8 ps in shift, and setup from 40.0 to 47.4 ps.

Outline in the limits
~~~~~~~~~~~~~~~~~~~~~

The specification's limits now hold the outline fixed at RTL freeze as a
goal on ``die_area_um2`` (24,393 to 24,394 um2). The copy in ``signoff/``
equals the locked file (commit 4907f86), and the goal passes.

Bench
~~~~~

Three runs were sharpened for the mutants that survived sign-off 4 (commit
c539afc). ``reset_rx`` ends with a test-mode part, in which each reset pin
reaches the logic directly, so the receive reset's test-mode bypass is
exercised. ``reset_core`` cuts a line with a payload CRC error on every
port. ``completions`` holds 28 reads outstanding and answers them split and
out of order, with idle cycles inside a completion.

Hand-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

``make views`` now writes the scan chain table ``csidma_scan.txt``, the scan
shift simulation reads it, and the views check holds it to the routed
netlist. ``make signoff`` now also runs the four-state reset simulation, the
egress ready-to-header bench and the four unit benches, which ran only in CI
or nowhere, and takes ``SIGNOFF_RELEASE=1`` for the release bars.

Figures
-------

.. list-table:: Worst slack (ps), from sign-off's slack check
   :header-rows: 1

   * - scene
     - setup, registers
     - setup, outputs
     - hold, registers
     - hold, outputs
   * - func SS
     - 116.0
     - 47.4 (``ctl_phase``)
     - 30.0
     - 28.9 (``axil_arready``)
   * - func FF
     - 390.4
     - 70.2
     - 9.7
     - 28.6
   * - shift SS
     - 490.7
     - 5,598.7
     - 30.0
     - 95.5
   * - shift FF
     - 758.6
     - 5,784.8
     - 7.8 (``fab_rx_data[6]`` input)
     - 51.2

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - sign-off 4
     - sign-off 5
   * - verdict
     - PASS
     - PASS, and PASS under the release bars
   * - worst slew SS / FF (sign-off electrical)
     - 0.317 ns / not kept
     - 0.235 ns / 0.191 ns
   * - setup, worst
     - 40.0 ps
     - 47.4 ps
   * - hold func FF / shift FF
     - 5.6 / 7.0 ps
     - 9.7 / 7.8 ps
   * - cells placed, buffers and fill aside (sign-off size)
     - 61,713
     - 61,713
   * - standard-cell area
     - 12,129 um2
     - 12,288 um2
   * - power on the workload, static drop VDD / VSS
     - 49.4 mW, 1.29% / 1.07%
     - 49.6 mW, 1.29% / 1.07%
   * - core_clk insertion, SS (own check)
     - 250.5 to 283.3 ps
     - 266.0 to 295.4 ps
   * - ctl_clk insertion, SS (own check)
     - 299.2 to 321.3 ps
     - 316.5 to 337.1 ps
   * - skew core / control / receive, SS (own check)
     - 32.8 / 22.1 / 5.6 ps
     - 29.5 / 20.6 / 8.5 ps
   * - SLVT share (own check)
     - 4.1% (3,248 of 78,283)
     - 4.0% (3,212 of 80,739)
   * - mutants, all / control
     - 26 of 30 / 15 of 20
     - 26 of 30 / 19 of 20
   * - own checks
     - 104
     - 113

A few lines of the record run's report::

    PASS  slack        36 of 36 items passed, 390 s
    PASS  electrical   13 of 13 items passed, 384 s
    PASS  ir           2 of 2 items passed, 1173 s
    PASS  mutants      2 of 2 items passed, 1390 s
    slew/func/SS | 0 pins over; worst u_desc_engine.g_stream[13].u_ring_gate.u_icg/ENA 0.2349 ns (at most 0.32)
    slew/func/FF | 0 pins over; worst rebuffer3933/A 0.1912 ns (at most 0.32)
    goals die_area_um2/max | 24393 (at most 24394)
    mutants all | 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    mutants control | 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Mutants
-------

The draw of this sign-off differs from that of sign-off 4 in its control
half. Four control mutants that the bench now catches were survivors of
that draw (three in ``desc_completion``, caught by the 28 split reads of
``completions``, and one in ``csi_rx``, caught by the cut CRC-error line of
``reset_core``). The receive reset's test-mode bypass in ``reset_sync``,
which survived sign-off 4, is not drawn now; the test-mode part of
``reset_rx`` fails on a copy of the RTL that carries it (8 status records
missing). Five mutants survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - what was tried
     - result
   * - ``reset_mux.v:17``, the receive reset's core-side select held at 1
     - bench test-mode part, equivalence with ``test_mode`` held at 0
       (``make mutant-proofs``)
     - proved equivalent outside test mode; without the hold the checker
       finds the difference, which no reset of the specified length shows
       at a port
   * - ``csr_event_counter.v:28``, one ``FRAMES_DROPPED`` counter's reset
       term held at 1
     - reading, bench, sequential equivalence from reset
     - undecided at the checker's 1,500 s budget
   * - ``csi_packer_lane.v:386``, a frame-number gate enabled at every frame
       start of its port
     - reading, bench, sequential equivalence from reset
     - undecided
   * - ``csi_beat_builder.v:129``, dword 7 also written by earlier
       two-dword tokens
     - reading, bench, sequential equivalence from reset
     - undecided
   * - ``wcb_front.v:520``, chunk entries never marked as filling (control)
     - reading, bench, equivalence from reset and from any power-up
     - undecided from reset; from any power-up the checker finds a
       difference, which we believe starts in a state that no reset reaches

The csidma specification (section Verification) gives the reason each is
believed invisible at the ports. An undecided proof is not a pass, so these
four stand as survivors. Both bars pass with them.

What is thin or unchecked
-------------------------

- Hold at FF is 7.8 ps in shift (``fab_rx_data[6]`` input) and 9.7 ps in
  func. The worst slew is now 0.235 ns, 27% under the limit.
- The ECO stage added 1,838 hold cells in its two rounds to lift the
  narrowest hold ends over its 5 ps margin. With the 114 branch buffers they
  raised the standard-cell area by 1.3%.
- Checks with a limited reach, as sign-off's notes give them: the DRC deck
  ran on 52 of the die's 260 windows, the kit has no LVS deck (the GDS's
  metal and vias were traced to the cells' pins, with no device
  extraction) and no antenna rules, the macros are black boxes in the GDS,
  one set of RC rules serves both corners, and the power leaves out glitch
  power because the activity comes from a run without cell delays.
- Every figure that touches an SRAM macro is an estimate. The macros have
  typical views only, derated by 1.45 at SS and 0.75 at FF, and their power
  is the stand-in Liberty plus the specification's estimates.
- The cell count and the context RAMs' use stand as differences from the
  first plan (csidma specification, section RTL freeze).
