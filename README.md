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

The picture is the routed block of release 1.1, with the cells coloured by
unit, the spare cell groups in black and the routing hidden (`make picture`).
Releases 1.2 and 1.3 change only metal and the connections of 105 and 413
spare cells.

## Release 1.3 and its results

Version 1.3 is commit c0cf318. It is release 1.2 (commit 5439f0a) with a
second metal-only change, which fixes four receive-path faults found by a
review of 1.2's RTL (design review R16 to R19): a receive reset threw away
what the receive FIFO held and the pending drop count, a drop count waited
for the port's next header, and a stop close lost `ECC`. The RTL and
testbench changes are patches in eco/, applied after release 1.2's to
copies; the frozen RTL, scripts and layouts of 1.1 and 1.2 are untouched,
and all three releases stay buildable. `make signoff SIGNOFF_RELEASE=1` from
a clean checkout of that commit signed off all three under the release
bars, with an empty signoff/pending, and all of the project's own checks
passed (run record Release 1.3 in runs/, release notes in
[doc/release.rst](doc/release.rst)):

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csidma_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    checks: 354 passed, 0 failed, 0 pending

Every figure below is release 1.3's from that run unless its row names
another. The figures that it compared with runs/signoff.csv were recorded
by `make signoff SIGNOFF_RECORD=1` on a clean checkout of commit 0bf729a
from the same final DEFs. Commits after c0cf318 change documents only.

| target | specification | measured | source |
|---|---|---|---|
| setup slack, func SS / FF | at least 0 (30, 60, 100 ps uncertainty) | 34.8 / 71.1 ps (outputs), 44.1 / 302.9 ps (registers) | sign-off slack |
| setup slack, shift SS / FF | at least 0 | 468.6 / 741.3 ps | sign-off slack |
| hold slack, func SS / FF | at least 0 (10 ps uncertainty) | 31.6 / 9.0 ps | sign-off slack |
| hold slack, shift SS / FF | at least 0 | 31.6 / 9.0 ps | sign-off slack |
| input and output delays | receive 1.6 ns, fabric 450 ps, AXI4-Lite 0.8 ns | applied in both constraint files, met in the slack above | sign-off slack and sdc |
| core_clk insertion | at most 350 ps | 238.8 to 275.6 ps (SS) | own clock check |
| ctl_clk insertion | at most 420 ps | 293.6 to 320.3 ps (SS) | own clock check |
| skew per domain, core / control / receive | at most 80 ps | 36.8 / 26.7 / 8.6 ps (SS) | own clock check |
| slew, every pin | at most 0.32 ns (sign-off's limit), aim 0.29 ns | 0.261 ns (SS), 0.185 ns (TT), 0.154 ns (FF), both modes; aim kept (1.2: 0.318 ns at SS) | sign-off electrical, own slew check |
| SLVT share of instances | at most 35% | 2.8% (2,273 of 80,806) | own check |
| instances outside the approved list | 0 | 0, list of 530 cells rebuilt from the kit | own check |
| starting utilization, outline | 54%, fixed at RTL freeze | 53.99%; die 197.262 x 123.660 um (1.595:1), the limits' outline goal | own floorplan check, sign-off goals |
| signal layers | M1 to M7, M8 and M9 power only | met | sign-off routing |
| static IR drop | at most 2% per rail | 1.44% VDD, 1.07% VSS of 0.70 V at 49.4 mW (1.60% and 1.19% of 0.63 V); estimate, SRAM figures | sign-off ir |
| scan chains | at most 600 flops, one domain each | 40 chains of at most 500, each shifted on the routed netlist from the scan chain view | own checks |
| four-port RAW10 workload | no overflow, write rate reported | 0 overflow events, 62.78 Gb/s | bench, workload |
| egress backlog | one 256-byte write every 9 cycles | 9.00 cycles a write | bench, backlog |
| ready to header | at most 9 cycles | 5 cycles (unit bench, three seeds), assertion in egress | own check egress/ready_to_header |
| routing, DRC, LVS | no violation | 0 router markers, DRC deck and LVS clean | sign-off |
| cells | about 48,000 planned | 61,816 after synthesis of the frozen RTL (62,091 for release 1.3's patched RTL, synthesized only to work out the change), 61,983 at sign-off (buffers and ties aside) | sign-off size |
| spare cells | 1 to 2% of instances, every cell within 25 um of a group | 1,137 in 35 groups, 1.41% of 80,806; farthest cell 20.9 um; 105 used by release 1.2 and 413 by 1.3, 619 free | own check views/spares, `make r13-spares` |
| release 1.3, metal-only | base layers, pins and outline unchanged; every check passes on the changed design | sign-off frozen: base layers, pins and outline unchanged, 0 cells moved or resized, 11 spare tie cells counted as added; 374 spare gates, 12 spare flops and 27 spare buffers; 849 nets routed again by sign-off's count, 804 by the stage; the seven new cases pass, all fail on 1.2 | sign-off, own checks eco13/ |
| coverage | 90% of lines and branches | 99.1% lines, 99.0% branches (release 1.3's patched RTL) | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 (release 1.3's draw); six survivors, listed below | sign-off mutants |
| hand-off views | GDS, abstract, timing model, scan-inserted netlist, list script | all built from release 1.3's database by `make r13-views` in the release run, with the spare cell file, checked by own script | own check views |

Sign-off's frozen check counts a cell only once one of its pins is
connected. The 11 cells that it counts as added in release 1.3 are the
spare tie-high cells of groups g08 to g10, g25, g26, g28 to g31, g33 and
g34, which were placed with their outputs open and now tie 39 pins high.
Every cell keeps its name, cell and place. The check also counts every net
whose wiring differs. That takes in the neighbouring nets that the detailed
router moved while it cleared its violations around the new wires, 45 in
release 1.3 (849 against the stage's 804) and 5 in release 1.2 (259 against
254), all with their connections unchanged.

Figures that touch the SRAM macros (timing through them, power and IR drop)
are estimates: the macros have typical views only, derated in the
constraints, and their power is the stand-in Liberty plus the
specification's estimates.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the review table in doc/.
- RTL freeze, declared at commit ca33714, with the outline above fixed from
  then on and held by the limits' goal on the die area.
- The descriptor-fetch Murphi models (`make model`).
- Full-size RTL of every unit with two packers, its unit benches, and the
  self-checking top-level bench of 12 runs.
- Constraints for the functional and shift modes, the approved cell list,
  synthesis, floorplan, power grid, scan (40 chains), placement, spare
  cells, clock tree, routing, decap, ECO stage, fill, GDS and hand-off
  views, all from `make`.
- Release 1.0 (commit 8c261c4), release 1.1 (commit 471afc0), release
  1.2 (commit 5439f0a) and release 1.3 (commit c0cf318), each signed off
  in both modes at SS and FF with runs/signoff.csv recorded, and the
  hand-off sets of [doc/release.rst](doc/release.rst).
- Release 1.2's fixes of the three faults of the review of 1.1's RTL
  (design review R13 to R15), with six testbench cases, made as a
  metal-only change from the spare cells with hold and setup repair from
  spare buffers, and signed off with its own configuration.
- Release 1.3's fixes of the four faults of the review of 1.2's RTL
  (design review R16 to R19): the receive FIFO keeps what it holds through
  a receive reset, drop counts survive it and reach `PORTp_OVERFLOWS`
  without a further header, and a stop close carries `ECC`. The reference
  model holds the exact word at which `rx_rst_n` takes effect. The seven
  new cases fail on release 1.2 and pass on 1.3; the completions run now
  fails on release 1.1 (R15); the bank write arbiter's age order at three
  packers is stated in the specification from its unit bench (R20). The
  change is written at the RTL's signals (flow/eco_receive_reset.py, 374
  gates and 12 flops, equal to the patched netlist), its spares are chosen
  for the whole change at once on wire length and drive reach
  (flow/eco_place.py), and slew is repaired from spare buffers, all on
  release 1.2's routed database (run record Release 1.3).
- CI: `bash .ci/run` passed on a clean clone of commit 81b3cbf (18 steps,
  1,389 s of steps, 23 minutes; three of them on release 1.3's patched
  sources); later commits change documents only.

Open or thin:

- Release 1.3 took every rx_clk spare flop and nearly every spare gate in
  the three northern rows of groups, beside the receive logic (`make
  r13-spares`). A further change there needs new base layers.
- The spare flops are off the scan chains, so release 1.2's stray-completion
  register and release 1.3's 12 receive flops (`reset_seen`, `cut_owed`,
  `close_owed` of each port) are not scanned: scan tests neither their
  stuck-at faults nor the paths through them.
