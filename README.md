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

The picture is the routed block of version 3.2 (commit b3a2f62), with the
cells coloured by unit, the spare cell groups in black and the routing
hidden (`make picture`).

## Status

Release 3.1 is the signed-off release: its RTL, constraints and layout
scripts are those of commit a09f50a, signed off by its record run and by
the release run of commit 6f685f0 (release notes, Version 3.1).

Version 3.2 is laid out but not signed off. Its RTL (commit 0e79ccb)
mends two overflows of the receive FIFOs at the interface's packet
spacing. Short lines and empty frames on several ports overflowed release
3.1, because its address generator served one request at a time, so the
address generator now has one lane per port and each port its own request
queue in the buffer (from commit 5473e34). Three frame starts on one
channel with no frame end then still overflowed the first lanes (commit
b7fef57) at 9 of 16 phases of `rx_clk` against `core_clk`, because each
frame start wrote the context RAM twice and the four lanes met at its
write port. Each stream now keeps its frame number, descriptor index and
status address in flops (specification, Throughput and Address generator).
The ports are 3.1's. The block was laid out again from synthesis on the
frozen outline. `make signoff SIGNOFF_RECORD=1` on a clean checkout of
b3a2f62 (the RTL, constraints and layout scripts of version 3.2) ended
(run record Version 3.2 in runs/, release notes in
[doc/release.rst](doc/release.rst)):

    SIGNOFF PASS csidma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csidma_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    checks: 286 passed, 0 failed, 3 pending

The run counts the three rows of signoff/pending as open, which is why
version 3.2 is not signed off. The starting utilization is 60.09% of the
frozen core against the 54% that sized it, in the layout and in the
metal-only rehearsal: the lanes, queues and frame flops need 72,183 cells
and 22,534 registers after synthesis against 3.1's 63,641 and 19,643, and
the outline is fixed by the limits. No case catches the bench mutant of
frame closes tracked per port any more. Every figure below is from that
run unless its row names another, and runs/signoff.csv holds what it
recorded. Later commits change the documents, the synthesis log excerpt in
tools/ and runs/signoff.csv only.

