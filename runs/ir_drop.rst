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
decide it. The drop stays open. The macros' power model needs a decision first,
because the Liberty figures of the stand-in macros are not the
specification's estimates, and the grid over the macros (one M5 strap to a
context macro) and the bump array then need sizing for the power that
remains. Neither was tried.
