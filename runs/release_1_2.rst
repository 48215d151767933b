Release 1.2: stop and restart fixes as a metal-only change
==========================================================

Release 1.1's RTL gets three things wrong when ``ENABLE`` is set again
before a stop has ended, or when a stray completion meets a held read
(design review, section Review of release 1.1's RTL, R13 to R15). Release
1.2 fixes them on release 1.1's routed database from its spare cells. The
frozen RTL and testbench stay as they are. The fix is
``eco/stop_restart_rtl.patch`` and its testbench cases are
``eco/stop_restart_tb.patch``, both applied by make to copies in
``build/flow/eco_metal``.

The decisive runs were ``make signoff SIGNOFF_RECORD=1`` on a clean
checkout of commit 34edf30, which wrote the ``csidma_eco`` rows of
``runs/signoff.csv``, and ``make signoff SIGNOFF_RELEASE=1`` on a clean
checkout of commit 5439f0a. Both built release 1.1's final DEF again
byte for byte (SHA-256 6431fb05...), and the same changed DEF. The figures below are the record
run's unless a line says otherwise; the release run's are in the last
section.

The cases on release 1.1
------------------------

``tests/eco/stop_cases.sh`` runs each new case alone. On release 1.1's RTL
with 1.2's testbench (own check ``eco/cases_on_1_1``)::

    CASE restart_record FAIL 20 errors, first: stream 0 CONS_IDX once the stop has drained reads 1, expected 0
    CASE restart_line FAIL 20 errors, first: stream 0 reads descriptors at 0x4000010000 before its stop has drained
    CASE restart_reads PASS (1 s)
    CASE restart_chunk FAIL 20 errors, first: stream 0 CONS_IDX once the stop has drained reads 1, expected 0
    CASE reset_drain FAIL 3 errors, first: stream 0 reads descriptors at 0x4000050000 before its stop has drained
    CASE held_read FAIL 22 errors, first: register 0x018 reads 30, expected 32

Further lines of the same runs show each fault as the review describes it.
``restart_record`` later reads ``CONS_IDX`` 2 after the new run's first
frame, against 1. ``restart_line`` closes the stopped frame with
``flags 0x00, expected 0x40`` and ``4 lines written, expected 2``.
``held_read`` ends with a write to ``0xa9872e66f032e140``, which belongs to no
frame, after a stray completion was taken as a held read's descriptors.
``restart_reads`` passes because release 1.1 already waits for a stopped
stream's reads; it was seen to fail on a copy of the RTL whose drain does
not wait for them. On the patched RTL all six pass (own check
``eco/cases``), and so do the twelve runs of the sign-off's bench.

The fix
-------

In the RTL the fix is four small changes. The descriptor engine takes
``ENABLE`` set again only once the stream's registered ``STATUS.IDLE`` bit is
set (``enable_seen <= cfg_enable & (enable_seen | stream_idle)``), and
``CONS_IDX`` clears on ``ENABLE`` with the same bit instead of the engine's
own idle. The address generator's stop request holds itself
(``stop_close`` ORs in its own value) until the close is taken. Egress
passes out the read it holds and its tag, and the completion path compares
each entering header's tag with them into one register, which drops a
completion for that tag as a stray.

``flow/eco_patch.py`` compared the patched synthesis (61,916 cells against
61,816, one register more) with the routed netlist: 308 register inputs and clock-gate
enables differ. It mended them by moving 58 pins onto new or existing nets
at 50 places, and mapped the new logic onto 102 spare gates (52 NAND2,
41 INV, 5 NOR2, 4 AOI22) and one spare flop. Its self-check found all
22,315 endpoints equal to the patched netlist. The ``CONS_IDX`` change is
16 moves of one or two pins each from the engine's idle onto the
``STATUS.IDLE`` flops, with no gate. The stop hold is one or two gates a
stream on the input that carries ``ENABLE`` (585 ps of slack in 1.1 for
stream 15), and the engine's ``ENABLE`` gate two or three a stream.

The layout step took the nearest free spares, routed 254 nets again, and
put two spare BUFx4 on the input path into the new flop, where it was under
the 10 ps setup margin. Sign-off counts 259 nets routed again, because it
compares the wiring of every net, and the detailed router also moved five
neighbours of the change's nets (``_030769_``, ``_047521_``, ``_053024_``,
``net1005``, ``net4294``) while it cleared its violations. Their
connections are unchanged. No cell was added, moved or resized (sign-off
``frozen``: base layers, pins and outline, 0 changes). Spares used by group
(the rest of each group is free, counted in ``csidma_spares.txt`` of the
changed database):

