Cell count and the number of packers
====================================

The specification plans about 48,000 cells and lets ``PACKERS`` be 1 to 3,
set after the first synthesis to come nearest that figure, never below 2
for throughput. We synthesized the full design at SS with the approved
cells and kept registers, once with each allowed setting, on the RTL of
commit ec59cf8 (``make synth`` for 2, the same script with the parameter
overridden in a build folder for 3). One packer cannot carry four RAW10
ports at 16 bits a cycle each with any margin, so it was not tried.

.. list-table::
   :header-rows: 1

   * - PACKERS
     - logic cells
     - registers
     - clock gates
   * - 2
     - 63,399
     - 19,748
     - 716
   * - 3
     - 64,625
     - 20,529
     - 719

Both are far above 48,000, and a third packer only adds to that, so
``PACKERS`` stays at 2. The excess is in registers, against a planned
figure of about 12,000. Most of them are the address generator's chunk table
and per-stream counts, the per-stream configuration registers, the
descriptor engine's sampled ring bases and tag table, and the packers' beat
registers. Every one of them carries function. Nothing was added to reach
a size and nothing was cut to meet it. The first full synthesis with a
stand-in descriptor engine had 51,733 logic cells. The real engine (about
9,000 cells against 5,000 planned) and the buffer's early line writes
brought it to the figures above.
