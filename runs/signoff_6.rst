Sign-off 6: release 1.1
=======================

Release 1.1 puts spare cells and decap into the base layers of release 1.0,
so that a later fix can be taken as a metal-only change, and adds the stage
that makes such a change. The RTL is the frozen RTL of commit ca33714, as in
1.0. Two full runs make up this sign-off, as for 1.0, because a release run
can't write the record. ``make signoff SIGNOFF_RECORD=1`` on a clean
checkout of commit 668b921 ended::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS csidma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    checks: 117 passed, 0 failed, 0 pending

Its figures are ``runs/signoff.csv`` (commit ca27703). Then ``make signoff
SIGNOFF_RELEASE=1`` ran from a clean checkout of commit 3f8bedb, with an
empty ``signoff/pending``, and passed (record 18 of 18, 128 own checks).
The metal-only stage's hold repair and its test came after that run, with
comment changes in four scripts, so the release was run again from a clean
checkout of commit 471afc0. That run ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: 129 passed, 0 failed, 0 pending

The three runs wrote the same final DEF (SHA-256 6431fb05...), and so did
the trial build on which the spares, the decap and the metal-only stage were
first tried. Every figure below is the record run's unless it names another.

What changed from 1.0
---------------------

Spare cells
~~~~~~~~~~~

A new stage after the scan stitch places 35 spare groups on a grid of 7 by 5
points, 27.6 by 23.9 um apart, over the core (``flow/spares.tcl``, csidma
specification section Spare cells). Eleven groups, where egress, the
descriptor engine, the address generator or the registers hold 30% or more
of the cells nearby, have twice the gates. In all there are 1,137 spare
cells, 1.41% of the 80,806 cell instances (taps, fill and decap aside), and
no cell is more than 20.9 um from a group centre (limit 25 um). Their inputs
are tied low, the gates and ties are dont_touch, and the 130 spare flops
hang on their domains' trees (92 core, 26 control, 12 receive) and off the
scan chains. ``make views`` writes ``csidma_spares.txt``, which the views
check holds to the routed netlist and DEF. Three damaged copies make it
fail (a spare left out, a spare listed 5 um from its place, every group
centre moved 60 um east).

Decap
~~~~~

A new stage between global and detailed routing puts up to two DECAPx2
cells within 3 um of each cell on a buffer macro's read data and each
clock-tree cell (``flow/decap.tcl``). The read-path cells sit in the full
lane channels and got 29 decaps, the clock-tree cells 890. The 919 cells add
1.06 pF at TT (0.93 pF at SS), from the kit's extracted cell netlists
simulated in ngspice, since neither the kit's Liberty nor its LEF gives a
capacitance (``make decap-report``). The final netlist leaves the decaps out,
as it leaves out taps and fill.

Metal-only stage
~~~~~~~~~~~~~~~~

``make eco-metal``, ``eco-bench`` and ``eco-signoff`` take a patch through
a metal-only change and sign it off with a configuration of its own. The
stage repairs hold at new flops from spare buffers, and ``make
eco-hold-test`` shows the repair acting with a 100 ps margin. ``make
signoff`` runs all of them on the rehearsal patch and adds their results to
the own checks. The rehearsal has a record of its own in this folder.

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
     - 44.6
     - 34.9 (``axil_wready``)
     - 31.5
     - 39.2
   * - func FF
     - 383.7
     - 71.1
     - 9.0 (receive FIFO entry)
     - 28.4
   * - shift SS
     - 469.1
     - 5,506.0
     - 31.5
     - 88.6
   * - shift FF
     - 740.9
     - 5,769.5
     - 9.0
     - 44.5

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.0 (sign-off 5)
     - release 1.1
   * - setup, worst (outputs / registers), func SS
     - 47.4 / 116.0 ps
     - 34.9 / 44.6 ps
   * - hold, func FF / shift FF
     - 9.7 / 7.8 ps
     - 9.0 / 9.0 ps
   * - hold, func SS / shift SS
     - 28.9 / 30.0 ps
     - 31.5 / 31.5 ps
   * - worst slew SS / FF, both modes (aim 0.29 ns)
     - 0.235 / 0.191 ns
     - 0.260 / 0.154 ns
   * - core_clk insertion, SS (own check)
     - 266.0 to 295.4 ps
     - 238.0 to 275.4 ps
   * - ctl_clk insertion, SS (own check)
     - 316.5 to 337.1 ps
     - 293.1 to 320.0 ps
   * - skew core / control / receive, SS (own check)
     - 29.5 / 20.6 / 8.5 ps
     - 37.4 / 26.9 / 9.0 ps
   * - SLVT share (own check)
     - 4.0% (3,212 of 80,739)
     - 2.8% (2,273 of 80,806)
   * - hold cells added after routing
     - 1,838
     - 1,598
   * - standard-cell area
     - 12,288 um2
     - 12,334.5 um2
   * - wire length
     - 556,577 um
     - 560,498 um
   * - power on the workload, static drop VDD / VSS
     - 49.6 mW, 1.29% / 1.07%
     - 49.4 mW, 1.44% / 1.07%
   * - spare cells / decap cells
     - none
     - 1,137 / 919
   * - own checks
     - 113
     - 117 (record run), 129 (release run)

