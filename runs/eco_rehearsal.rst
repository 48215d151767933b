Metal-only change, rehearsed on release 1.1
===========================================

The metal-only stage (``make eco-metal``) was rehearsed on the routed
database of release 1.1 with a change written for the purpose and kept as
``tests/cases/eco/irq_bad_completion.patch``. It is never merged. The change
adds bit 20 (``BAD_COMPLETION``) to ``IRQ_STATUS``. A completion whose tag is
not outstanding sets it, the same event that ``BAD_COMPLETIONS`` counts, and
a write of 1 to bit 20 clears it. It does not drive ``irq``. The patch adds
a status flop in the core domain, a clear-mask flop and a read flop in the
control domain, and ORs the read flop into ``axil_rdata[20]`` after the read
register, so the 32-bit read mux stays as it is.

The stage was first run on a trial build of the 1.1 flow whose final DEF
is the same, byte for byte, as the record and release runs' (SHA-256
6431fb05...), with the stage of commit 5eead9c. The release run of ``make
signoff`` (commit 471afc0) ran it again as part of its own checks and got
the same spares, nets and slack reports. The sign-off lines below are the
release run's.

The patch
---------

Synthesis of the patched RTL took 40 seconds and gave 3 more registers.
``flow/eco_patch.py`` found four changed points against the routed netlist
(the port ``axil_rdata[20]`` and the three new registers), reused 10 nets
that the routed netlist already has (``w_data[20]``, ``w_strobe[2]``,
``read_data[20]`` and the bad-completion event flop among them), and mapped
the rest onto 14 spare gates. Its self-check found all 22,317 register
inputs, clock-gate enables and outputs equal to the patched netlist on
16,384 random patterns.

::

    eco_patch: gates 14 (AOI22 1, INV 5, NAND2 1, NOR2 7)
    eco_patch: flops 3 (core_clk 1, ctl_clk 2)
    eco_patch: rewires 1
      output6292 A eco_net_4

The layout step
---------------

``flow/eco_metal.tcl`` took the nearest free spare of each kind. Every flop
came from group 8, in the register area, and the gates from groups 0, 7, 8,
9, 10, 15 and 22. The buffer in front of ``axil_rdata[20]`` had its input
moved to the new NAND2. No cell was added, moved or resized. 41 nets were
routed again: the 17 new ones, 10 reused ones that gained a load, the old
input net of the port buffer, and 13 spare tie nets that lost a load. The
detailed route ended without violations, and the step took about 30
seconds.

.. list-table:: Spares reconnected
   :header-rows: 1

   * - kind
     - count
     - spares
   * - NOR2
     - 7
     - ``spare_g00_nor2x1_1``, ``spare_g07_nor2x1_3``, ``spare_g08_nor2x1_0``, ``_2``, ``_3``, ``spare_g09_nor2x1_4``, ``spare_g15_nor2x1_4``
   * - INV
     - 5
     - ``spare_g07_invx2_5``, ``spare_g08_invx2_0``, ``_1``, ``_2``, ``spare_g10_invx2_0``
   * - NAND2
     - 1
     - ``spare_g22_nand2x1_0``
   * - AOI22
     - 1
     - ``spare_g07_aoi22x1_1``
   * - flop, core_clk
     - 1
     - ``spare_g08_flop_core_clk_0``
   * - flop, ctl_clk
     - 2
     - ``spare_g08_flop_ctl_clk_0``, ``_1``

Slack
-----

On the flow's extraction the worst slack of each scene moved by 0.1 ps at
most. The changed paths have ample room. The path to ``axil_rdata[20]`` now
starts at the new read flop or at ``read_data[20]`` and passes the new NAND2.

