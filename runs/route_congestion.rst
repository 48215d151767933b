Global route over the buffer
============================

Once the pins were reachable, global routing still put 39 gcell edges over
their adjusted capacity, 22 after repair (commit f1444ab, stand-in
descriptor engine). Detailed routing cleared them, but we judge the global
route before detailed routing starts. Nearly all edges lay on the pin face
of lane 3 (x = 161 um), horizontal, with a capacity of 6::

    violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (160.7400, 39.9000) - (161.3100, 40.4700) on Layer -

Cause
-----

Over a macro only M6 runs east to west, since M2 and M4 are its own
obstruction. Counting the routed nets across x = 165 um between the banks'
outer edges gave 444 on M6. They came from cells of the write front ends,
the read port, a receive FIFO and the address generator that the placer had
spread into the fabric-port strip east of lane 3: 4,090 cells, of which only
about 300 were fabric-port registers. Each of their nets crossed the lane 3
macros, and those from lane 3's own pins crossed at the pin rows.

Fix
---

The fabric-port registers, found as the flops within two cells of a fab_*
port, and the cells between them and their ports, are fenced into the strip
as an exclusive region (``flow/global_place.tcl``). Without the port-side
inverters in the fence, each output bit crossed lane 3 twice, and 28 edges
stayed over. The last edges sat on lane 0's face, where the write data
from the front ends crosses to the 0-1 channel. M6 has no pins to keep
tracks for over the macros, so its reserve was cut from 25% to 10%.

.. list-table::
   :header-rows: 1

   * - run
     - edges over the adjusted capacity, before and after repair
   * - f1444ab
     - 39, 22
   * - fence of the registers alone
     - 32, 28
   * - fence with the port cells
     - 9, 7
   * - fence, M6 reserve 10%
     - 1, 1
   * - full design, fence, M6 reserve 10% (58ada0c)
     - 0, 0

The full design's later runs show 0 to 3 such edges, each one track over,
with free tracks on all of them. The router stops on none of them. An
experiment with a region adjustment over the macros alone made 719 edges, because it
takes capacity away on top of the layer's reserve.
