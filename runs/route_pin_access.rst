Pin access at the buffer macros
===============================

The first trial of clock tree and routing (stand-in descriptor engine, flow
before commit f1444ab) left the detailed router at 1,853 markers, and the
final stage's extraction refused the layout because 203 nets touched metal
of another net. Almost all of them were signal pins of the write-combining
buffer macros, on the faces at x = 116 um (lane 0) and x = 161 um (lane 3)::

    violation type: Corner Spacing
        srcs: net:_016966_ net:VDD
        bbox = (115.9860, 22.8240) - (116.0050, 22.8480) on Layer M4

The final extraction refused those 203 nets and kept no parasitics.

Cause
-----

A fakeregfile_128x64 has its 210 signal pins on M4 as 24 nm squares at the
macro's edge, 0.144 um apart, and its own M4 supply straps start only 24 nm
inside them. 52 pins of each macro lie at the same height as a strap. The
faces with markers were those where an M5 track crossed the pin column
(lane 0's pins at 116.010 to 116.034 um, M5 track at 116.028 um). There the
router reached each pin with a via from M5, whose M4 end reaches into the
24 nm gap and meets the strap. The faces of lanes 1 and 2 had no M5 track
through the pins, were reached along M4 from the channel, and had no supply
markers at all. The M5 straps over the macros, the channel width and the
cells in the channels were not involved.

Fix
---

Each macro is moved west by less than one M5 pitch (48 nm) so that its pin
column lies midway between two M5 tracks (``flow/floorplan.tcl``). A later
run of the full design still showed three markers on one pin of lane 1,
where the router dropped an M5 via into the sliver between the pin column
and the macro's own M4 obstruction. M5 is now closed over that sliver on
every macro, except where a grid strap crosses it (``flow/grid.tcl``).

Closing the sliver on M4 instead was tried first and made things far worse
(2,366 markers), because every pin's wire then ended against a blockage.

.. list-table::
   :header-rows: 1

   * - run
     - router markers after the last pass
     - nets touching other metal
   * - trial before f1444ab
     - 1,853
     - 203
   * - f1444ab, pins between M5 tracks
     - 0
     - 0
   * - full design, M4 closed over the sliver
     - 2,366
     - not extracted
   * - full design, M5 closed over the sliver (58ada0c)
     - 0
     - 0