.. list-table:: Slack before and after, ps, flow extraction
   :header-rows: 1

   * - scene
     - worst setup
     - worst hold
     - ``axil_rdata[20]`` setup
     - ``axil_rdata[20]`` hold
     - new flops, worst setup
     - new flops, worst hold
   * - func SS
     - 10.5, 10.4
     - 8.0, 8.1
     - 858.7, 717.8
     - 180.0, 261.4
     - 336.9
     - 117.8
   * - func FF
     - 56.0, 55.9
     - 9.8, 9.8
     - 1,004.6, 947.9
     - 86.7, 121.8
     - 670.4
     - 54.2
   * - shift SS
     - 460.1, 460.1
     - 33.1, 33.1
     - 5,708.2, 5,564.1
     - 125.4, 206.8
     - 5,257.6
     - 204.4
   * - shift FF
     - 733.9, 733.9
     - 9.8, 9.8
     - 5,855.8, 5,797.2
     - 44.4, 79.5
     - 5,607.7
     - 87.2

Sign-off of the change
----------------------

``make eco-signoff`` ran sign-off with ``signoff/csidma_eco.toml``, which
takes the release's limits and settings, the patched RTL and its synthesis,
and a ``[frozen]`` table against the release's final DEF. Every check that
a metal-only change must pass passed::

    PASS  equiv        6 of 6 items passed, 172 s
    PASS  electrical   13 of 13 items passed, 183 s
    PASS  slack        36 of 36 items passed, 189 s
    PASS  frozen       3 of 3 items passed, 205 s
    PASS  rtl          6 of 6 items passed, 326 s
    PASS  routing      6 of 6 items passed, 438 s
    PASS  drc          3 of 3 items passed, 563 s
    SIGNOFF PARTIAL csidma_eco (not signed off): 7 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what it saw
   * - ``frozen``
     - pass
     - base layers, pins and outline: 0 changes from the release
   * - ``equiv``
     - pass
     - 19,770 register next states, 303 outputs and 1,528 macro inputs equal to the patched synthesis
   * - ``rtl``
     - pass
     - the same against the patched RTL
   * - ``slack``
     - pass
     - 36 of 36 items; setup 34.8 ps (outputs) and 44.5 ps (registers) at func SS, hold 9.0 ps at FF, as before the change
   * - ``electrical``
     - pass
     - 13 of 13 items; slew, capacitance and fanout as before the change
   * - ``routing``
     - pass
     - 0 opens of 81,418 signal nets, 0 shorts, 0 violations, nothing above M7
   * - ``drc``
     - pass
     - GDS against the database, and the deck on its 52 windows

The sign-off's ``PARTIAL`` verdict only says that the other checks were
left out on purpose. The bench, coverage and mutant checks would run the
release's testbench, which reads ``IRQ_STATUS`` bit 20 as 0.

The change at the ports
-----------------------

``make eco-bench`` runs ``tests/eco/irq_bad_completion_tb.sv``, which drives
only the block's ports: after reset bit 20 reads 0, a completion with an
unknown tag makes ``BAD_COMPLETIONS`` read 1 and ``IRQ_STATUS`` read
0x00100000 with ``irq`` low, a write without bit 20 leaves it, a write of
bit 20 clears it, and a second bad completion sets it again. It passed on
the patched RTL and on the changed routed netlist (5 seconds without timing),
and it fails on the release's routed netlist, where bit 20 stays 0.

What was not checked
--------------------

- The stage repairs hold from spare buffers. The rehearsal needed none at
  the stage's 5 ps margin, so the repair was tried with a margin of 100 ps
  (``make eco-hold-test``, in ``make signoff``): the three new flops had 54
  to 97 ps at FF, and four spare buffers in two rounds brought all three over
  100 ps (the changed layout was not signed off). Setup repair is not
  automated; a missed setup path needs a spare buffer in the patch by hand.
- The patch tool's own check is by random simulation. The proof that counts
  is sign-off's ``equiv`` and ``rtl`` above.
- The bench does not line up a bad completion with a clear in the same
  cycle, because the interface specification gives no latency from a
  completion to the status.
- Scan: the spare flops are not on the chains, so the three new registers
  are not scanned.
