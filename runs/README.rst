Runs
====

Each row is one layout run that decided something. Timing is the worst
slack over the four scenes (func and shift at SS and FF) where the run had
them, else func at SS. Rows before commit 5ebbe94 time on the router's
estimates; from there on the flow's figures are on its own extraction, and
the sign-off rows on sign-off's. Overflow counts global-routing edges over
their adjusted capacity after repair. DRC counts the router's markers,
and in sign-off rows the KLayout deck's. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - trial of clock tree and routing
     - 4ef10f6
     - stand-in descriptor engine
     - route; extraction refused 203 nets
     - -144.6
     - -1,364.9
     - 17.2
     - 29
     - 1,853
     - 9,666
   * - pin columns between M5 tracks
     - f1444ab
     - stand-in
     - route
     - -163.3
     - not kept
     - 16.0
     - 22
     - 0
     - not kept
   * - fabric-port fence, M6 reserve
     - 58ada0c
     - stand-in
     - global route
     - 3.0
     - 0
     - 2.3
     - 1
     - not routed
     - not kept
   * - first full design
     - 65c97db
     - full, 19,337 scan flops
     - scan stitch: 34 chains of 600 needed, 32 ports
     - 
     - 
     - 
     - 
     - 
     - 
   * - extracted timing read back
     - 5ebbe94
     - full, 40 chains
     - GDS
     - -5.3
     - -10.4
     - -1.7
     - 0
     - 0
     - not kept
   * - sign-off 1
     - 5ebbe94
     - 2753de5
     - GDS, sign-off
     - 47.7
     - 0
     - -0.7
     - 0
     - 0
     - 11,789
   * - sign-off 2, ``make signoff``
     - 8085e26
     - 4f8ea83
     - GDS, sign-off
     - 24.5
     - 0
     - 2.7
     - 0
     - 0
     - 12,167
   * - sign-off 3, ``make signoff``
     - f4b08f3
     - 4f8ea83
     - GDS, sign-off OPEN
     - 9.8
     - 0
     - 6.2
     - 0
     - 0
     - 12,210
   * - gated macro clocks, reset cells
     - ca33714
     - ca33714
     - GDS
     - -6.7
     - -35.7
     - 7.3
     - 0
     - 0
     - not kept
   * - core tree one delay cell
     - 7504c37
     - ca33714
     - GDS
     - 9.0
     - 0
     - 6.2
     - 0
     - 0
     - not kept
   * - trial sign-off, ECO setup margin
     - 47207ce
     - ca33714
     - GDS, sign-off FAIL
     - 40.0
     - 0
     - 5.6
     - 0
     - 0
     - 12,129
   * - sign-off 4, ``make signoff`` at RTL freeze
     - e1a9058
     - ca33714
     - GDS, SIGNOFF PASS
     - 40.0
     - 0
     - 5.6
     - 0
     - 0
     - 12,129
   * - sign-off 4 repeated after the review
     - 2a438ad
     - ca33714
     - GDS, SIGNOFF PASS, record passed
     - 40.0
     - 0
     - 5.6
     - 0
     - 0
     - 12,129
   * - trial of macro branch buffers and a 10% slew margin, sign-off's
       layout checks only
     - 10aeb0c
     - ca33714
     - GDS, 20 layout checks passed (no bench, power or IR)
     - 47.4
     - 0
     - 7.8
     - 0
     - 0
     - 12,288
   * - sign-off 5, record run
     - c539afc
     - ca33714
     - GDS, SIGNOFF PASS, record written
     - 47.4
     - 0
     - 7.8
     - 0
     - 0
     - 12,288
   * - sign-off 5, release 1.0
     - 8c261c4
     - ca33714
     - GDS, SIGNOFF PASS with --release, record passed
     - 47.4
     - 0
     - 7.8
     - 0
     - 0
     - 12,288
   * - trial of spare cells and decap, sign-off's slack and electrical only
     - 668b921 (working tree)
     - ca33714
     - GDS, 2 checks passed
     - 34.9
     - 0
     - 9.0
     - 0
     - 0
     - 12,334.5
   * - metal-only rehearsal on that trial, its own sign-off configuration
     - 5eead9c
     - ca33714 with the rehearsal patch
     - GDS, 7 checks passed (frozen, equiv, rtl, slack, electrical, routing, drc)
     - 34.8
     - 0
     - 9.0
     - 0
     - 0
     - 12,334.5
   * - sign-off 6, record run
     - 668b921
     - ca33714
     - GDS, SIGNOFF PASS, record written
     - 34.9
     - 0
     - 9.0
     - 0
     - 0
     - 12,334.5
   * - sign-off 6, first release run
     - 3f8bedb
     - ca33714
     - GDS, SIGNOFF PASS with --release, record passed
     - 34.9
     - 0
     - 9.0
     - 0
     - 0
     - 12,334.5
   * - sign-off 6, release 1.1
     - 471afc0
     - ca33714
     - GDS, SIGNOFF PASS with --release, record passed
     - 34.9
     - 0
     - 9.0
     - 0
     - 0
     - 12,334.5
   * - release 1.2 change, trial with the 1.1 stage's patch tool
     - 99a0e90 and later, scratch
     - patched
     - metal-only change, 380 spare gates
     - -1,107.9 (flow)
     - not kept
     - 8.9
     - 0
     - 0
     - 12,334.5
   * - release 1.2 change, record run
     - 34edf30
     - patched
     - GDS, SIGNOFF PASS for 1.1 and 1.2, record written
     - 34.8
     - 0
     - 9.0
     - 0
     - 0
     - 12,334.5
   * - release 1.2
     - 5439f0a
     - patched
     - GDS, SIGNOFF PASS with --release for 1.1 and 1.2
     - 34.8
     - 0
     - 9.0
     - 0
     - 0
     - 12,334.5
   * - release 1.3 change, core side ends the cut packet
     - scratch, before d8b6b1e
     - patched
     - metal-only change, 383 spare gates
     - -592.2 (flow)
     - not kept
     - 8.4
     - 0
     - 0
     - not kept
   * - release 1.3 change
     - 6c70b8d
     - patched
     - GDS; sign-off: slack passed, electrical failed (262 pins over 0.32 ns slew)
     - 4.1 (flow)
     - 0
     - 8.2
     - 0
     - 0
     - not kept
   * - release 1.3 change, 382 gates, nearest-first spares
     - 6c70b8d and the two after
     - patched
     - GDS; sign-off: 28 passed, electrical open (64 pins over 0.32 ns slew)
     - 10.3 (flow)
     - 0
     - 8.1
     - 0
     - 0
     - 12,334.5
   * - release 1.3 change, 374 gates, annealed spares, slew repair to 265 ps
     - e09df14
     - patched
     - GDS; sign-off electrical, slack and equiv passed (worst slew 0.261 ns)
     - 10.6 (flow)
     - 0
     - 7.8
     - 0
     - 0
     - 12,334.5
   * - release 1.3, record run
     - 0bf729a
     - patched
     - GDS, SIGNOFF PASS with --record for 1.1, 1.2 and 1.3
     - 34.8
     - 0
     - 9.0
     - 0
     - 0
     - 12,334.5
   * - release 1.3, release run
     - c0cf318
     - patched
     - GDS, SIGNOFF PASS with --release for 1.1, 1.2 and 1.3
     - 34.8
     - 0
     - 9.0
     - 0
     - 0
     - 12,334.5
   * - release 2.0 trial, release 1.3's RTL rolled in, new spare mix
     - 2292d58
     - 1.3 patched
     - GDS; views stopped at scan chain 36; sign-off slack and electrical passed
     - 38.1
     - 0
     - 7.1
     - 0
     - 0
     - not kept
   * - hold repaired to 13 ps
     - a07864e
     - 1.3 patched
     - GDS; sign-off slack passed
     - 39.2
     - 0
     - 7.5
     - 0
     - 0
     - not kept
   * - release 2.0's RTL, first build
     - 2b60586 and later
     - 2.0 before freeze
     - GDS; flow -3,384.6 ps in shift on scan_in[36] (constraint on the synchronizer cell)
     - -3,384.6 (flow)
     - -3,384.6
     - 11.7
     - 0
     - 0
     - not kept
   * - release 2.0, first record run
     - be96e25
     - 2.0
     - GDS, SIGNOFF PASS; own checks spares/reach (27.3 um) and the rehearsal's hold test failed
     - 37.7
     - 0
     - 11.5
     - 0
     - 0
     - 12,433
   * - release 2.0, record run
     - 500b58c
     - 2.0
     - GDS, SIGNOFF PASS with --record
     - 38.2
     - 0
     - 11.4
     - 0
     - 0
     - 12,507.9
   * - release 2.0, release run
     - 623be37
     - 2.0
     - GDS, SIGNOFF PASS with --release
     - 38.2
     - 0
     - 11.4
     - 0
     - 0
     - 12,507.9
   * - release 2.0 with the new checks, sign-off
     - 7fd257b
     - 2.0
     - GDS, SIGNOFF PASS, 158 own checks
     - 38.2
     - 0
     - 11.4
     - 0
     - 0
     - 12,507.9
   * - release 2.0 with the new checks, release run
     - a58291d
     - 2.0
     - GDS, SIGNOFF PASS with --release, 158 own checks
     - 38.2
     - 0
     - 11.4
     - 0
     - 0
     - 12,507.9
   * - release 2.0 on this machine, baseline before 3.0
     - fcadefb
     - 2.0
     - GDS, SIGNOFF PASS, 158 own checks, final DEF 7c1ff8db again
     - 38.2
     - 0
     - 11.4
     - 0
     - 0
     - 12,507.9
   * - receive pins alone, trial, sign-off's slack, electrical and clocks
     - 642401f with the receive RTL
     - 2.0 and ``csiN_sop``
     - GDS; global route -3.0 ps, won back by the routed ECO stage
     - 43.8
     - 0
     - 11.3
     - 3
     - 0
     - not kept
   * - first buffer front, floorplan check
     - 266459f
     - 3.0, record register per port, eight queue places
     - placement; starting utilization 55.39%, over the target
     - -11.1 (placed, flow's)
     - not kept
     - 9.7
     - not routed
     - not routed
     - not kept
   * - release 3.0, record run
     - 0063a37
     - 3.0
     - GDS, SIGNOFF PASS, 274 own checks, rehearsal signed off with every check
     - 35.8
     - 0
     - 9.5
     - 0
     - 0
     - 12,459.3
   * - frame-start flags, trial sign-off of timing and layout
     - 6ddb1eb
     - 3.1
     - GDS; clocks (port skew 56.2 ps) and electrical (slew 0.5625 ns) failed
     - 28.8
     - 0
     - 7.8
     - 1
     - 0
     - not kept
   * - the same with ``port_enable`` one buffer up and the repair stage checked after its last round
     - b42dc16
     - 3.1
     - GDS; trial sign-off 14 of 14 passed
     - 36.6
     - 0
     - 3.0
     - 1
     - 0
     - 12,545
   * - release 3.1, first record run
     - 37824b8
     - 3.1
     - GDS, SIGNOFF PASS csidma; the metal-only stage's hold and setup repair tests failed, stopped
     - 36.6
     - 0
     - 3.0
     - 1
     - 0
     - 12,545
   * - release 3.1, record run
     - a09f50a
     - 3.1
     - GDS, SIGNOFF PASS, 279 own checks, rehearsal signed off with every check
     - 36.6
     - 0
     - 3.0
     - 1
     - 0
     - 12,545
   * - release 3.1, release run
     - 6f685f0
     - 3.1
     - GDS, SIGNOFF PASS with --release, 280 own checks, final DEF ccdc4dea again
     - 36.6
     - 0
     - 3.0
     - 1
     - 0
     - 12,545
   * - address generator lanes, placement in flops, work build (flow's figures)
     - 3757f93
     - 3.2 draft
     - GDS; detailed route -33.9 ps on the AXI4-Lite outputs, won back by the routed repair stage; starting utilization 61.60%
     - 11.4
     - 0
     - 9.4
     - 1
     - 0
     - not kept
   * - placement back in the context RAM, work build (flow's figures)
     - 1ac2f9c
     - 3.2 draft
     - GDS; starting utilization 58.40%
     - 16.5
     - 0
     - 5.7
     - 1
     - 0
     - not kept
   * - no frame-number registers in the packer lanes, trial sign-off of timing and layout
     - ad568ec
     - 3.2
     - GDS; 14 of 14 checks passed; starting utilization 58.03%
     - 39.1
     - 0
     - 7.7
     - 1
     - 0
     - 13,556
   * - release 3.2, first record run
     - bbf89d9
     - 3.2
     - GDS, the trial's final DEF again; own checks failed on the spare reach (31.8 um), the metal-only stage's slew and its setup repair test, stopped
     - 39.1
     - 0
     - 7.7
     - 1
     - 0
     - 13,556
   * - spare cells held in place, work build (flow's figures)
     - d5310d3
     - 3.2
     - GDS; every cell within 18.7 um of a spare group; the metal-only repair tests pass
     - 12.5
     - 0
     - 9.2
     - 1
     - 0
     - not kept
   * - version 3.2's first lanes, record run
     - b7fef57
     - 3.2, first lanes
     - GDS; rehearsal signed off, own checks 283 passed, 3 pending; superseded by the phase fault, figures not committed
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - frame flops, work build (flow's figures)
     - fa2efa0
     - 3.2, frame flops
     - GDS; starting utilization 60.16%
     - 15.2
     - 0
     - 7.0
     - 4
     - 0
     - not kept
   * - frame flops, trial record run
     - fa2efa0
     - 3.2, frame flops
     - GDS, the work build's final DEF again, SIGNOFF PASS csidma; own checks failed on the address unit bench, start_stop_waiting and seven bench mutants; stopped in the rehearsal's sign-off
     - 44.3
     - 0
     - 11.0
     - 4
     - 0
     - 14,148
   * - one select register fewer, work build (flow's figures) and trial sign-off of slack, electrical and clocks
     - 0e79ccb
     - 3.2
     - GDS; starting utilization 60.09%; 68 of 68 sign-off items passed (34.2 ps setup, 11.1 ps hold)
     - 10.6
     - 0
     - 11.4
     - 4
     - 0
     - not kept
   * - version 3.2, first record run
     - 8757d67
     - 3.2
     - GDS, the work build's final DEF again; own checks failed on the metal-only stage's hold repair test and the open bench mutant, stopped in the sign-off
     - not kept
     - not kept
     - not kept
     - 4
     - 0
     - not kept
   * - version 3.2, record run
     - b3a2f62
     - 3.2
     - GDS, the work build's final DEF again; SIGNOFF PASS csidma and csidma_eco, own checks 286 passed, 0 failed, 3 pending (starting utilization twice, one bench mutant)
     - 34.2
     - 0
     - 11.1
     - 4
     - 0
     - 14,075.8

The -163.3 ps of commit f1444ab is the ctl_phase output timed against an
ideal clock: that route stage read its constraints before it marked the
tree as built. The first full design stopped before placement ended, and
scan was widened to 40 chains (commit 099d42b).

Records
-------

- ``route_pin_access.rst``: the 203 shorts at the buffer macros' pins.
- ``route_congestion.rst``: global-route overflow over the buffer.
- ``clock_and_extraction.rst``: extraction that the timer never saw, and the
  control outputs between the core and control trees.
- ``signoff_1.rst`` to ``signoff_4.rst``: the full sign-offs up to RTL
  freeze.
- ``signoff_5.rst``: the slew at the macro pins, and the record and release
  runs of release 1.0.
- ``signoff_6.rst``: spare cells and decap, and the record and release runs
  of release 1.1.
- ``eco_rehearsal.rst``: the metal-only change stage, rehearsed on the 1.1
  database.
- ``release_2_0.rst``: release 2.0, the full-layer revision: the cases on
  release 1.3, the roll-in and the fixes, the layout's four problems and
  their fixes, spares and scan, before and after against 1.3, the chip
  timing run, the frozen comparison with 1.3, and the record and release
  runs.
- ``verification_2_0.rst``: the verification of release 2.0 after its
  release: the unit benches in four states, the cases of R26 to R29, three
  seeds, and the sign-off runs with the new checks.
- ``release_3_0.rst``: release 3.0's layout from synthesis, the starting
  utilization that set the buffer front's record path and queue depth, the
  sign-off against 2.0, the new surviving mutant and the metal-only
  rehearsal signed off with every check.
- ``release_3_0_faults.rst``: the four faults of release 2.0 that release
  3.0 mends (packets found by ``csiN_valid`` alone, frame closes that held
  the packer, a stop overtaken by its frame end, and R29), with their cases
  failing on 2.0 and passing on the mended RTL, and the boundary figures
  before and after.
- ``release_3_1.rst``: release 3.1's layout of the frame-start flags, the
  trial sign-off's port skew and slew faults and their fixes in the flow,
  the metal-only stage's repair tests on the new layout, the mutants, the
  frame-boundary figures against 3.0, and the record and release runs.
- ``release_3_2.rst``: version 3.2's address generator lanes: the cases on
  release 3.1, the four waits that the first lanes left, the layout runs and
  the starting utilization, the review of the lanes, the mutants, the spare
  cells that the clock tree stage moved and the metal-only stage's slew,
  the phase fault of the first lanes and the streams' frame flops that
  mend it, and the record run.
- ``register_latency.rst``: release 2.0's counter, status and register
  write latencies, its handling of lines with no byte to write and the pad
  of a line's last write, and the receive ports after a core reset, probed
  at the ports in scratch runs of the top-level testbench, and the same
  runs on release 3.0's RTL, where only the status record's levels moved.
- ``release_1_3.rst``: the receive reset fixes of release 1.3, their cases
  on release 1.2, the patch written at the RTL's signals, the spare choice
  that brought slew back within the aim, and the record and release runs.
- ``release_1_2.rst``: the stop and restart fixes of release 1.2, made
  from the spare cells, the stage's trials on the way, and the record and
  release runs.
- ``ir_drop.rst``: the static drop, and how it closed.
- ``cell_count.rst``: the cell count with two and three packers.
- ``placed_timing.rst``: the placed timing and the worst endpoint of each clock.

``layout.png`` is the final layout of release 3.1 (the final DEF ccdc4dea...
of commit a09f50a, the same in the work build and the record run), drawn by ``make picture`` with ``flow/picture.py`` in
KLayout. Cells are coloured by unit, the spare cells are black and the
routing is hidden.

``signoff.csv`` holds the figures that the record runs wrote with ``make
signoff SIGNOFF_RECORD=1``. Its ``csidma`` and ``csidma_eco`` rows are
release 3.1's and its rehearsal's (release 3.0's are in commit 9d196ca and
release 2.0's in commit 623be37),
and its ``csidma_1_3`` rows are release 1.3's, which the release runs of
that commit compare.
