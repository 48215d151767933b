Sign-off with the denser M7 grid
================================

``make signoff`` ran again from a clean checkout of commit f4b08f3, the
same RTL as sign-off 2 (commit 4f8ea83) with the M7 straps at 10.8 um.
Synthesis gave 63,530 cells. The command ended::

    SIGNOFF OPEN csidma (not signed off): 24 passed; open: mutants,
    crossings, ir, record
    checks: 94 passed, 0 failed, 0 pending

Every item that failed stands in ``signoff/pending``, so ``make signoff``
passed. The ports listed under ``[[allow]]`` passed structure (7 of 7). The
bench's workload now passes on the RTL that the mutant tool reads, and
mutants fail on their score instead: 22 of 30 caught, 73.3%, at least 85%.

.. list-table:: Worst slack by clock (ps), from sign-off's reports
   :header-rows: 1

   * - scene
     - core_clk setup / hold
     - ctl_clk setup / hold
     - rx_clk setup / hold
   * - func SS
     - 82.0 / 22.1
     - 9.8 / 39.1
     - 1,225.8 / 33.7
   * - func FF
     - 117.6 / 6.2
     - 43.0 / 9.9
     - 1,404.9 / 8.5
   * - shift SS
     - 5,104.3 / 22.1
     - no ctl_clk in shift
     - 4,898.1 / 42.2
   * - shift FF
     - 5,506.0 / 6.2
     - no ctl_clk in shift
     - 5,374.9 / 9.1

TNS was 0 in every scene. The worst setup ends of func at SS are still
the AXI outputs that port_enable gates (9.8 ps).

.. list-table:: Clocks on the flow's SPEF, from ``signoff/checks/clocks.tcl``
   :header-rows: 1

   * - mode and corner
     - core insertion (ps)
     - control insertion (ps)
     - rx insertion (ps)
     - skew core / control / rx (ps)
     - worst clock-pin slew (ps)
   * - func SS
     - 270.9 to 306.0
     - 285.2 to 304.2
     - 114.4 to 121.3
     - 35.1 / 19.0 / 6.9
     - 60.5
   * - func FF
     - 174.1 to 198.5
     - 158.7 to 170.8
     - 70.1 to 77.0
     - 24.4 / 12.1 / 6.9
     - 48.6
   * - shift SS
     - 270.9 to 306.0
     - 189.4 to 208.4
     - 114.4 to 121.3
     - 35.1 / 19.0 / 6.9
     - 60.5
   * - shift FF
     - 174.1 to 198.5
     - 109.6 to 121.7
     - 70.1 to 77.0
     - 24.4 / 12.1 / 6.9
     - 48.6

In shift the control domain is clocked through the test mux, straight from
the core_clk pin, so its insertion is shorter there. The drop is in
``ir_drop.rst``: 5.58% on VDD and 6.97% on VSS, against 2%.

Other figures of the run: cell area 12,210 um2, utilization 66.8% (cells,
taps and macros over the core), SLVT 4.3% of instances, 103.6 mW, wire
length 556,130 um, and no DRC marker of the router or of the KLayout deck.
