First sign-off of the full design
=================================

The first full sign-off ran on the layout of commit 5ebbe94 with the RTL of
commit 2753de5, from a clean checkout. It ended SIGNOFF FAIL. DRC, LVS,
routing, placement, grid, clocks, sdc, corners and macros passed, and every
scene met setup:

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS (ps)
     - hold WNS (ps)
   * - func SS
     - 47.7
     - 28.4
   * - func FF
     - 69.8
     - 6.4
   * - shift SS
     - 494.0
     - 27.9
   * - shift FF
     - 744.9
     - -0.7

Its failures, and what followed:

- rtl, structure, crossings, equiv, gatesim, power and ir could not read the
  netlist::

      ERROR: Cannot add cell `\core_clk_delay_0' because a signal with the
      same name was already created

  The core root's delay buffers and their nets had the same names. The nets
  are now ``core_clk_delayed_N``. The same clash left the net without
  parasitics (item parasitics).
- electrical, slew at SS: the test mode select reached the test mux at
  462 ps (limit 320 ps), because the mux had been moved to the core_clk pin
  after the last repair of slew. The cts stage now repairs slew after it
  moves the divider cells, and the global-route stage repairs it again.
- electrical, port_buffers: 45 inputs met logic directly. The place stage
  now puts a buffer on every port.
- slack, hold in shift at FF: 0.7 ps short at scan_in[10]. The ECO stage
  now pads every hold end that comes within 5 ps.
- bench, coverage, mutants and goals: the bench at that commit did not
  build (a task it calls was not yet committed). A later commit of the bench
  fixed it.
- record: no row in runs/signoff.csv, since no run with --record was made.

The fixes are commit 86e0541.
