# csidma

csidma is the camera ingest bridge of an edge-vision accelerator. It takes
four CSI-2 camera ports (four virtual channels each, so sixteen streams),
checks the packet header ECC and the payload CRC, unpacks RAW8, RAW10 and
RAW12 lines into 16-bit containers or passes them packed, gathers them into
256-byte chunks in a write-combining buffer, and writes the chunks into host
memory over a packet-fabric port, placed by scatter-gather descriptors that
it fetches from a ring per stream. It is built in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C) as one flat block with 12 SRAM macros, from an approved
cell list that the build derives from the installed kit.

![layout](runs/layout.png)

## Targets and results

The design is **signed off**: `SIGNOFF_RECORD=1 make signoff` from a clean
checkout of commit e1a9058 (frozen RTL of commit ca33714) gave
`SIGNOFF PASS` and all 104 of the project's own checks passed (record in
runs/signoff_4.rst, figures in runs/signoff.csv). Every figure below comes
from that run unless its row names another. Later commits changed only
documents, comments and the tools' step table, and `make signoff` from a
clean checkout of commit 2a438ad gave `SIGNOFF PASS` again with the same
figures, its record check passing against runs/signoff.csv.

| target | specification | measured | source |
|---|---|---|---|
| setup slack, func SS / FF | at least 0 (30, 60, 100 ps uncertainty) | 40.0 / 72.8 ps (outputs), 69.2 / 378.9 ps (registers) | sign-off slack |
| setup slack, shift SS / FF | at least 0 | 476.9 / 749.1 ps | sign-off slack |
| hold slack, func SS / FF | at least 0 (10 ps uncertainty) | 29.8 / 5.6 ps | sign-off slack |
| hold slack, shift SS / FF | at least 0 | 29.8 / 7.0 ps | sign-off slack |
| core_clk insertion | at most 350 ps | 250.5 to 283.3 ps (SS) | own clock check |
| ctl_clk insertion | at most 420 ps | 299.2 to 321.3 ps (SS) | own clock check |
| skew per domain, core / control / receive | at most 80 ps | 32.8 / 22.1 / 5.6 ps (SS) | own clock check |
| SLVT share of instances | at most 35% | 4.1% (3,248 of 78,283) | own check |
| instances outside the approved list | 0 | 0, list of 530 cells rebuilt from the kit | own check |
| starting utilization, outline | 54%, fixed at RTL freeze | 53.99%; core 193.158 x 119.340 um, die 197.262 x 123.660 um (1.595:1) | own floorplan check |
| signal layers | M1 to M7, M8 and M9 power only | met | sign-off routing |
| static IR drop | at most 2% per rail | 1.29% VDD, 1.07% VSS of 0.70 V at 49.4 mW (1.43% and 1.19% of 0.63 V); estimate, SRAM figures | sign-off ir |
| scan chains | at most 600 flops, one domain each | 40 chains of at most 500, each flushed on the routed netlist | own checks |
| four-port RAW10 workload | no overflow, write rate reported | 0 overflow events, 62.78 Gb/s | bench, workload |
| egress backlog | one 256-byte write every 9 cycles | 9.00 cycles a write | bench, backlog |
| ready to header | at most 9 cycles | 4 cycles worst (unit bench), assertion in egress | tests/egress_latency_tb.sv, in CI |
| routing, DRC, LVS | no violation | 0 router markers, DRC deck and LVS clean | sign-off |
| cells | about 48,000 | 61,816 after synthesis, 61,713 at sign-off (buffers and ties aside) | sign-off size |
| coverage | 90% of lines and branches | 98.9% lines, 98.7% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 15 of 20 | sign-off mutants |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built by `make views`, checked by own script | own check |

Figures that touch the SRAM macros (timing through them, power and IR drop)
are estimates: the macros have typical views only, derated in the
constraints, and their power is the stand-in Liberty plus the
specification's estimates.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the review table in doc/.
- RTL freeze, declared at commit ca33714, with the outline above fixed from
  then on (the specification's RTL freeze and Outline sections). Later RTL
  changes need a reason from a report, a review finding or a failing test.
- The descriptor-fetch Murphi models (`make model`, about 7 minutes).
- Full-size RTL of every unit, with two packers (the fewest that carry four
  RAW10 ports), and its unit benches.
- The self-checking top-level bench: 12 runs pass, coverage and mutants pass.
- Constraints for the functional and shift modes, the approved cell list,
  synthesis, floorplan, power grid, scan (40 chains), placement, clock tree,
  routing, ECO stage, fill, GDS and hand-off views, all from `make`.
- Sign-off in both modes at SS and FF: `SIGNOFF PASS` with an empty
  signoff/pending, and runs/signoff.csv recorded.
- CI: `bash .ci/run` passes on a clean clone (11 steps, about 10 minutes).

Open, or thin:

- The design has 61,816 cells after synthesis against the planned 48,000.
  Registers are the cause (19,748 against the plan's 12,000: the address
  generator's chunk table and per-stream state, the per-stream
  configuration and counters, the descriptor engine's per-stream state).
  Nothing was padded or cut, and the frozen outline is sized from this
  netlist.
- The context RAMs hold one frame's context in two entries (next-line
  placement and frame identity), not separate contexts of the active and
  the next frame, because a second frame context is never live in this
  design. The specification gives the reason.
- Hold at FF has 5.6 ps of slack and the worst slew is 0.317 ns against
  0.32 ns. Both pass with little margin.
- Four mutants survive. One changes only test mode; the other three are
  believed invisible at the ports from reading the RTL, which was not proved.
- In zero-delay simulation the control domain sees core flops that change on
  a `ctl_clk` edge one cycle early, because `ctl_clk` comes from a flop. The
  reset and port-enable paths avoid those edges, and the status levels are
  harmless.

## Documents

| document | what it holds |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: units, memories, clocks, timing decisions, floorplan, power and scan plans |
| [doc/interface.rst](doc/interface.rst) | ports, packet and header formats, descriptors, registers, resets, and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [doc/descriptor_fetch.rst](doc/descriptor_fetch.rst) | the model checks of the descriptor fetch protocol and pipeline |
| [runs/README.rst](runs/README.rst) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which tool runs each step |

## Building

The build needs the installed tools of tools/README.rst, OpenROAD's ASAP7
platform under `$FLOW_HOME`, Verilator, KLayout, rumur (for the models) and
the sign-off command `signoff`, which is the project's sign-off: only
SIGNOFF PASS from it counts as signed off. `build/` holds every result and is
never committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of the sources and bench, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off and the floorplan check |
| `make place` | approved cell list, synthesis, floorplan, power grid, scan swap, placement and scan stitch |
| `make finish` | clock tree, routing, fill and the final database, netlist and GDS |
| `make views` | the hand-off views: GDS, LEF abstract, Liberty timing models at SS and FF, netlist, SPEF and SDC |
| `make signoff` | everything from a clean checkout to GDS and the views, then the full sign-off and the project's own checks (`SIGNOFF_RECORD=1` renews runs/signoff.csv) |
| `make model` | the two Murphi models of the descriptor fetch (outside CI) |
