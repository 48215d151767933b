Placed timing of the full design
================================

The flow's placement stage (``make place``, RTL of commit ec59cf8, scan
flops swapped in and stitched, 40 chains) times the placed design at SS
with the functional constraints: clocks ideal, 5% derates on cells and nets,
the macro arcs derated 1.45 late, the setup uncertainties of the
specification and estimated wire parasitics. Every clock has positive slack,
so no path was left for the back end that the RTL could still cut.

.. list-table::
   :header-rows: 1

   * - clock
     - worst setup slack (ps)
     - worst endpoint
   * - core_clk
     - 102.6
     - ``u_desc_engine.u_sequencer.count[0]`` (read count after the round-robin pick)
   * - ctl_clk
     - 290.8
     - ``u_csr_regs.read_data[8]`` (register read mux of the core counters)
   * - rx_clk
     - 1291.3
     - ``g_port[3].u_csi_rx.candidate_crc[3]`` (CRC over four bytes)
   * - port and crossing bounds
     - 226.6
     - ``u_egress.fab_tx_data[156]`` scan enable, against its 1 ns bound

Worst placed hold was 15.4 ps on core_clk (the completion input register)
and 9.7 ps on rx_clk. After the clock tree and routing the same endpoints
stay worst on core_clk and ctl_clk (97.9 and 273.3 ps in the final stage of
that run, on the flow's extraction). The sign-off figures of the routed
design are in ``signoff_2.rst``.
