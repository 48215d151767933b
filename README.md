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

Layout figures come from the second full sign-off (`make signoff` from a
clean checkout of commit 8085e26, RTL of commit 4f8ea83; record in
runs/signoff_2.rst). Bench figures come from `signoff run --only
design,bench,coverage,mutants` on commit 6dee49d. The RTL has changed since
the layout run (a synthesis-reading fix in the address generator, the
CONS_IDX restart and the control reset release), so the layout figures are
those of the earlier RTL until the next full run.

| target | specification | measured | source |
|---|---|---|---|
| setup slack, func SS / FF | at least 0 (30, 60, 100 ps uncertainty) | 24.5 / 57.0 ps | sign-off 2 |
| setup slack, shift SS / FF | at least 0 | 506.8 / 763.5 ps | sign-off 2 |
| hold slack, func SS / FF | at least 0 (10 ps uncertainty) | 31.5 / 7.1 ps | sign-off 2 |
| hold slack, shift SS / FF | at least 0 | 19.9 / 2.7 ps | sign-off 2 |
| core_clk insertion | at most 350 ps | 273 to 304 ps (SS) | sign-off 2, own clock script |
| ctl_clk insertion | at most 420 ps | 303 to 324 ps (SS) | sign-off 2, own clock script |
| skew per domain, core / control / receive | at most 80 ps | 30.8 / 20.9 / 6.1 ps (SS) | sign-off 2, own clock script |
| SLVT share of instances | at most 35% | 4.9% | sign-off 2, own check |
| instances outside the approved list | 0 | 0, list rebuilt from the kit | sign-off 2, own check |
| starting utilization | 54% | 54.00% (core 193.05 x 119.34 um, die 197.15 x 123.66 um); 67.1% after routing | sign-off 2 |
| signal layers | M1 to M7, M8 and M9 power only | met (routing check) | sign-off 2 |
| static IR drop | at most 2% per rail | 6.72% VDD, 6.66% VSS (open) | sign-off 2 |
| scan chains | at most 600 flops, one domain each | 40 chains, each within 600 (own check passed) | sign-off 2, own check |
| four-port RAW10 workload | no overflow, write rate reported | 0 overflow events, 62.78 Gb/s | bench, workload |
| egress backlog | one 256-byte write every 9 cycles | 9.00 cycles a write | bench, backlog |
| ready to header | at most 9 cycles | 4 cycles worst (unit bench), 5 at idle (assertion in egress) | tests/egress_latency_tb.sv |
| routing and DRC | no violation | 0 router markers, DRC and LVS clean | sign-off 2 |
| cells | about 48,000 | 61,888 logic cells after synthesis, 79,038 placed | sign-off 2 |
| coverage | 90% of lines and branches | passed | bench run on 6dee49d |
| mutants | 85% of 30, 70% of 20 in control | 24 of 30 (open); control passed | CI run on 2e9324a |


## What is closed and what is open

The design is **not signed off**: the third full sign-off (commit f4b08f3)
ended SIGNOFF OPEN, with mutants, crossings, IR drop and the record open in
signoff/pending with their figures.

Closed:

- Specification, interface, integration notes and the review table in doc/.
- The descriptor-fetch Murphi models (`make model`, about 7 minutes).
- Full-size RTL of every unit, with two packers (the fewest that carry four
  RAW10 ports), and its unit benches.
- The self-checking top-level bench: all 12 runs pass, coverage passes.
- Constraints for the functional and shift modes, the approved cell list,
  synthesis, floorplan, power grid, scan (40 chains), placement, clock tree,
  routing, ECO stage, fill and GDS, all from `make`.
- Timing in both modes at SS and FF, clock insertion and skew, routing,
  DRC, LVS, equivalence and gate-level simulation on the routed design of
  sign-off 2.
- CI: `bash .ci/run` passes on a clean clone (11 steps, 9 to 14 minutes, most of it the mutants).

Open:

- Static IR drop is 6.7% against 2%. The SRAM macros draw 90 mW at
  sign-off (their Liberty power plus the specification's estimates), against
  the 55 mW the grid and bumps were planned for. A denser M7 strap pitch
  took VDD to 5.58% and left VSS at 6.97% in the third sign-off
  (runs/signoff_3.rst, which ended SIGNOFF OPEN with every miss listed);
  more grid or bumps are needed.
- Crossings: the reset port reaches the enables of 3,273 clock gates
  through the test-mode reset bypass.
- Mutants: 24 of 30 caught against a bar of 26; the survivors need sharper
  bench checks.
- The design has 61,888 logic cells against the planned 48,000. The
  register count is the cause (19,747 scan flops, against the 12,000 the
  plan expected: the address generator's chunk table, the per-stream
  configuration and ring registers, and the descriptor engine's ring bases).
  Nothing was padded or cut.
- The context RAMs hold each stream's next-line placement and its frame
  identity, not separate contexts of the active and the next frame.
- RTL freeze is not declared yet, so the outline is not fixed.
- Hand-off views (LEF abstract, Liberty timing model per corner) are not
  built yet; GDS, netlist, SPEF and SDC are.
- No run with `--record` has written runs/signoff.csv.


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
| `make signoff` | everything from a clean checkout to GDS, then the full sign-off and the project's own checks |
| `make model` | the two Murphi models of the descriptor fetch (outside CI) |
