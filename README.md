# sailboat-bsd: beam-search decoder slice

`bsd_slice` is the transducer beam-search decoder slice of a speech-recognition
accelerator, built flat in ASAP7 for 937.5 MHz. In each audio frame it expands
up to `BEAM_WIDTH` live hypotheses, adds the joint network's 1,024 wordpiece
log-probabilities plus blank to each hypothesis score at 16 per cycle, keeps
the best candidates, merges equal prefixes by hash, collects blank extensions
in a finished set and streams the best path as labels. It holds ten SRAM
macros (prefix trie, prediction-state cache, working heap, finished set) and
has 32 scan chains, March C- MBIST started from an IEEE 1149.1 TAP, and APB4
control. The server part carries eight slices and the on-device part one.

![placement of the slice with its ten macros, the three M7 bands and the pins by side](runs/layout.png)

**The design is not signed off.** The first full pass reached GDS and ran
every sign-off check (signoff-927f2b9): 23 checks passed and slack, clocks,
electrical, crossings, exceptions and record failed. Since then the
forced-commit stall of design review finding 18 was removed in the
specification, model and RTL (9d0d1ec), the clock tree was designed
(07d3710), an ECO stage was added after detailed routing (b0516ae), and
two builds of one commit were made reproducible at global placement
(d9e110f). None of these has been through a whole run yet, and the review
of the forced-commit change found faults that are open (design review,
section 3). The table gives each target against its latest measured figure,
with the commit and run that produced it. Runs are described in `runs/`.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Core clock, setup | 937.5 MHz (1.066667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty | -18.4 ps at SS in `func` and `capture` (`u_heap_mem0` write data), +157.6 ps at TT; the ECO stage took that routed database to +9.5 ps with the flow's constraints | a8c5647 (full-a8c5647), signoff-927f2b9; ECO trial (eco-a8c5647) | open, in `signoff/pending` |
| Hold, 8 ps uncertainty | no violation at any corner | -1.5 ps at SS on `scan_in[22]`; -11.9 ps on one SI pin after the ECO trial's single pass | signoff-927f2b9 with 3b359c7's shift SDC; eco-a8c5647 | open, pending |
| Clock pin slew | at most 60 ps at TT | 100.5 ps routed; the designed tree reads 88 ps at SS at the tree step (placement parasitics) | signoff-927f2b9; tree-f (07d3710) | open, pending |
| Clock skew | 53 ps between registers on a timed path, macros within 27 ps of the mean (specification, section 6.4) | register arrivals over 98.6 ps at the tree step (275 to 373 ps at SS), macros -9 to +27 ps | tree-f (07d3710) | open, routed figure from `make clock-report` not yet taken |
| Slew, capacitance, port buffers | Liberty and SDC limits | one pin 0.3255 ns against 0.32 ns; 8 scan inputs without a buffer; both repaired in the ECO trial and the stitching | signoff-927f2b9, eco-a8c5647 | open, pending |
| APB 200 MHz, TCK 50 MHz | met, asynchronous | met | signoff-927f2b9 | met |
| Port skew | registers on port paths within 5% of the period | 36.8 ps (sign-off); the own wider register set 58.6 ps against 53.3 ps | signoff-927f2b9, `make checks` | sign-off item met; own figure open |
| Modes and constraints | func, shift, capture, mbist, budgets 427/480/587/2,500/8,000 ps | sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3, placement 2 of 2 (`--early` on run1-969085d's placed database, and again with 911293c's port buffers moved) | early-969085d | met |
| Step overhead | at most 40 cycles on every step | 18 cycles in the workload; at most 15 on every all-hit step of `node_pressure` and `forced_commit`, which fail above 40 (1,187 before the change) | 9d0d1ec, bench-9d0d1ec | met in simulation; review findings open |
| Turnaround | at most 10 cycles | 10 cycles | 9d0d1ec, bench-9d0d1ec | met in simulation |
| Testbench | at most 12 runs on RTL and netlists | bench 17 of 17 in 12 runs on RTL; gatesim 24 of 24 on the netlists before the change | bench-9d0d1ec, signoff-927f2b9 | met on RTL |
| Coverage | 90% of lines and branches | 98.3% lines, 96.8% branches | cm-9d0d1ec | met, in CI |
| Mutants | 26 of 30 overall, 14 of 20 control | 26 of 30, 19 of 20 | cm-9d0d1ec | met, in CI |
| Size | about 49,000 instances planned, ceiling 98,000 | 66,329 placed instances, 7,191.9 um2 of synthesized cells | run1-969085d (place) | met against the ceiling |
| Outline | 1.3:1, 47% utilization, frozen at RTL freeze | die 156.492 x 204.120 um (31,943 um2), core 154.332 x 200.610 um; the changed RTL gives 45.7% on it | 546f09b (`flow/outline.mk`), run1 synthesis | frozen |
| Pin sides, macro placement, M2 to M7, a third of M7 free | as planned | floorplan checks 85 of 85; M7 bands 33.5% of tracks | run1-969085d placement with 911293c's port buffers, `make check-floorplan` | met |
| SLVT share | at most 28% of instances | 7.6% | full-a8c5647, `make checks` | met |
| Static IR drop | 2.4% per rail at the workload's power | 0.87% (6.1 mV) VDD, 0.75% VSS at 35.06 mW (`doc/power.rst`) | signoff-927f2b9 | met |
| Routing, DRC, LVS | clean | router 0, DRC deck 0, LVS 7 of 7 (metal and vias to cell pins; the kit has no device deck) | signoff-927f2b9 | met |
| Scan | 32 chains within 4 flops, placement order, lockups at domain changes | 32 chains of 243 to 244 with one lockup latch (chain 30, clk to apb_pclk); shift passed on the netlist before the change | run1-969085d (placement), full-a8c5647 | met at placement; shift on the new netlist not yet run |
| MBIST | March C- on all ten macros, TAP and APB, following the test document | passes with a stuck cell seen on its own macro's bit, on a synthesized netlist with the TAP change, before the forced-commit RTL; fails on the old final netlist, whose start toggle has no reset | 34427ac's RTL synthesized, `make mbist-sim` | met on synthesis; final netlist pending |
| Reset | no control output unknown after reset | 8 of 8 known | the same synthesized netlist | met on synthesis |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains, checked | built from full-a8c5647; SDCs stand alone and give the block's figures to 0.01 ps; Liberty models pass setup, hold and insertion but miss clock-to-output on 13 to 78 ports whose buffers stood far from the pin | full-a8c5647, `make handoff` at 4be6636 | open, pending |
| Reproducibility | two builds of one commit alike | identical global placement in six runs of the fixed stitching; detailed routing not yet repeated | d9e110f | partly shown |

## RTL freeze

The RTL is frozen at 546f09b. The outline that 47% utilization and a 1.3:1
core give on the synthesized 7,582.3 um2 of standard cells and 6,966.0 um2
of macros is a die of 156.492 x 204.120 um, 31,943 um2, held in
`flow/outline.mk`. Later RTL changes need a reason from a report, a review
or a failing test. Two have been made: the TAP's Test-Logic-Reset clears the
MBIST start toggle (34427ac, the four-state checks had forced it), and the
forced commit no longer stalls the step (9d0d1ec, design review finding 18).
The changed RTL synthesizes to 7,191.9 um2 of cells, 45.7% of the frozen
core with the macros.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (algorithm, pipeline, memories, clocking, clock tree, floorplan), interface (ports, registers, resets), integration notes and pin table, design review, model checking, test (TAP, MBIST, scan), power and IR drop, hand-off views |
| `rtl/` | SystemVerilog RTL, one module per file; `models/` holds the project's own model of `fakeregfile_64x64` |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/unit/` | unit benches of the infrastructure, selector, cache and frame units |
| `formal/` | Murphi models of the prediction link and the cache pipeline |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`, `mbist`) and the flow's SDC |
| `flow/` | ORFS configuration and the project's floorplan, macro, pin, grid, scan, clock tree, decap and outline files |
| `scripts/` | the project's own checks (floorplan, layout figures, scan shift, MBIST, reset X, Vt share, macro power views, bump offsets, hand-off views) |
| `mk/` | make fragments of the own checks and the hand-off views |
| `signoff/` | sign-off configuration, the specification's limits, the bump feed points and the pending list |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off, version
1.6), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys
with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD, KLayout, Python
3.11 with pytest, and `rumur` (Debian package) for `make model`.

## Use

| Command | What it does |
|---|---|
| `make -j3 ci` | the CI test (what `.ci/run` calls; 19 min 27 s for 911293c in a fresh clone with an empty HOME, beside a flow run): `signoff run --only lock,design,bench,coverage,mutants`, model tests, the flow through global placement, the floorplan check and `signoff run --early` on the placed database |
| `make model` | Murphi model checks (outside CI) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make place`, `make final` | the flow to placement, or on to GDS (stages synth, floorplan, place_gp, place, cts, grt, route, eco, final) |
| `make checks` | scan shift, MBIST, reset X and layout figures on the final database; `make checks-selftest` and `make mbist-sim-selftest` show them failing on bad inputs; `make clock-report` gives insertion delay and skew per clock and corner |
| `make pictures` | `runs/layout.png` and `runs/ir_drop.png` from the final database and the sign-off IR output |
| `make handoff` | the hand-off views in `build/handoff/`, checked (ports, Liberty models against the flat block, stand-alone SDCs, chain definition) |
| `make bump-sources` | evaluate the bump offsets and write `signoff/bsd_slice_power.toml` |
| `make signoff` | every stage, the whole sign-off run, the own checks and the hand-off views (about three and a half hours here) |

`build/` holds every result and is not committed. A stage runs again only
when the content of its inputs changes.

## Status

Open items, each with its figure, stand in `signoff/pending`. The next
whole run, `make signoff` from a clean checkout, carries the designed clock
tree, the macro clock taps, the routing layers and padding, the ECO stage,
the port buffers at their pins, the scan layout with its lockup latch and the
changed RTL. A run of the flow on 969085d (run1) reached the clock tree when
this status was written and is not complete. The review of the forced-commit
change (design review, section 3) lists four high-severity faults of the
specification, among them a reachable node shortage and a stall of about 400
cycles after a cut that follows a move of the root; they are to be answered
in the specification and model before the RTL is touched again.
