csidma integration
==================

csidma is delivered as one hard block of 197.262 x 123.660 um, long east to west,
with its pins on the north, east and south edges. It uses M1 to M7 for signals
and M8 and M9 for power only, so the chip routes no signal over it. The
outline is fixed at RTL freeze. What the ports do is given in the csidma
interface specification, and how the block is built in the csidma
specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - entry
     - notes
   * - ``core_clk``
     - 1.0 GHz, 100 MHz in shift
     - south edge at the southwest corner
     - from the chip's clock generator, insertion inside the block at most 350 ps
   * - ``rx_clk``
     - 312.5 MHz, 100 MHz in shift
     - north edge, centre
     - asynchronous to ``core_clk``

``ctl_clk`` is made inside the block and never leaves it. The timing model
gives the block's insertion delay at each corner. The port budgets count from
the mean clock arrival at the block's registers, so the chip's tree should
deliver ``core_clk`` early by that insertion, to line the block's port
registers up with the chip's fabric and AXI4-Lite flops.

Resets
------

``core_rst_n`` and ``rx_rst_n`` are active low and may be asserted and
released at any time, because the block synchronizes both edges in each
domain. Both ``core_clk`` and ``rx_clk`` must run while either reset is low.
The minimum lengths, what each reset does and how soon the ports accept
traffic again are given in the interface specification (section Resets). The
two resets are independent. Note that a core reset alone is a link-down event
for the fabric.

In test mode the reset synchronizers are bypassed and the ports reach the
logic directly, so the tester holds both resets high during shift.

The chip's test controller must switch ``test_mode`` only while both resets
are low, or at least 20 ``core_clk`` cycles after both have been released, and
in the latter case while ``core_clk`` is low in a cycle in which
``ctl_phase`` is high. The interface specification (section Resets) gives the
rule and its reasons. In short, the bypassed and the synchronized reset paths
must agree at the change, and both sources of the control clock, which
``test_mode`` also selects, must be low at the switch. A ``test_mode`` fall a
few cycles after a core reset ended in test mode puts the receive FIFOs' write
sides back into reset with the core running (design review, R24).

Receive ports
-------------

Each receive port takes the deskewed byte-lane words of one four-lane CSI-2
receiver on ``rx_clk``: ``csiN_data``, ``csiN_valid`` and ``csiN_sop``.
``csiN_sop`` marks the first word of every packet, the one that holds its
header, and the PHY adapter between the lanes and the block must drive it.
It is high with that word and low with every other word, and ``csiN_valid``
must be low for at least one ``rx_clk`` cycle between packets, as it is when
the lanes return to low power. The block finds packet starts by
``csiN_sop`` alone, so an adapter that leaves it low delivers no packet. The
word format, and what the block does when a port breaks these rules, are
given in the interface specification (section Receive ports). Cameras that
send frame starts on three or four virtual channels of every port at once,
with lines following at the shortest spacing, can overflow the receive FIFOs
(interface specification, Where requests meet).

All 34 inputs of a port, ``csiN_sop`` included, are timed from ``rx_clk``
with the receive input delay of 1.6 ns. On the north edge each port's pins
run west to east as its data bits in order, then ``csiN_valid`` and
``csiN_sop`` (Pins, below).

AXI4-Lite and ctl_phase
-----------------------

The AXI4-Lite master runs on ``core_clk``. It drives the block's inputs and
samples its outputs only at the ``core_clk`` edges that end a cycle in which
``ctl_phase`` is high, which we call the marked edges. ``ctl_phase`` is low
in reset, and the port accepts nothing until its readies rise.

In the timing model the AXI4-Lite pins are referred to ``core_clk``, because
``ctl_clk`` is internal. Inside the block most of them are launched or
sampled by ``ctl_clk`` flops alone, so they change and are taken only on
marked edges, and the chip may time them over two ``core_clk`` cycles. The
six outputs that ``port_enable`` gates are different. ``port_enable`` is a
``core_clk`` flop that rises on an unmarked edge after reset
(``csidma_clocking``), so these outputs can change one cycle before the
master samples them. They are single-cycle outputs from ``core_clk``, as
``ctl_phase`` is.

