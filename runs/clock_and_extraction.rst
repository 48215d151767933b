Clock tree, extracted timing and the control outputs
====================================================

These runs took the full design (real descriptor engine, 40 scan chains)
from placement to an ECO stage on extracted wires, between commits 5ebbe94
and 86e0541.

The timer never saw the extraction
----------------------------------

The ECO stage repaired the hold misses that its extraction showed, and the
final stage, reading the same database afresh, showed them again::

    flow: eco shift_ss setup   587.0 ps, hold   -53.0 ps
    flow: eco round 1 repairs hold
    flow: eco func_ss  setup     6.9 ps, hold     4.0 ps     (round 2)
    flow: shift_ss setup   534.2 ps, tns 0.0 ps, hold  -53.0 ps   (final)

The router's extract_parasitics fills the database, but its timer takes the
values only through a SPEF file. Timing after extraction was still the
global-route estimate, which put the latest core register at 184 ps against
262 ps from the SPEF (OpenROAD reading the same SPEF gave 262 ps too). The
ECO and final stages now write the SPEF and read it back before they time
anything.

The control outputs
-------------------

With timing on the extraction, the AXI outputs that port_enable gates
missed both checks at once at SS (setup -5.3 ps, hold -1.7 ps). port_enable
is a core register, and the outputs are timed against ctl_clk, whose tree
started about 75 ps after the core tree: insertion 233 to 262 ps on the core
clock against 312 to 333 ps on the control clock. The window between the
hold and setup checks is only some 40 ps wide, and it sat where the path
could not reach it. Repair could not close it.

Two changes follow in ``flow/cts.tcl``. The divider, its output inverter,
the test mux and the divider's feedback gate are sized and fixed beside the
core_clk pin. Before that, repair had moved the test mux 55 um away, and the
control insertion was 343 to 361 ps. Then a chain of buffers ahead of the
core tree's root buffer delays the core tree to meet the control tree.
Three buffers overshot (core 303 to 334 ps, setup -8.9 ps), two balanced it.

.. list-table:: Flow timing on extracted wires at SS, func mode
   :header-rows: 1

   * - run
     - core insertion (ps)
     - control insertion (ps)
     - setup WNS (ps)
     - hold WNS (ps)
   * - no root delay, mux moved away
     - 251 to 280
     - 343 to 361
     - -5.3
     - -1.7
   * - three root buffers
     - 303 to 334
     - 305 to 329
     - -8.9
     - 26.8
   * - two root buffers (bac7f26)
     - see the sign-off runs
     - see the sign-off runs
     - 20.6
     - 3.2

Insertion and skew here are from ``signoff/checks/clocks.tcl`` on the final
SPEF. The AXI outputs stay the worst setup ends of the func mode at SS.