.. list-table::
   :header-rows: 1

   * - groups
     - spares used
   * - g00, g01, g02, g07, g08
     - 2, 5, 5, 4, 7 (NAND2, INV)
   * - g05, g06
     - 6 with the new flop, 14 with a BUFx4 (AOI22, NAND2, NOR2, INV)
   * - g09, g15, g16
     - 14 each (NAND2, INV)
   * - g10, g11, g12, g14, g22, g23
     - 2 with a BUFx4, 2, 1, 3, 7, 5

Slack before and after
----------------------

.. list-table:: Flow extraction (``eco_slack.txt``) and sign-off, ps
   :header-rows: 1

   * - scene
     - setup before / after, flow
     - hold before / after, flow
     - setup 1.1 / 1.2, sign-off
     - hold 1.1 / 1.2, sign-off
   * - func SS
     - 10.5 / 10.2
     - 8.0 / 8.3
     - 34.9 / 34.8
     - 31.5 / 31.5
   * - func FF
     - 56.0 / 55.8
     - 9.8 / 9.8
     - 71.1 / 71.3
     - 9.0 / 9.0
   * - shift SS
     - 460.1 / 460.1
     - 33.1 / 33.1
     - 469.1 / 469.1
     - 31.5 / 31.5
   * - shift FF
     - 733.9 / 733.9
     - 9.8 / 9.8
     - 740.9 / 740.9
     - 9.0 / 9.0

The worst register path at func SS is still the descriptor sequencer's
carry into ``rdreq_addr[63]`` (44.6 ps in 1.1, 44.5 ps in 1.2). The new
flop's input path from ``fab_rx_data[19]`` has 218 ps at TT and 300 ps at FF.
Clock insertion and skew are within 0.4 ps of release 1.1 in every mode
and corner.

How the stage got there
-----------------------

The first patches from the 1.1 stage were far too large and slow, and
each trial below was laid out on a scratch copy of the 1.1 database to
find the cause.

.. list-table::
   :header-rows: 1

   * - trial
     - spares
     - func SS setup, flow (ps)
     - what it showed
   * - endpoint patch of the 1.1 stage, first RTL form
     - 2,826 gates (not laid out)
     - 
     - every changed register input was rebuilt from scratch
   * - whole nets moved onto new nets
     - 380
     - -1,107.9
     - chains of weak spares in series, far apart
   * - subsets of a net's loads moved, small forms
     - 263
     - -547.2
     - the engine's start gating touched five places a stream
   * - ``ENABLE`` taken at the engine's input, existing nets reused
     - 148
     - -72.0
     - egress taking a read only with a credit put four spares on the sequencer's long path
   * - stray completion caught at the tag lookup, weighted spare choice
     - 141 to 143
     - -448.2 to -186.6
     - new logic in the middle of the lookup tree
   * - compare registered, single-pin forms
     - 103
     - 10.2
     - passed timing, but read ``fab_rx_data`` ahead of its input buffers (sign-off electrical failed)
   * - ports read behind their buffers
     - 105
     - -26.6
     - the input path into the new flop wandered across three groups
   * - nets fed from an input port placed as short paths (release)
     - 105
     - 10.2
     - two setup buffers from the stage's repair

Three other forms of the stray-completion fix (the compare inside the
lookup's cone, hiding the held tag's busy bit, and taking a read only with
a credit) gave -328.2, -769.2 and -88.0 ps and were dropped.

Sign-off
--------

The release run (``make signoff SIGNOFF_RELEASE=1``, clean checkout of
5439f0a) built the same two final DEFs as the record run (1.1:
SHA-256 6431fb05..., 1.2: dee5ed76...) and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    checks: 235 passed, 0 failed, 0 pending

Both configurations had passed in the record run too::

    SIGNOFF PASS csidma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csidma_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    checks: 235 passed, 0 failed, 0 pending

Release 1.2's own lines in that run include ``eco/stage``, the clock,
cell, view, floorplan and scan shift checks on the changed layout
(insertion 238.4 to 275.5 ps core, skew 37.0 ps; 2,273 SLVT of 80,806;
``views/spares/tied 105 used``; 40 chains shifted), ``eco/hold_repair``
(4 spare buffers in 2 rounds at a 60 ps margin) and ``eco/setup_repair``
(10 spare buffers at a 400 ps margin). Coverage on the patched RTL is
98.9% of lines and branches, and 26 of 30 mutants and 19 of 20 in control
logic are caught.

Not checked, or thin
--------------------

- The new flop is a spare, off the scan chains, so the stray-completion
  register is not scanned and its stuck-at faults are not covered by the
  scan test.
- A stray completion whose header arrives in the very cycle that egress
  takes the read is still taken as the read's data (interface
  specification, Where requests meet). No case sends one.
- The stage starts from release 1.1's database only. A later change must
  work 1.2's patch out again together with its own.