.. list-table::
   :header-rows: 1

   * - pins
     - inside the block
     - chip timing
   * - ``axil_awaddr[11:2]``, ``axil_awvalid``, ``axil_wdata``,
       ``axil_wstrb``, ``axil_wvalid``, ``axil_bready``,
       ``axil_araddr[11:2]``, ``axil_arvalid``, ``axil_rready``
     - sampled by ``ctl_clk`` flops only
     - two cycles
   * - ``axil_rdata``
     - launched by ``ctl_clk`` flops only
     - two cycles
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``,
       ``axil_rvalid``, ``irq``
     - launched by ``ctl_clk`` flops, gated by the ``core_clk`` flop
       ``port_enable``
     - one cycle
   * - ``ctl_phase``
     - launched by a ``core_clk`` flop
     - one cycle
   * - ``axil_bresp``, ``axil_rresp``, ``axil_awaddr[1:0]``,
       ``axil_araddr[1:0]``
     - tied to OKAY (0), or ignored
     - no arc

Every pin has a budget of 0.8 ns outside the block, counted like the other
port budgets from the mean clock arrival at the block's registers. On a
single-cycle pin that leaves the block 0.2 ns, and the chip's 0.8 ns must
hold its wire, the setup of its register and its clock uncertainty. On the
other pins the block keeps 1.2 ns of the two cycles. Hold is checked at the
launching edge on every pin. The block's outputs change no earlier than
10 ps after that edge at its registers, so the hold time of the chip's
register must come from the chip's own wire or tree.

A multicycle on the six outputs would hide a real failure. With 1 ns of wire
from ``axil_awready`` to the master, the multicycle shows 0.88 ns of slack at
SS. After a reset, though, the ready rises one cycle before a marked edge,
the master still sees it low there and keeps ``axil_awvalid`` high, and the
block takes the write twice. Timed in one cycle, the same wire misses setup
by 0.13 ns.

The chip's constraints for these pins are given below, with times in ps and
the block's instance named ``u_csidma``. The six outputs and ``ctl_phase``
take no exception. ::

  # Chip clock
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -hold 10 [get_clocks core_clk]

  # csidma AXI4-Lite pins that act on the marked edges only
  set marked_pins [get_pins {u_csidma/axil_awaddr* u_csidma/axil_awvalid u_csidma/axil_wdata* u_csidma/axil_wstrb*
    u_csidma/axil_wvalid u_csidma/axil_bready u_csidma/axil_araddr* u_csidma/axil_arvalid u_csidma/axil_rready
    u_csidma/axil_rdata*}]
  set_multicycle_path 2 -setup -through $marked_pins
  set_multicycle_path 1 -hold -through $marked_pins

The same lines are in ``constraints/chip_axil.sdc``, which ``make
chip-timing`` reads (section Hand-off views).

Packet fabric
-------------

The egress port, the credit returns, the completion ingress and ``fab_up`` are
on ``core_clk`` with 450 ps budgets in and out, and the block's port
registers sit at the east edge. The fabric must accept an egress beat in every
cycle, because flow control is by credits alone.

``fab_up`` low means link down. The fabric then drops a packet that has no
end yet, discards the completions of every tag that the block had outstanding,
and discards its credit state. The block's credit counters are zero while
``fab_up`` is low, and the fabric returns its full allotment once ``fab_up``
rises. Completions of one tag come in address order, and those of different
tags in any order, as the interface specification states (section Packet
fabric).

A frame's status record leaves ``fab_tx`` one core cycle before ``CONS_IDX``,
``FRAMES_DONE`` and ``IRQ_STATUS`` report the frame, its last beat in the
cycle in which they do, and ``irq`` rises two to four core cycles after the
record's header (interface specification, Frame status record). The
register reads and ``irq`` reach the processor without passing through the
fabric, so the chip must deliver the block's posted writes to memory ahead
of the interrupt and of any AXI4-Lite read data returned after them, as
PCIe orders a read completion behind earlier posted writes. Where the chip
cannot, its driver must check the record's own bits 255:144 as the
interface specification describes.

