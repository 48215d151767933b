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

The picture is the routed block of release 2.0, with the cells coloured by
unit, the spare cell groups in black and the routing hidden (`make picture`).

## Release 2.0 and its results

Version 2.0 is commit 623be37. It is a full-layer revision of release
1.3 on the same outline, pins and pin order, so that it drops into 1.3's
place at the chip. Its RTL takes releases 1.2's and 1.3's patches in and
fixes the faults that a review of 1.3's RTL found (design review R21 to
R25): a descriptor read waiting for a non-posted credit blocked every
posted write, the address generator kept a ring size of its own, the
integration notes timed six AXI4-Lite outputs over two cycles, `test_mode`
had no rule for when it may change, and two texts were wrong. The block was
laid out again from synthesis with a new spare mix, every functional flop
on the scan chains. `make signoff SIGNOFF_RELEASE=1` from a clean checkout
of that commit signed it off under the release bars, with an empty
signoff/pending, and all of the project's own checks passed (run record
Release 2.0 in runs/, release notes in [doc/release.rst](doc/release.rst)):

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: 154 passed, 0 failed, 0 pending

Every figure below is from that run unless its row names another. The
figures that it compared with runs/signoff.csv were recorded by `make
signoff SIGNOFF_RECORD=1` on a clean checkout of commit 500b58c
from the same final DEF (7c1ff8db...). Commits after 623be37 change the
testbenches, test scripts and documents only: rtl/, constraints/ and flow/
are release 2.0's, and `make signoff` on later commits builds the same final
DEF (section After release 2.0 below).

