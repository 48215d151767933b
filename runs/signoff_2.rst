Sign-off from a clean checkout
==============================

``make signoff`` ran from a clean checkout of commit 8085e26 (RTL of
commit 4f8ea83, real descriptor engine, 62,013 cells after synthesis and
19,747 scan flops in 40 chains). It rebuilt synthesis and every layout
stage to GDS, ran the project's checks and then the sign-off command.

All 94 of the project's own items passed: clock insertion, skew and
clock-pin slew in both modes at SS and FF, the approved list rebuilt from
the kit with no instance outside it, an SLVT share of 4.9%, outline,
utilization, keep-outs, pins, routing layers and the 40 chains on the final
database, and a shift of a pattern through every chain of the routed
netlist. ``make test-own-checks`` then showed each script failing on a bad
input (6 passed): a clock-path slew limit of 5 ps, a source latency of
400 ps, a missing SPEF, a netlist with an AO221 and mostly SLVT cells, and
chain lengths one flop off. The sign-off command ended::

    SIGNOFF FAIL csidma (not signed off): 23 passed; failed: mutants,
    structure, crossings, ir; open: record

Timing met in every scene, the routing, DRC and LVS checks were clean, and
the clocks, electrical, parasitics and equivalence checks, which had failed
in the first sign-off, passed.

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS (ps)
     - hold WNS (ps)
     - core insertion (ps)
     - control insertion (ps)
     - skew core / control / rx (ps)
   * - func SS
     - 24.5
     - 31.5
     - 273 to 304
     - 303 to 324
     - 30.8 / 20.9 / 6.1
   * - func FF
     - 57.0
     - 7.1
     - 167 to 191
     - 169 to 181
     - 24.1 / 12.4 / 6.6
   * - shift SS
     - 506.8
     - 19.9
     - 273 to 304
     - 208 to 229
     - 30.8 / 20.9 / 6.1
   * - shift FF
     - 763.5
     - 2.7
     - 167 to 191
     - 120 to 132
     - 24.1 / 12.4 / 6.6

Slack is sign-off's, insertion and skew are from ``signoff/checks/clocks.tcl``
on the flow's SPEF. The worst clock-pin slew was 63.2 ps at SS and 53.4 ps
at FF, and the constraints set no clock-path limit.

What failed
-----------

- structure: axil_bresp and axil_rresp are constant and address bits 1:0
  are unread, as the interface specification has them. They are now listed
  under ``[[allow]]``, and ``--only structure`` then passed (7 of 7).
- ir: 6.72% on VDD and 6.66% on VSS, limit 2%. The run drew 103.7 mW,
  of which the SRAM macros took 90.4 mW, because sign-off adds the
  specification's estimates (29.6 mW in all) to what the macros' Liberty
  states. The grid and bumps were planned for about 55 mW. Open.
- crossings: core_rst_n reaches the enables of 3,273 clock gates. This
  belongs to the clocking RTL. Open.
- mutants: the workload run fails on the RTL as the mutant tool reads it,
  before any mutant is on. This belongs to the bench and RTL. Open.
- record: no run with ``--record`` was made.

The open items stand in ``signoff/pending`` with these figures.