A request starts only when all its credits are present, so the allotment must
be at least 16 posted-data credits (one 256-byte chunk), one posted-header and
one non-posted-header credit, or a full chunk or a read never starts. To carry
four RAW10 ports at 8 bytes a cycle, the allotment must also cover the
fabric's credit return latency, at half a posted-data credit and 1/32 of a
posted-header credit for each cycle of that latency.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - layers
   * - north, west to east
     - ``csi0_*``, ``csi1_*``, ``rx_clk`` and ``rx_rst_n``, ``csi2_*``, ``csi3_*``, 138 pins from 4.1 to 115.8 um. Each port runs ``csiN_data[0]`` to ``csiN_data[31]``, ``csiN_valid``, ``csiN_sop``
     - M5, M7
   * - east, north to south
     - ``fab_tx_*``, ``fab_tx_ph_credit``, ``fab_tx_pd_credit``, ``fab_tx_nph_credit``, ``fab_up``, ``fab_rx_*``, 398 pins from 121.0 down to 2.7 um
     - M4, M6
   * - south, west to east
     - ``core_clk`` and ``core_rst_n`` at the corner, ``axil_*``, ``irq`` and ``ctl_phase`` from 4.1 to 60.0 um, then ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` from 64.0 to 191.2 um, 192 pins in all
     - M5, M7

Positions are measured from the die's southwest corner, and the exact pin
positions are in the LEF abstract.

Power
-----

The block has one supply, ``VDD`` with ``VSS``, and no ring. Its supply pins
are the M9 straps of the power mesh, and it expects to be fed from the chip's
bumps directly above it. Each rail has a 16 um pad on a 50 um pitch, with
``VSS`` offset from ``VDD`` by 25 um in both directions. The block must sit on
the chip's bump grid with ``VSS`` pads centred at (12.5 + 50i, 12.5 + 50j) um
from the die's southwest corner and ``VDD`` pads at (37.5 + 50i, 37.5 + 50j)
um. That gives twelve ``VSS`` pads and eight ``VDD`` pads over the die, all
of them wholly inside it, and each pad joins every M9 strap of its
rail under it. If the chip's bump grid falls differently over the block, the
block's IR-drop run must be repeated with the real positions.

The static drop inside the block, from the pads, is held to 2% on each rail.
The package and bump drop of the chip adds to it, so the chip's own IR budget
must leave room for the block's share. The block draws roughly 55 mW, an
estimate that rests on typical-only SRAM figures. Sign-off takes the power of
the routed block from the sustained workload simulation.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - shift value
     - notes
   * - ``test_mode``
     - 1
     - ``core_clk`` clocks the control domain, reset synchronizers bypassed
   * - ``scan_en``
     - 1
     - also enables every clock gate
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - 
     - 40 chains of at most 600 flops

Each chain holds one clock domain. The core and control chains shift on
``core_clk`` and the receive chains on ``rx_clk``, both at 100 MHz. The
clock divider flop is not scanned.

Scan test
---------

The chains are described in ``csidma_scan.txt``, which ``make views`` writes
from the final database beside the other views. It is a plain table rather
than SCANDEF, because SCANDEF has no field for the clock that shifts a chain
or for the inversions along it, and the tester needs both.

To shift, the tester sets ``test_mode`` and ``scan_en`` to 1 and holds
``core_rst_n`` and ``rx_rst_n`` high. ``core_clk`` then shifts the core and
control chains, because the divider's test mux passes it to the control
domain, and ``rx_clk`` shifts the receive chains, both at 100 MHz. Each
rising edge moves every chain of that clock on by one flop. For capture,
``scan_en`` goes to 0 while ``test_mode`` and the resets stay as they were.
Since ``core_clk`` and ``rx_clk`` are asynchronous in function, a capture
cycle should pulse only one of them.

ASAP7's scan flop has a QN output only, and the next flop's SI takes that QN,
so every flop passes on the complement of what it took in. The timing repair
has also put pairs of inverters on a few links. The file counts every
inversion, flops included. A bit applied at ``scan_in`` comes out at
``scan_out`` after as many shift cycles as the chain has flops, inverted if
the chain's count is odd. For example, chain 37 below has 481 flops and 481
inversions, so ``scan_out`` gives the complement of the bit applied 481
cycles earlier. An inverter pair on one of its links would add two
inversions and change nothing. In the same way a flop loads the ``scan_in``
bit inverted when its own count is odd.

The file has one ``chain`` row for each chain and then one ``flop`` row for
each scan flop, in shift order from ``scan_in`` to ``scan_out``. Fields are
separated by spaces, lines that begin with ``#`` are comments, and instance
names are those of the routed netlist without the escape character.

.. list-table::
   :header-rows: 1

   * - row
     - fields, in order
   * - ``chain``
     - chain number, ``scan_in`` bit, ``scan_out`` bit, clock domain
       (``core_clk``, ``ctl_clk`` or ``rx_clk``), the port clock that shifts
       it, length in flops, inversions from ``scan_in`` to ``scan_out``, first
       flop (next to ``scan_in``), last flop (next to ``scan_out``)
   * - ``flop``
     - chain number, position (1 next to ``scan_in``), inversions from
       ``scan_in`` to the flop's SI pin, instance

A chain and its first two flops, from a build of commit d679735::

  chain 37 scan_in[37] scan_out[37] rx_clk rx_clk 481 481 g_port[3].u_rx_fifo.g_entry[4].entry[32]$_DFF_P_ g_port[2].u_rx_fifo.g_entry[3].entry[21]$_DFF_P_
  flop 37 1 0 g_port[3].u_rx_fifo.g_entry[4].entry[32]$_DFF_P_
  flop 37 2 1 g_port[3].u_rx_fifo.g_entry[4].entry[33]$_DFF_P_

``make signoff`` checks the file against the routed netlist (ports, flops,
lengths and each chain's domain) and runs the scan shift simulation of the
routed netlist from its chain rows.

Hand-off views
--------------

``make views`` writes the views from the final database into ``views/`` of
the build folder, and ``make signoff`` builds them first. None of them is
committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner and mode
   * - ``csidma.gds``
     - the routed layout, merged with the standard cells' layouts. The kit has no layout for the SRAM macros, so each macro master stays an empty cell (a black box) in the GDS.
     -
   * - ``csidma.lef``
     - outline equal to the die, signal pins, ``VDD`` and ``VSS`` pins on every M8 and M9 strap, obstructions over the whole die on M1 to M9
     -
   * - ``csidma_ss.lib``
     - timing model: port checks, clock-to-output arcs, clock-tree paths, pin loads and limits
     - SS, functional
   * - ``csidma_ff.lib``
     - the same at FF
     - FF, functional
   * - ``csidma.v``
     - the routed netlist with its scan chains and spare cells, without taps, fill and decap
     -
   * - ``csidma.spef``
     - parasitics extracted from the routed layout
     - one extraction, used at both corners
   * - ``csidma_scan.txt``
     - the scan chains: ports, domain, shift clock, length, inversions and flops in shift order (section Scan test)
     - shift
   * - ``csidma_spares.txt``
     - the spare cells: each group's centre, and each spare's instance, cell, origin, group and clock domain (specification, section Spare cells)
     -
   * - ``csidma_func.sdc``, ``csidma_shift.sdc``
     - the block's constraints as the flow wrote them, with the port budgets resolved against this layout
     - SS, functional and shift
   * - cell-list script
     - ``flow/cell_list.tcl`` (``make cells``) rebuilds the approved cell list from the installed ASAP7 libraries
     -

Each timing model is written in a run of its own with only its corner's
libraries loaded, because with both corners loaded the fast model can take
the slow clock-to-output and hide hold misses at the chip. The models are
made from the functional constraints without the input drivers, which the
model would otherwise count into every arc from ``core_clk``, and without the
5% OCV derates, since the chip applies its own to the model's arcs. The
model writer leaves out exceptions with ``-through`` or ``-to``, so the arcs
to ``scan_out`` and the minimum period can be tighter than the constraints
make them.

Each of the six outputs that ``port_enable`` gates has clock-to-output arcs
from the rising edge of ``core_clk`` in both models, and their late delay is
that of the ``port_enable`` path, which the chip must meet in one cycle. The
path from the ``ctl_clk`` flops behind the same output is not in the arc. It
is up to 0.2 ns longer at SS and 0.08 ns at FF in release 1.1's layout, but
it starts on a marked edge and has two cycles, so a chip that meets the arc
in one cycle meets that path too.

The clock divider's register sits directly on the ``core_clk`` port net, so
the models' minimum clock-tree path of ``core_clk`` is under 1 ps. The chip's
tree should be balanced to the maximum clock-tree path. In a build of commit
d679735 it is 297 to 304 ps at SS and 172 to 177 ps at FF for the sharpest
clock edge of the models' tables.

The SRAMs have a typical view only, scaled to each corner by the derates in
the constraints (late 1.45 at SS, early 0.75 at FF). Every arc and check of
the models that passes through an SRAM rests on those scaled typical views,
so it is an estimate, and so is the minimum period in the models. The
constraints files were written at SS and carry the SS derates of the SRAMs.

``make signoff`` checks the views against the netlist and the die. Every
port of the netlist must be a pin of the abstract and of both models, the
abstract's size must equal the die, both supplies must have pins on M8 and
M9, and the FF clock-to-output of ``fab_tx_valid`` must be below the SS one
at every load of both tables. Each single-cycle output of section AXI4-Lite
and ctl_phase must have, in both models, clock-to-output arcs from the
rising edge of ``core_clk`` and no other arc, and the late arc at 5 fF and a
sharp clock edge may end at most 0.2 ns after the model's maximum clock-tree
path, which is the block's share of one cycle.

``make chip-timing`` times both models of ``make views`` at chip level, each
in a run of its own. The block is a black box from its model, with a master
register on ``core_clk`` at every AXI4-Lite pin and at ``ctl_phase``
(``tests/cases/chip/csidma_chip.v``), 5 fF on each of these nets, and the
master registers clocked later than the block's pin by the model's maximum
clock-tree path. The constraints are read from ``constraints/chip_axil.sdc``,
which must equal the example of section AXI4-Lite and ctl_phase. The run
checks that each timed pin has its arc, that the single-cycle outputs are
captured one cycle after launch and the other pins two, that setup is met
with 0.7 ns of wire on every net and hold with none, and that 1 ns of wire
misses setup on every single-cycle output. In the models of release 3.1's
layout (record run of commit a09f50a) it gives:

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack, 0.7 ns of wire
     - hold slack, no wire
     - worst single-cycle output, 1 ns of wire
   * - SS
     - 151.1 ps
     - 18.8 ps
     - -148.9 ps (``ctl_phase``)
   * - FF
     - 218.5 ps
     - 0.6 ps (``axil_rvalid``)
     - -81.5 ps (``ctl_phase``)

The hold slack at FF is thin, because the block's outputs leave early at
FF against the master registers' clock, so the chip should give the
AXI4-Lite outputs some wire or a later master clock.

In the models of version 3.2's layout, which is not signed off (record run
of commit b3a2f62), the same run gives 161.4 and 203.9 ps of setup
slack with 0.7 ns of wire at SS and FF, 21.2 and 16.8 ps of hold slack
with no wire, and -138.6 and -96.1 ps (``ctl_phase``) on the worst
single-cycle output with 1 ns of wire.

The run must fail with a multicycle on every AXI4-Lite pin and ``irq``
(``tests/cases/chip/old_notes.sdc``), and ``make signoff`` checks that it
does. Six outputs are then captured two cycles after launch, and with
1 ns of wire they meet setup by 0.88 ns at SS (release 3.1's record run).

The block contains only approved cells. Cells that the chip places next to it
(fill, ties, buffers) should come from the same list.

Metal-only changes
------------------

A fix found after the base layers are made is taken through ``make
eco-metal``, which changes only metal and vias. It starts from the routed
database of the release (``layout/final.odb`` of the build folder, with its
SPEF) and an RTL patch, and it leaves the release's RTL, scripts and
database as they are. The stage runs in ``eco_metal/`` of the build folder:

#. The patch is applied to a copy of ``rtl/``, and the copy is synthesized
   with the release's synthesis script.
#. ``flow/eco_patch.py`` compares the patched netlist with the routed one.
   Both are cut at registers, macros, clock gates and ports and given the
   same random values there (16,384 patterns). A register, clock-gate
   enable or output port whose function differs is a changed endpoint, and
   so is a register that only the patched netlist has. The script first
   mends the changed logic where it changed: it looks for loads of routed
   nets that can take a net of the patched netlist instead without any
   endpoint going wrong, takes the move that mends most endpoints first,
   and builds each new net as the smallest form it finds of the old net and
   the nets near it (an existing net, a two-input AND or OR, or an AND-OR
   of three). What is left is mended at the endpoint, by walking its cone
   back until it meets a net that the routed netlist already has. The new
   logic is mapped onto the spare gate kinds (INV, BUF, NAND2, NOR2,
   AOI22), and the patch file lists it with the new flops and the pins to
   rewire. The script checks its own patch against the patched netlist and
   stops on any difference.
#. ``flow/eco_metal.tcl`` checks that the database's free spares are those
   of the spare list, and ``flow/eco_place.py`` gives each gate and flop of
   the patch a free spare of its kind (a flop of the right clock domain).
   It chooses for all gates at once, on net length and the reach of each
   driver, and lets a larger spare kind take a gate's function where that
   is nearer (an inverter from a NAND2, NOR2 or AOI22, a NAND2 or NOR2 from
   an AOI22). The stage moves the spares' inputs off their tie nets,
   rewires the changed pins, and routes the touched nets again. No cell is
   added, moved or resized, fill included, though the detailed router can
   move the wires of a few neighbouring nets. New flops that miss the hold
   margin get spare buffers in front of them. A path under the setup
   margin through a net of the change gets a spare buffer on that net where
   one stands next to the net's driver, which then drives the far loads.
   Every net over 265 ps of slew, 25 ps under the flow's aim, is buffered
   from the nearest free spare buffer, because sign-off's extraction read
   some long spare wires higher than the flow's. The stage writes a new
   final database, DEF, netlist, SPEF and constraints, and the slack before
   and after the change.
#. The GDS is merged as for the release, and ``make eco-views`` writes the
   hand-off views of the changed database. Its ``csidma_spares.txt`` marks
   each spare free or used and counts the free ones by group and cell, and
   ``make eco-spares`` lists what the change took.

By default the stage runs a rehearsal patch kept with the tests
(``tests/cases/eco/irq_bad_completion.patch``, a sticky ``IRQ_STATUS`` bit
for a bad completion), and ``make signoff`` runs it on every build with
its bench (``make eco-bench``), its hold and setup repair tests and its
sign-off with every check of the release's, on the patched RTL and bench
(``make eco-signoff``, ``signoff/csidma_eco.toml``: the same limits,
``frozen`` against the release's DEF, bench patch
``tests/cases/eco/irq_bad_completion_tb.patch``). The release's own clock,
cell, views, floorplan, scan shift and slew checks also run on the changed
layout, and ``make signoff`` fails unless the change's sign-off ends in
SIGNOFF PASS.

To take a real fix through the stage:

#. Write the change as a patch against ``rtl/`` in ``eco/``, in a form that
   keeps the changed logic small and off the long paths. A new read bit,
   for example, is better ORed in after the read register than added to
   the read mux. Write the testbench cases as a patch against ``tb/``.
#. Run ``make eco-metal eco-views eco-signoff ECO_PATCH=eco/NAME_rtl.patch
   ECO_BENCH_PATCH=eco/NAME_tb.patch`` from the release's checkout, and
   read ``eco_cells.txt``, ``eco_nets.txt`` and ``eco_slack.txt`` in the
   stage's ``layout/`` folder. Give the change a sign-off configuration of
   its own, with ``design`` pointing at the stage's ``design.json`` so that
   the bench, coverage and mutants run on the patched sources.
#. A second change on the first one's database starts from that
   database, routed netlist and spare list, with its patches applied after
   the first change's. Commit c0cf318 holds such rules (``make
   r13-metal``) and a patch writer for a change larger than the general
   patch tool can fit into the spares.
#. Hand over the new GDS, netlist, SPEF and spare cell list.

The stage stops when a patch needs a kind of cell that no free spare has
(a clock gate, say), or more cells of a kind than are free, or when it
changes a macro input. Such a fix needs a new base layer set. A large
change also meets a limit that the stage does not stop at, the spares near
its logic. A change of a few hundred gates beside the receive FIFOs can
take every receive-clock spare flop and most spare gates of the northern
rows of groups, which is why the spare mix holds more beside the receive
front ends (specification, section Spare cells).