| target | specification | measured | source |
|---|---|---|---|
| setup slack, func SS / FF | at least 0 (30, 60, 100 ps uncertainty) | 38.2 / 72.2 ps (outputs), 64.6 / 330.7 ps (registers); 1.3: 34.8 / 71.1 and 44.1 / 302.9 | sign-off slack |
| setup slack, shift SS / FF | at least 0 | 472.5 / 743.0 ps | sign-off slack |
| hold slack, func SS / FF | at least 0 (10 ps uncertainty) | 32.4 / 11.4 ps; 1.3: 31.6 / 9.0 | sign-off slack |
| hold slack, shift SS / FF | at least 0 | 35.7 / 11.4 ps | sign-off slack |
| input and output delays | receive 1.6 ns, fabric 450 ps, AXI4-Lite 0.8 ns | applied in both constraint files, met in the slack above; the six outputs that `port_enable` gates single-cycle from `core_clk` in the timing models | sign-off slack and sdc, own views check |
| core_clk insertion | at most 350 ps | 233.8 to 298.4 ps (SS); 271.1 to 298.4 ps without `port_enable`'s register, which hangs two buffers up on purpose | own clock check |
| ctl_clk insertion | at most 420 ps | 291.5 to 308.8 ps (SS) | own clock check |
| skew per domain, core / control / receive | at most 80 ps | 64.6 / 17.3 / 8.0 ps (SS); core 27.3 ps without `port_enable`'s register | own clock check |
| slew, every pin | at most 0.32 ns (sign-off's limit), aim 0.29 ns | 0.205 ns (SS), 0.180 ns (TT), 0.177 ns (FF), both modes; aim kept (1.3: 0.261 ns at SS); own check 207.6 ps (SS) and 175.6 ps (FF), both modes | sign-off electrical, own slew check |
| SLVT share of instances | at most 35% | 3.3% (2,766 of 83,499) | own check |
| instances outside the approved list | 0 | 0, list of 530 cells rebuilt from the kit | own check |
| starting utilization, outline | 54%, fixed at RTL freeze | 53.96%; die 197.262 x 123.660 um (1.595:1), the limits' outline goal; ports, pins, pin order and outline equal release 1.3's (sign-off frozen, `make frozen-1-3`) | own floorplan check, sign-off goals and frozen |
| signal layers | M1 to M7, M8 and M9 power only | met | sign-off routing |
| static IR drop | at most 2% per rail | 1.28% VDD, 1.06% VSS of 0.70 V at 49.6 mW (1.43% and 1.18% of 0.63 V); estimate, SRAM figures; 1.3: 1.44% and 1.07% | sign-off ir |
| scan chains | at most 600 flops, one domain each | 40 chains of at most 497, 19,657 flops, every functional flop, each shifted on the routed netlist from the scan chain view | own checks |
| four-port RAW10 workload | no overflow, write rate reported | 0 overflow events, 62.78 Gb/s | bench, workload |
| egress backlog | one 256-byte write every 9 cycles | 9.00 cycles a write | bench, backlog |
| ready to header | at most 9 cycles | 5 cycles (unit bench, three seeds), assertion in egress | own check egress/ready_to_header |
| routing, DRC, LVS | no violation | 0 router markers, DRC deck and LVS clean | sign-off |
| cells | about 48,000 planned | 61,966 after synthesis (1.3's patched RTL: 62,091), 61,867 at sign-off, buffers and ties aside (1.3: 61,983) | sign-off size |
| spare cells | 1 to 2% of instances, every cell within 25 um of a group; at least twice what 1.2 and 1.3 took | 1,504 in 35 groups, 1.80% of 83,499; farthest cell 18.6 um; 60 core, 14 control and 36 receive flops (1.2 and 1.3 took 1 core and 12 receive), 411 gates near the receive FIFOs (they took 186) | own check views/spares, spares stage |
| decap | as in 1.1, count and capacitance reported | 1,145 DECAPx2, 1.32 pF at TT, 1.16 pF at SS; 171 beside the 768 read-path cells | own check decap/report |
| coverage | 90% of lines and branches | 99.1% lines, 99.0% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 in control, one more proved equivalent; the tag-27 mutant that survived 1.3 is caught; five survivors, listed below | sign-off mutants |
| hand-off views | GDS, abstract, timing model, scan-inserted netlist, list script | all built from release 2.0's database, with the spare cell file, checked by own script; chip-level timing of the models under the integration notes passes at SS and FF and fails under 1.0 to 1.3's notes | own checks views, chip_timing |

Figures that touch the SRAM macros (timing through them, power and IR drop)
are estimates: the macros have typical views only, derated in the
constraints, and their power is the stand-in Liberty plus the
specification's estimates.

## After release 2.0

Later commits extend the verification of release 2.0 and change no RTL,
constraint or layout script (run record Verification of release 2.0 in
runs/, design review R26 to R29):

- The unit benches run in four states (`tools/unit_sim.sh`), and each
  fails on an unknown output after reset. Two of them had left an input
  open, which the two-state runs read as 0 (R26). The descriptor engine's
  bench drives the held read's ports and has new cases `held_tag_stray`,
  `ring15` (70,000 descriptors through a ring of 32,768) and
  `read_no_credit`.
- New named cases `error_held_read`, `ring_size_drain` and `stop_binding`,
  and a check of every status record's order against `CONS_IDX`,
  `FRAMES_DONE` and `IRQ_STATUS` in every case and run (R27, R28). The
  interface specification and integration notes state the outcomes.
  `error_held_read` found R29 and stays in as a listed miss.
- The cases run at testbench seeds 1, 2 and 3. The bench's receive reset
  driver now keeps its own rule at every seed, and two cases that seeds 2
  to 10 showed to be weak or wrong were mended.
- Each new check fails on a broken copy of the RTL, which `make signoff`
  applies at every seed (`tests/cases/bench_mutants`).

- Three of the four undecided mutant survivors are proved on cones of the
  RTL (`make mutant-cones`, 9 of 9 proofs as expected, outside `make
  signoff`); the buffer front's filling state stays undecided.

`make signoff SIGNOFF_RELEASE=1` on a clean checkout of commit a58291d,
with an empty signoff/pending, built the same final DEF (7c1ff8db...) in
53.2 minutes and ended:

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: 158 passed, 0 failed, 0 pending

Its mutant draw and coverage equal release 2.0's (26 of 30, 19 of 20 in
control, 99.1% and 99.0%), and `cases/all` read `102 of 105 runs passed, 3
listed misses, 35 cases at seeds 1 2 3`. CI passed on a clean clone of
a58291d in 19.1 minutes. Later commits add the mutant cone proofs and
change documents.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the review table in doc/.
- Release 2.0's RTL freeze, declared at commit a7a6363, on the outline
  fixed at the first freeze and held by the limits' goal on the die area.
- The descriptor-fetch Murphi models (`make model`).
- Full-size RTL of every unit with two packers, its unit benches in four
  states, and the self-checking top-level bench of 12 runs and 23 named
  cases, which the case script runs alone at testbench seeds 1, 2 and 3
  with the twelve runs whole beside them.
- Constraints for the functional and shift modes, the approved cell list,
  synthesis, floorplan, power grid, scan (40 chains), placement, spare
  cells, clock tree, routing, decap, ECO stage, fill, GDS and hand-off
  views, all from `make`.
- Releases 1.0 (commit 8c261c4), 1.1 (471afc0), 1.2 (5439f0a), 1.3
  (c0cf318) and 2.0 (623be37), each signed off in both modes at SS and
  FF. Each earlier release builds from its own commit (release notes,
  Rebuilding a release); `make frozen-1-3` builds 1.3 that way.
- Release 2.0's fixes of R21 to R25 with their cases, each failing on
  release 1.3 where the review says so, and a reading of the fixes by
  someone who had not written them (design review, release 2.0).
- The metal-only stage on release 2.0's database, rehearsed in every
  `make signoff` with its bench, hold and setup repair tests and its own
  sign-off on the checks of a metal-only change.
- CI: `bash .ci/run` passed on a clean clone of commit a58291d in 19.1
  minutes (17 steps, beside the release run above). Release 2.0's own CI
  run: `bash .ci/run` passed on a clean clone of commit 024db1c in 15.9
  minutes (13 steps; the sign-off of the sources, bench, coverage and
  mutants took 937 s beside the other steps), and on commit 31488bd in
  21.6 minutes beside release 2.0's record and release runs.

Open or thin:

- Release 2.0 has one known functional fault (design review R29): an
  error completion that stops a stream while its next read waits in egress
  and a further read waits behind it lets both reads go out, where the
  interface specification allows only the first. Their descriptors are
  dropped and nothing is written with them. The case `error_held_read`
  stays in as a listed miss and fails at every seed with "stream 0 reads 2
  descriptors from index 8 after a fetch error"; the fix is for a later
  RTL revision.
- A stray completion whose header arrives in the very cycle that egress
  takes a read is still taken as that read's data (interface
  specification, Where requests meet).