- A stray completion whose header arrives in the very cycle that egress
  takes a read is still taken as that read's data (interface
  specification, Where requests meet). Only a faulty fabric sends one.
- The known issues R16 to R19 of releases 1.0 to 1.2, with the register
  sequences that avoid them, are in [doc/release.rst](doc/release.rst).
- Decap: the read-path cells in the buffer lanes got 29 decaps for 768
  cells, because the lane channels have no free sites. The decap's
  capacitance rests on the kit's cell netlists, extracted at typical
  conditions only.
- Mutants: release 1.2's draw catches 26 of 30 over all modules and 19 of
  20 in control logic, release 1.3's 26 of 30 and 18 of 20, above both
  bars. Release 1.2's five survivors, none of which a run could show at a
  port: the receive reset's core-side select held at 1, proved invisible
  outside test mode (`make mutant-proofs`, not run again on 1.3's RTL), and
  four that the equivalence checker could not decide within its budget (a
  counter's reset in `csr_event_counter`, a frame-number gate in
  `csi_packer_lane`, the dword 7 placement in `csi_beat_builder` and the
  buffer's entry state in `wcb_front`). Release 1.3's draw has the same
  five and one more in control, the completion entry of tag 27 written
  without `enter_valid`, which shows only when the read on tag 27 comes
  back in two or more pieces before the next read is issued; in the
  completions run it comes back in one (a probe printed its steps), and the
  run that would show it is not written. The csidma specification
  (section Verification) gives the reason each is believed invisible.
- Thin margins: hold at FF is 9.0 ps in both modes, after 1,598 hold cells
  from the ECO stage.
- Every figure that touches an SRAM macro is an estimate (typical-only
  views, stand-in Liberty power).
- Checks with a limited reach: the DRC deck ran on 52 of the die's 260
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
- The design has 61,816 cells after synthesis against the planned 48,000.
  Registers are the cause (19,748 against 12,000): the address generator's
  chunk table and per-stream state, the per-stream configuration and
  counters, and the descriptor engine's per-stream state. Nothing was padded
  or cut, and the frozen outline is sized from this netlist.
- The context RAMs hold one frame's context in two entries (next-line
  placement and frame identity), not separate contexts of the active and the
  next frame, because a second frame context is never live in this design
  (csidma specification, section Address generator).

## Documents

| document | what it holds |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: units, memories, clocks, timing decisions, floorplan, power and scan plans |
| [doc/interface.rst](doc/interface.rst) | ports, packet and header formats, descriptors, registers, resets, and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration, scan test protocol and the hand-off views |
| [doc/release.rst](doc/release.rst) | releases 1.0, 1.1, 1.2 and 1.3: their contents, the runs that signed them off, known issues with the register sequences that avoid them, and what stays open |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [doc/descriptor_fetch.rst](doc/descriptor_fetch.rst) | the model checks of the descriptor fetch protocol and pipeline |
| [runs/README.rst](runs/README.rst) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which tool runs each step |

## Building

The build needs the installed tools of tools/README.rst (`make tools-check`
lists what is missing), OpenROAD's ASAP7 platform under `$FLOW_HOME`,
Verilator, KLayout, tclsh with tcllib, rumur and gcc (for the models), and
the sign-off command `signoff` with its SDC helper, which the constraints
source. `signoff` is the project's sign-off: only SIGNOFF PASS from it
counts as signed off. `build/` holds every result and is never committed.
signoff/csidma.toml, signoff/csidma_eco.toml and signoff/csidma_1_3.toml read the layout from
`build/flow`, so run the layout, metal-only and sign-off targets with the
default `BUILD`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: tool check, cell list, lint, reset simulation, ready-to-header bench, sign-off of the sources, bench, coverage and mutants, release 1.2's stop and restart cases and the sign-off of its patched sources, bench and coverage, the flow through placement with its guards, equivalence of the placed netlist with the RTL, the early sign-off and the floorplan check |
| `make place` | approved cell list, synthesis, floorplan, power grid, scan swap, placement and scan stitch |
| `make finish` | clock tree, global and detailed routing, ECO, fill, and the final database with its netlist and SPEF |
| `make gds` | the final GDS, merged with the kit's cell layouts |
| `make views` | the hand-off views: GDS, LEF abstract, Liberty timing models at SS and FF, netlist, scan chain table, spare cell list, SPEF and SDC |
| `make eco-metal eco-views` | release 1.2: the metal-only change of release 1.1's routed database from the patches in eco/ (`ECO_PATCH`, `ECO_BENCH_PATCH`), and the hand-off views of the changed database |
| `make eco-cases`, `make eco-signoff` | release 1.2's stop and restart cases, each run alone on the patched RTL, and its full sign-off (`signoff/csidma_eco.toml`) |
| `make eco-hold-test`, `make eco-setup-test` | the metal-only stage's hold and setup repairs seen to act, at raised margins |
| `make r13-metal r13-views`, `make r13-cases`, `make r13-spares`, `make r13-signoff` | release 1.3: the metal-only change of release 1.2's routed database from release 1.3's patches in eco/, with its patch written by flow/eco_receive_reset.py and its spares chosen by flow/eco_place.py; the receive reset and stop cases on its patched RTL; the spares it took by group; its sign-off (`signoff/csidma_1_3.toml`) |
| `make decap-report` | the decap count and capacitance |
| `make signoff` | everything from a clean checkout: release 1.1 to GDS and its views, release 1.2's metal-only change and its views, release 1.3's metal-only change on 1.2 and its views, the project's own checks on each, and the full sign-off of each (`SIGNOFF_RECORD=1` renews runs/signoff.csv, `SIGNOFF_RELEASE=1` applies the release bars) |
| `make picture` | the layout picture of runs/ from the final database |
| `make model` | the two Murphi models of the descriptor fetch (outside CI) |
| `make bumps`, `make design.json` | regenerate the committed supply feed points and sign-off's view of the sources |

On 8 threads `make signoff` took 80.6 minutes from a clean checkout in
release 1.3's record run, where the three sign-offs take turns: release
1.1's flow to its views (about 7 minutes), then release 1.1's sign-off
beside release 1.2's and 1.3's stages, views and own checks, then release
1.2's and release 1.3's sign-offs, 25 to 30 minutes each. Without
`SIGNOFF_RECORD`, release 1.2's sign-off runs beside 1.1's and 1.3's
follows 1.1's, since one sign-off with the checks beside it took up to 37 GB of
the machine's 47 (the release run
took 66.4 minutes; run record Release 1.3 in runs/).
