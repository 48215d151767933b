Sign-off at RTL freeze
======================

``SIGNOFF_RECORD=1 make signoff`` ran from a clean checkout of commit
e1a9058: the frozen RTL of commit ca33714, the testbench of commit 10108c4
and the flow with the changes below. Synthesis gave 61,816 cells. The flow
took about 8 minutes to the views on 8 threads, and the sign-off command
about 21 minutes. It ended::

    SIGNOFF PASS csidma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    checks: 104 passed, 0 failed, 0 pending

``signoff/pending`` was empty for this run. The record check wrote its 16
figures to ``runs/signoff.csv``, which is committed from this run.

After the review of the late changes had corrected documents and comments,
``make signoff`` ran again from a clean checkout of commit 2a438ad, without
``--record``. It gave the same figures and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: 104 passed, 0 failed, 0 pending

What changed since sign-off 3
-----------------------------

Sign-off 3 ended OPEN with four items. Each was traced to its cause before
the next layout run.

.. list-table::
   :header-rows: 1

   * - item in sign-off 3
     - cause
     - fix
   * - crossings, reset/core_rst_n: 3,273 clock-gate enables reached
     - synthesis folded the test-mode reset bypass into the logic behind it,
       so ``test_mode`` = 0 no longer blocked the port
     - each bypass is one AO22 instance, ``reset_mux`` (commit 2ba38f6)
   * - ir: 5.58% VDD, 6.97% VSS
     - ungated macro clocks, 60.8 mW of the 103.6 mW, because the macros'
       Liberty charges every clock edge
     - macro clocks gated by their enables (commit ca33714), feed points
       along each bump pad and the die aligned to the bump grid (commit
       e0d1478), see ``ir_drop.rst``
   * - mutants: 22 of 30
     - header credits always ran out before data credits in the backlog run,
       and port 0's FIFO pointer stopped at one position in the overflow run
     - both runs sharpened (commit 10108c4)
   * - record
     - no run with ``--record``
     - this run

Two layout runs on the new RTL then showed what else was needed. The first
missed setup by 14 ps after routing on the AXI4-Lite outputs that
``port_enable`` gates. That path starts on a core edge between two control
edges, so it has one core cycle less the 0.8 ns port budget. With two delay
buffers ahead of the core tree's root, the core launch came too late for
that budget. One buffer in place of two made it +10 to +14 ps in the flow
(commit 7504c37). A trial sign-off on that layout then failed on one slew
(0.459 ns against 0.32 ns at a hold buffer driving three buffer macros'
address pins) and on two shift-mode exceptions that matched no path once
the reset bypass was a cell. The ECO stage now repairs slew and capacitance
on its extraction and setup within a 10 ps margin (commits 47207ce and
e074c92), and the two exceptions were removed (commit b97fc21).

With one buffer the control leaves still trail the core leaves. In this run
they do so by about 43 ps at SS, between the midpoints of 250.5 to 283.3 ps
(core) and 299.2 to 321.3 ps (control) in the table below.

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
     - 69.2
     - 40.0 (``ctl_phase``)
     - 29.8
     - 35.7
   * - func FF
     - 378.9
     - 72.8
     - 5.6 (``csi1_data[17]`` input)
     - 27.0
   * - shift SS
     - 476.9
     - 5,464.1
     - 29.8
     - 100.8
   * - shift FF
     - 749.1
     - 5,736.0
     - 7.0
     - 49.6

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - sign-off 3
     - this run
   * - verdict
     - OPEN (mutants, crossings, ir, record)
     - PASS
   * - synthesized cells
     - 63,530
     - 61,816
   * - power on the workload
     - 103.6 mW
     - 49.4 mW
   * - static drop VDD / VSS
     - 5.58% / 6.97%
     - 1.29% / 1.07%
   * - mutants, all / control
     - 22 of 30 / passed
     - 26 of 30 / 15 of 20
   * - core_clk insertion, SS (own check)
     - 271 to 306 ps
     - 250.5 to 283.3 ps
   * - ctl_clk insertion, SS (own check)
     - 285 to 304 ps
     - 299.2 to 321.3 ps
   * - skew core / control / receive, SS (own check)
     - 35 / 19 / 7 ps
     - 32.8 / 22.1 / 5.6 ps
   * - SLVT share (own check)
     - 4.3%
     - 4.1% (3,248 of 78,283)

A few lines of the report::

    PASS  slack        36 of 36 items passed, 424 s
    PASS  electrical   13 of 13 items passed, 416 s
    PASS  ir           2 of 2 items passed, 888 s
    PASS  mutants      2 of 2 items passed, 1243 s
    ir drop/VDD | 1.2859 % (at most 2), 9 mV at u_wcb.g_lane[2].u_bank1.u_macro
    ir drop/VSS | 1.0677 % (at most 2), 7.47 mV at u_wcb.g_lane[3].u_bank1.u_macro
    coverage lines | 98.934 % (at least 90), 1577 of 1594 covered
    coverage branches | 98.744 % (at least 90), 786 of 796 covered

What is thin or unchecked
-------------------------

- Hold at FF is 5.6 ps on a receive input and 7.0 ps in shift, and the
  worst slew is 0.317 ns against 0.32 ns, again at a hold buffer driving
  buffer macro address pins. Both pass, with little room.
- Every figure that touches an SRAM macro is an estimate. The macros have
  typical views only, derated by 1.45 at SS and 0.75 at FF, and their power
  is the stand-in Liberty plus the specification's estimates.
- Four mutants survive. One (``reset_mux`` in the receive reset, stuck at 1
  on its functional select) changes only test mode, which the functional
  bench ties off. From a reading of the RTL, the other three (a counter's
  reset in ``csr_event_counter``, a frame-number gate in
  ``csi_packer_lane``, a dword placement in ``csi_beat_builder``) are
  believed not to be visible at the ports. That was not proved.
- The cell count (61,713 cells at sign-off's count against the planned
  figure of about 48,000) and the context RAMs' use stand as differences
  from the first plan, given in the csidma specification (section RTL
  freeze).