- The record-order watch reads `CONS_IDX`, `FRAMES_DONE` and
  `IRQ_STATUS` inside the block, so it runs in the case script only; the
  sign-off's own runs of the bench allow no reference into the design.
  `irq`'s timing in it is from zero-delay simulation.
- The spare flops are off the scan chains (every functional flop is on
  them).
- Five mutants survive release 2.0's draw; none could be shown at a port.
  The receive reset select is proved invisible outside test mode (`make
  mutant-proofs`), and three more on cones of the RTL under the interface
  specification's rules (`make mutant-cones`, one of them with a gap named
  in the csidma specification, Verification). The buffer front's filling
  state stays undecided.
- In the chip-level timing run of the models, hold at FF with no chip wire
  is 1.0 ps on `axil_arready`, since `port_enable`'s register is clocked
  early; the integration notes ask the chip for some wire on those outputs.
- The core clock domain's skew reads 64.6 ps at SS against the 80 ps cap,
  because `port_enable`'s register is clocked about 60 ps early so that
  its AXI4-Lite outputs meet setup; the rest of the domain spans 27.3 ps
  (a run of the clock check without that register).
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
- The design has 61,978 cells after synthesis against the planned 48,000.
  Registers are the cause (19,658 against 12,000): the address generator's
  chunk table and per-stream state, the per-stream configuration and
  counters, and the descriptor engine's per-stream state. Nothing was
  padded or cut, and the frozen outline is sized from this netlist.
- The context RAMs hold one frame's context in two entries (next-line
  placement and frame identity), not separate contexts of the active and
  the next frame, because a second frame context is never live in this
  design (csidma specification, section Address generator).

## Documents

| document | what it holds |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: units, memories, clocks, timing decisions, floorplan, power and scan plans, spare cells |
| [doc/interface.rst](doc/interface.rst) | ports, packet and header formats, descriptors, registers, resets, and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration, the AXI4-Lite timing, scan test protocol, the hand-off views and metal-only changes |
| [doc/release.rst](doc/release.rst) | releases 1.0 to 2.0: their contents, the runs that signed them off, known issues with the sequences that avoid them, what stays open, and how to rebuild each |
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
| `make cases` | the bench's 23 named cases and its 12 runs, each alone at seeds 1, 2 and 3, with the status record order watched (`CASE_SEEDS` sets the seeds) |
| `make chip-timing` | the chip-level timing run of the timing models under the integration notes' AXI4-Lite constraints |
| `make eco-metal eco-views eco-bench`, `make eco-signoff` | a metal-only change on the release's routed database (by default the rehearsal patch in tests/cases/eco; a real change gives `ECO_PATCH` and `ECO_BENCH_PATCH`), its views, its bench, and its sign-off (`signoff/csidma_eco.toml`) |
| `make eco-hold-test`, `make eco-setup-test`, `make eco-spares` | the stage's hold and setup repairs seen to act at raised margins, and the spares a change took |
| `make frozen-1-3` | release 1.3 built from its commit in a work tree of its own, and release 2.0's ports, pins, pin order and outline compared with its final DEF (not part of `make signoff`) |
| `make decap-report` | the decap count and capacitance |
| `make signoff` | everything from a clean checkout: the flow to GDS and the views, the project's own checks, the metal-only rehearsal with its sign-off, and the full sign-off (`SIGNOFF_RECORD=1` renews runs/signoff.csv, `SIGNOFF_RELEASE=1` applies the release bars) |
| `make picture` | the layout picture of runs/ from the final database |
| `make model` | the two Murphi models of the descriptor fetch (outside CI) |
| `make mutant-proofs` | the equivalence proofs of the surviving mutants that can be proved |
| `make mutant-cones` | the proofs of three surviving mutants on cones of the RTL, each with a bad input that must fail (about 25 minutes on 2 jobs, outside `make signoff`) |
| `make bumps`, `make design.json` | regenerate the committed supply feed points and sign-off's view of the sources |

On 8 threads `make signoff` took 56.4 minutes from a clean checkout in
release 2.0's release run and 60.0 minutes in its record run: the flow to
its views (about 8 minutes), then the sign-off beside the project's own
checks and the metal-only rehearsal, and the rehearsal's sign-off after the
release's (run record Release 2.0 in runs/). `make frozen-1-3` takes about
15 minutes more on 4 threads.