The worst register path at SS lost most of its margin. It is the descriptor
sequencer's 64-bit address add (``carry`` to ``rdreq_addr[63]``), about 770
ps of logic, unchanged from 1.0, where it was not among the flow's five
worst paths. The tree now reaches its capture flop 28 ps before its launch
flop (223.1 against 251.3 ps in the flow's report). We take the cause to be
the tree's new clustering: the spare flops joined the tree before it was
built, and the groups moved the cells around them in legalization. Core skew
rose from 29.5 to 37.4 ps with it. The path still meets setup by 44.6 ps and the worst output by
34.9 ps.

Static drop on VDD rose from 1.29% to 1.44% of 0.70 V (10.1 mV at
``clkbuf_leaf_5_core_clk``, 1.60% of the 0.63 V of SS). The worst point
moved from the buffer macros to a clock leaf buffer in the middle of the
die. Both stay under the 2% limit. Hold at FF rose to 9.0 ps in both modes
with 240 fewer hold cells.

A few lines of the record run's report::

    PASS  slack        36 of 36 items passed, 390 s
    PASS  electrical   13 of 13 items passed, 384 s
    PASS  ir           2 of 2 items passed, 1225 s
    PASS  mutants      2 of 2 items passed, 1453 s
    slew/func/SS | 0 pins over; worst rebuffer3866/A 0.2595 ns (at most 0.32)
    ir drop/VDD | 1.4357 % (at most 2), 10.1 mV at clkbuf_leaf_5_core_clk (130.896, 52.11)
    PASS views/spares/reach 79669 cells, farthest 20.9 um from a group (macro_branch_866702), limit 25 um

Open and thin
-------------

- The metal-only stage repairs hold from spare buffers but not setup. A
  path that a change makes too slow needs a spare buffer written into the
  patch by hand.
- The spare flops are not on the scan chains, so registers that a change
  builds from them are not scanned.
- The read-path cells in the buffer lanes got 29 decaps for 768 cells,
  because the lane channels have no free sites next to them.
- The decap capacitance comes from the kit's cell netlists, whose wiring was
  extracted at typical conditions only.
- Everything listed as open for 1.0 stands: the undecided mutants, thin hold
  at FF (now 9.0 ps), estimates for every figure that touches an SRAM macro,
  the limited reach of the DRC and LVS checks, and the zero-delay race of
  ``ctl_clk``.

Run time
--------

On 8 threads the release run of commit 471afc0 took about 52 minutes: the
flow 7 to the views, the project's own checks 23 (about 14 of them for the
metal-only rehearsal, most of that its sign-off) and the sign-off command
21. The first release run took 51. The record run, which
had no rehearsal yet, took about 37 minutes, and the repeat of release 1.0
took 41. Expect 35 to 60 minutes for ``make signoff``, depending on the
load and on whether the rehearsal runs.
