Static drop
===========

The second sign-off (commit 8085e26) was the first to reach the drop
analysis, and found 6.72% on VDD and 6.66% on VSS against a limit of 2%::

    fail drop/VDD: 6.7169 % (at most 2), 47 mV at u_addr_gen.u_ctx.u_macro_high (112.6, 72.384)
    fail drop/VSS: 6.6576 % (at most 2), 46.6 mV at u_addr_gen.u_ctx.u_macro_low (112.6, 50.832)

Cause
-----

The run drew 103.7 mW, and the grid and the bump array were planned for
about 55 mW. Of the 103.7 mW, 90.4 mW went to the twelve SRAM macros: each
macro's Liberty gives about 5.5 mW at the workload's activity, and
sign-off adds the specification's estimates (3.0, 2.0 and 0.8 mW) on top.
The drop is over 2% on a third of the cell pins, in the whole east half of
the die, and worst at the context macros, whose supply straps meet one M5
strap each. The bump file was written again from the grid and came out
unchanged, 16 VDD and 12 VSS points.

What was done
-------------

Between the M8 and M9 mesh and the M6 straps, the current passes the M7
straps only, which stood 21.6 um apart. Halving their pitch (commit
f4b08f3) was measured with ``--only power,ir`` on the same RTL, and
again in the full sign-off from a clean checkout, whose synthesis and
placement came out a little different:

.. list-table::
   :header-rows: 1

   * - M7 pitch (um)
     - power (mW)
     - drop VDD
     - drop VSS
   * - 21.6
     - 103.7
     - 6.72%
     - 6.66%
   * - 10.8
     - 103.7
     - 5.57%
     - 6.14%
   * - 10.8, sign-off 3 from a clean checkout
     - 103.6
     - 5.58%
     - 6.97%

VDD improved by 1.1 points in both runs. VSS improved by 0.5 points in
the first and lost 0.3 in the second, so the M7 straps alone do not
decide it.

The macros' clock energy
------------------------

The stand-in macros' Liberty charges 1.345 pJ on every edge of each clock
pin, with no condition on the enables, so each two-port macro drew 5.4 mW
at 1 GHz whether or not it was accessed. That is a real cost of an ungated
clock pin at this model, not an error of the tool, so we gated each macro
port's clock with its own enable in the wrappers (commit ca33714). The
buffer banks are accessed in about one cycle in eight at the sustained
rate, and the descriptor and context macros far less often.

Two smaller changes came with it. A bump pad joins every M9 strap under
it over its whole 16 um, so ``flow/bumps.tcl`` now gives each such strap a
source point every 2 um along the pad, and the die sits on the bump grid
with a VSS pad 12.5 um inside its southwest corner. That puts four pad
columns of each rail over the die, twelve VSS and eight VDD pads, in place
of six and eight (commit e0d1478). The grid itself was not changed.

``signoff run --only power,ir`` measured each step. The first two rows run
on sign-off 3's layout, the last on the layout of commit ca33714 with the
bump file of commit e0d1478:

.. list-table::
   :header-rows: 1

   * - layout and feed
     - power (mW)
     - macros (mW)
     - drop VDD
     - drop VSS
   * - sign-off 3, pad centres only
     - 103.6
     - 90.4
     - 5.58%
     - 6.97%
   * - sign-off 3, points along the pads, grid alignment
     - 103.6
     - 90.4
     - 4.57%
     - 5.16%
   * - gated macro clocks, points along the pads
     - 49.4
     - 36.1
     - 1.29%
     - 1.07%

The worst points are now at the buffer macros of bank 1 (9.0 mV at lane 2,
7.5 mV at lane 3). Sign-off takes the percentage against the 0.70 V of its
typical power corner. Against the 0.63 V of the SS corner the same drops are
1.43% and 1.19%, which leaves about 0.57 points of the 2% as margin. The macro
figures are estimates, since they rest on the stand-in Liberty and the
specification's SRAM figures.