| target | specification | measured | source |
|---|---|---|---|
| setup slack, func SS / FF | at least 0 (30, 60, 100 ps uncertainty) | 36.9 / 72.2 ps (outputs), 34.2 / 340.7 ps (registers); 3.1: 36.6 / 66.2 and 51.3 / 323.0 | sign-off slack |
| setup slack, shift SS / FF | at least 0 | 499.3 / 761.1 ps | sign-off slack |
| hold slack, func SS / FF | at least 0 (10 ps uncertainty) | 34.5 / 11.5 ps; 3.1: 25.6 / 9.1 | sign-off slack |
| hold slack, shift SS / FF | at least 0 | 34.6 / 11.1 ps (a fabric credit input) | sign-off slack |
| input and output delays | receive 1.6 ns, fabric 450 ps, AXI4-Lite 0.8 ns | applied in both constraint files, met in the slack above; the outputs that `port_enable` gates and `ctl_phase` single-cycle from `core_clk` in the timing models | sign-off slack and sdc, own views check |
| core_clk insertion | at most 350 ps | 224.9 to 273.5 ps (SS) | own clock check |
| ctl_clk insertion | at most 420 ps | 299.2 to 316.7 ps (SS) | own clock check |
| skew per domain, core / control / receive | at most 80 ps | 48.6 / 17.5 / 9.1 ps (SS), with `port_enable`'s register the earliest core pin; its port skew 31.1 ps against the sign-off's 50 ps | own clock check, sign-off clocks |
| slew, every pin | at most 0.32 ns (sign-off's limit), aim 0.29 ns | 0.269 ns (SS), 0.167 ns (TT), 0.124 ns (FF), both modes; own check at the aim 267.3 ps (SS) and 128.9 ps (FF) | sign-off electrical, own slew check |
| SLVT share of instances | at most 35% | 6.3% (5,911 of 94,226) | own check |
| instances outside the approved list | 0 | 0, list of 530 cells rebuilt from the kit | own check |
| starting utilization, outline | 54%, fixed at RTL freeze | 60.09%, open (signoff/pending); 3.1: 54.37%. Die 197.262 x 123.660 um (1.595:1), the limits' outline goal | own floorplan check, sign-off goals |
| signal layers | M1 to M7, M8 and M9 power only | met | sign-off routing |
| static IR drop | at most 2% per rail | 1.29% VDD, 1.07% VSS of 0.70 V at 50.2 mW; estimate, SRAM figures | sign-off ir |
| scan chains | at most 600 flops, one domain each | 40 chains of at most 575, 22,533 flops, every functional flop, each shifted on the routed netlist from the scan chain view | own checks |
| four-port RAW10 workload | no overflow, write rate reported | 0 overflow events, 62.76 Gb/s | bench, workload |
| short packets at the packet spacing | no overflow (requirements, four RAW10 ports) | none with frame boundaries of one or more channels on every port, 100 or 200 short lines a frame on every port, empty frames, and three frame starts on one channel with no frame end at 16 phases of `rx_clk` (four on every port and seven on one port too); 41 in a row overflow (a camera error) | cases `boundary_*`, `short_lines*`, `empty_frames*`, `starts_no_end*`; `starts_storm` a listed miss |
| egress backlog | one 256-byte write every 9 cycles | 9.00 cycles a write | bench, backlog |
| ready to header | at most 9 cycles | 5 cycles (unit bench, three seeds), assertion in egress | own check egress/ready_to_header |
| routing, DRC, LVS | no violation | 0 router markers, DRC deck and LVS clean | sign-off |
| cells | about 48,000 planned | 72,171 after synthesis, 72,026 at sign-off, buffers and ties aside (3.1: 63,629 and 63,503) | sign-off size |
| spare cells | 1 to 2% of instances, every cell within 25 um of a group | 1,544 in 35 groups, 1.64% of 94,226; farthest cell 18.6 um | own check views/spares, spares stage |
| coverage | 90% of lines and branches | 98.9% lines, 98.1% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 in control, one and two more equivalent; two survivors, both proved on cones | sign-off mutants |
| hand-off views | GDS, abstract, timing model, scan-inserted netlist, list script | all built from version 3.2's database, with the spare cell file, checked by own script; chip-level timing of the models under the integration notes passes at SS and FF | own checks views, chip_timing |

Figures that touch the SRAM macros (timing through them, power and IR drop)
are estimates: the macros have typical views only, derated in the
constraints, and their power is the stand-in Liberty plus the
specification's estimates.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the review table in
  doc/. The interface specification states what release 2.0 left a reader
  to guess (lines with no byte to write, pad bytes, register latencies,
  reads after a stop, and more), and the outcome of short packets at the
  packet spacing on every port.
- The outline fixed at the first RTL freeze, held by the limits' goal on
  the die area.
- The descriptor-fetch Murphi models (`make model`), the pipeline model
  with the request register that drops a stopped stream's read.
- Full-size RTL of every unit with two packers, its unit benches in four
  states, and the self-checking top-level bench of 12 runs and 47 named
  cases, which the case script runs alone at testbench seeds 1, 2 and 3
  with the twelve runs whole beside them (174 of 177 runs passed in the record run, the other three the listed misses of `starts_storm`). Each case of the faults
  mended since release 2.0 fails on release 2.0's RTL, which `make
  signoff` checks, the five cases of short packets fail on release 3.1's
  RTL too, and `starts_no_end_phases` fails on the RTL of b7fef57, which
  `make signoff` checks too (run record Version 3.2).
- Constraints for the functional and shift modes, the approved cell list,
  synthesis, floorplan, power grid, scan (40 chains), placement, spare
  cells, clock tree, routing, decap, ECO stage, fill, GDS and hand-off
  views, all from `make`.
- Releases 1.0 (commit 8c261c4), 1.1 (471afc0), 1.2 (5439f0a), 1.3
  (c0cf318) and 2.0 (623be37), each signed off in both modes at SS and FF
  under the release bars, release 3.0 (9d196ca, RTL and layout of 0063a37)
  signed off by its record run, and release 3.1 (RTL and layout of
  a09f50a) signed off by its record and release runs. Each builds from its
  own commit (release notes, Rebuilding a release).
- The metal-only stage on the release's database, rehearsed in every `make
  signoff` with its bench, hold and setup repair tests, the release's own
  layout checks on the changed layout, and a sign-off with every check,
  which must end in SIGNOFF PASS.
- The cone proofs of the two surviving mutants that change no output
  (`make mutant-cones`, 7 of 7 proofs as expected on the RTL of commit
  fa2efa0, outside `make signoff`; commit 0e79ccb changes no file of their
  cones).
- CI: `bash .ci/run` on a clean clone of commit 8757d67 passed 17 of 17 steps in 26.5 minutes, beside the first record run. The commits after it change the metal-only stage's hold repair test, which CI does not run, and the documents.

Open or thin:

- The starting utilization is 60.09% of the frozen core against 54%
  (signoff/pending), so version 3.2 is not signed off. Its lanes, per-port
  queues and frame flops need 72,183 cells after synthesis against 3.1's
  63,641, and the outline is fixed. Placement, routing and timing closed at
  this density. Four layouts of the lanes gave 61.60%, 58.40%, 58.03% and
  60.09% (runs/README.rst), and meeting 54% would take about 1,300 um2 of
  cells out of units whose size the specification sets.
- A run of more than four frame starts in a row on one channel of every
  port, or more than seven on one port, with no frame end between them at
  the packet spacing, can overflow that port's receive FIFO (case
  `starts_storm`, the listed miss; ten passed on one port alone at seed
  1). Such starts are a camera error.
- Two mutants of the sign-off's draw survive the twelve runs, and both are proved on cones of the RTL to change no output (`make mutant-cones`). The bench mutant of frame closes tracked per port is caught by no case since the frame flops (signoff/pending), and the bench mutant of the count gate that an earlier draw left alive is caught only through the unknown values it writes, not through the wrong flags (specification, Verification).
- The short-packet figures of the specification (Throughput) come from
  scratch probes of the bench at seed 1 on the RTL of commit fa2efa0.
  Commit 0e79ccb drops a register that held the same stream as another,
  and they were not measured again.
- The cases of the faults mended since 2.0 run by name only (case script,
  `make signoff`, CI), not in the sign-off's twelve runs, so the gate-level
  runs and the sign-off's mutants do not see them. The twelve runs took
  37.9 s together in the record run, against the 40 s of the plan.
- Of the register latencies (run record Register latency), only the frame
  start's levels were measured on 3.1's RTL, and none on 3.2's.
- A port that breaks the idle cycle before a `csiN_sop` is covered by the
  receive front end's unit bench only.
- `make frozen-1-3` compares release 1.3's ports, pins and outline with the
  current final DEF; it passed on release 2.0 (commit fcadefb) and does
  not apply to 3.0 and later, which have four more pins. It stays outside
  `make signoff` and CI.
- A stray completion whose header arrives in the very cycle that egress
  takes a read is still taken as that read's data (interface
  specification, Where requests meet).
- The record-order watch reads `CONS_IDX`, `FRAMES_DONE` and `IRQ_STATUS`
  inside the block, so it runs in the case script only. `irq`'s timing in
  it is from zero-delay simulation.
- The spare flops are off the scan chains (every functional flop is on
  them).
- Chip-level hold at FF with no wire is 16.8 ps in version 3.2's timing models (0.6 ps on `axil_rvalid` in 3.1's), because `port_enable`'s register is clocked early. The chip should still give the AXI4-Lite outputs some wire (integration notes).
- `port_enable`'s register is clocked one buffer above its leaf so that
  its AXI4-Lite outputs meet setup. The lift is a count of buffers, so each
  new tree moves it: two buffers gave 56.2 ps of port skew (limit 50 ps)
  on 3.1's first layout, one gives 31.1 ps on version 3.2.
- Every figure that touches an SRAM macro is an estimate (typical-only
  views, stand-in Liberty power).
- Checks with a limited reach: the DRC deck ran on part of the die's
  windows, the kit has no LVS deck (the GDS's metal and vias were traced to
  the cells' pins, with no device extraction) and no antenna rules, and the
  macros are black boxes in the GDS because the kit ships no layout for
  them. One set of RC rules serves both corners.
- In zero-delay simulation the control domain sees core flops that change
  on a `ctl_clk` edge one cycle early, because `ctl_clk` comes from a
  flop. The status levels are harmless, and the reset release avoids those
  edges. At reset assertion, in one phase of the divider, `port_enable`
  falls on the last `ctl_clk` rising edge, so simulation refuses an
  AXI4-Lite handshake on that edge that the silicon takes. The control
  domain is cleared again at release.
- The design has 72,183 cells after synthesis against the planned 48,000.
  Registers are the cause: the address generator's lanes, chunk table and
  per-stream state, the per-stream configuration and counters, and the
  descriptor engine's per-stream state. Nothing was padded or cut.
- The context RAMs hold each stream's next-line placement in one entry,
  and the frame's identity is in flops, not in contexts of the active and
  the next frame. A second frame context is never live in this design, and
  a second RAM write at each frame start overflowed the receive FIFOs at
  some clock phases (csidma specification, section Address generator).
  Half of the RAMs' entries are not used.

## Documents

| document | what it holds |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: units, memories, clocks, timing decisions, floorplan, power and scan plans, spare cells |
| [doc/interface.rst](doc/interface.rst) | ports, packet and header formats, descriptors, registers, resets, and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration, the AXI4-Lite timing, scan test protocol, the hand-off views and metal-only changes |
| [doc/release.rst](doc/release.rst) | releases 1.0 to 3.1 and version 3.2: their contents, the runs that signed them off, known issues with the sequences that avoid them, what stays open, and how to rebuild each |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [doc/descriptor_fetch.rst](doc/descriptor_fetch.rst) | the model checks of the descriptor fetch protocol and pipeline |
| [runs/README.rst](runs/README.rst) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which tool runs each step |

## Building

The build needs the installed tools of tools/README.rst (`make tools-check`
lists what is missing), OpenROAD's ASAP7 platform under `$FLOW_HOME`,
Verilator, KLayout, OpenSTA, tclsh with tcllib, rumur and gcc (for the
models), and the sign-off command `signoff` with its SDC helper, which the
constraints source. `signoff` is the project's sign-off: only SIGNOFF PASS
from it counts as signed off. `build/` holds every result and is never
committed. signoff/csidma.toml and signoff/csidma_eco.toml read the layout
from `build/flow`, so run the layout, metal-only and sign-off targets with
the default `BUILD`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: tool check, cell list, lint, reset simulation, ready-to-header bench, the unit benches, the bench's named cases at three seeds, the sign-off of the sources with bench, coverage and mutants (beside the rest), the flow through placement with its guards, equivalence of the placed netlist with the RTL, the early sign-off and the floorplan check |
| `make place` | approved cell list, synthesis, floorplan, power grid, scan swap, placement, scan stitch and spare cells |
| `make finish` | clock tree, global and detailed routing, ECO, fill, and the final database with its netlist and SPEF |
| `make gds` | the final GDS, merged with the kit's cell layouts |
| `make views` | the hand-off views: GDS, LEF abstract, Liberty timing models at SS and FF, netlist, scan chain table, spare cell list, SPEF and SDC |
| `make cases` | the bench's 47 named cases and its 12 runs, each alone at seeds 1, 2 and 3, with the status record order watched (`CASE_SEEDS` sets the seeds) |
| `make chip-timing` | the chip-level timing run of the timing models under the integration notes' AXI4-Lite constraints |
| `make eco-metal eco-views eco-bench`, `make eco-signoff` | a metal-only change on the release's routed database (by default the rehearsal patch in tests/cases/eco; a real change gives `ECO_PATCH` and `ECO_BENCH_PATCH`), its views, its bench, and its sign-off with every check (`signoff/csidma_eco.toml`) |
| `make eco-hold-test`, `make eco-setup-test`, `make eco-spares` | the stage's hold and setup repairs seen to act at raised margins, and the spares a change took |
| `make frozen-1-3` | release 1.3 built from its commit in a work tree of its own, and the final DEF's ports, pins, pin order and outline compared with it; it passed on release 2.0 (commit fcadefb) and does not apply to the four pins added in 3.0 (not part of `make signoff` or CI) |
| `make decap-report` | the decap count and capacitance |
| `make signoff` | everything from a clean checkout: the flow to GDS and the views, the project's own checks, the cases on release 2.0's RTL, the metal-only rehearsal with its layout checks and its sign-off, and the full sign-off (`SIGNOFF_RECORD=1` renews runs/signoff.csv, `SIGNOFF_RELEASE=1` applies the release bars) |
| `make picture` | the layout picture of runs/ from the final database |
| `make model` | the two Murphi models of the descriptor fetch (outside CI) |
| `make mutant-cones` | the proofs on cones of the RTL for the two surviving mutants that change no output, each with a bad input that must fail (about 27 minutes on 2 jobs, outside `make signoff`) |
| `make bumps`, `make design.json` | regenerate the committed supply feed points and sign-off's view of the sources |

On 6 threads `make signoff` took 149 minutes from a clean checkout in
version 3.2's record run: the flow to its views (about 10 minutes), then
the sign-off beside the project's own checks and the metal-only rehearsal,
and the rehearsal's sign-off with every check after the release's (run
record Version 3.2 in runs/). `make frozen-1-3` takes about 15 minutes
more on 4 threads.
