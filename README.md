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

**The design is not signed off.** The latest whole run, `make signoff` from
a clean checkout (clean-50e379a, its ECO stage run again as clean-941de92;
record `runs/2026-12-23-clean-50e379a.rst`), carries the forced-commit
answers. It ended in SIGNOFF FAIL. Timing, clocks, slew, capacitance, IR
drop, power, the register comparison with the RTL, the netlist structure,
the bench, gate-level simulation, coverage and mutants pass. The routed
database missed hold by 11.6 ps at one macro, so the ECO stage repaired it
(+18.6 ps setup, +11.3 ps hold on its own extraction). The ECO wrote its
database after extracting it, and extraction drops the detailed router's
patch shapes, so DRC (17,002 V1 enclosure and 1,147 corner spacing markers
of the deck), the routing check's corner spacing and eight GDS shapes fail.
The ECO writes its database before extraction since 481ec56, which is not
yet through a whole run. There is no release.

The table gives each target against its measured figure, with the commit and run that produced it. Runs are
described in `runs/`.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Core clock, setup | 937.5 MHz (1.066667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty | +29.5 ps at SS in `func`, `capture` and `mbist`; +148.4 ps at TT | 941de92, clean-941de92 (sign-off) | met on a database that fails routing and DRC |
| Hold, 8 ps uncertainty | no violation at any corner | +4.9 ps at FF, +11.2 ps at SS after the ECO repair (the routed database read -11.56 ps at `u_data_mem0`) | clean-941de92 | met on a database that fails routing and DRC |
| Clock pin slew | at most 60 ps at TT | 40.5 ps at TT (62.2 ps on clean-9024483 before registers moved off trunk nets) | clean-941de92 | met |
| Clock skew | 53 ps between registers, macros within 27 ps of the mean (specification, section 6.4) | `clk` sinks with the macro clock pins over 64.5 ps at SS routed (243.9 to 308.4 ps, mean 271.6 ps), `make checks` layout figures; sign-off's clock skew figure 52.9 ps; registers alone 58.4 ps on clean-9024483 | clean-941de92, clean-9024483 | open |
| Port skew | registers on port paths within 5% of the period | 25.7 ps (sign-off); 41.6 ps on the own wider set of 2,012 port registers against 53.3 ps | clean-941de92 | met |
| Slew, capacitance | Liberty and SDC limits | no violation (electrical 25 of 25) | clean-941de92 | met |
| APB 200 MHz, TCK 50 MHz | met, asynchronous | met | clean-941de92 | met |
| Modes and constraints | func, shift, capture, mbist, budgets 427/480/587/2,500/8,000 ps | sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3, crossings 12 of 12 | clean-941de92 | met |
| Register comparison with the RTL | every register of the final netlist matches the RTL | rtl 7 of 7, equiv 6 of 6 | clean-941de92 | met |
| Netlist structure | no latch, loop or unlisted constant | structure 7 of 7, with the chain-30 lockup latch listed | clean-941de92 | met |
| Step overhead | at most 40 cycles on every step | 18 cycles in the workload; at most 15 on every all-hit step of `node_pressure` and `forced_commit`; 15 in the review case `review_frame_end_release` (139 before 458982b) | bench and `make review-cases` at 458982b | met in simulation |
| Turnaround | at most 10 cycles | 10 cycles | clean-941de92 | met in simulation |
| Testbench | at most 12 runs on RTL and netlists | bench 17 of 17 in 12 runs; gatesim 24 of 24 on the synthesized and final netlists | clean-941de92 | met |
| Coverage | 90% of lines and branches | 98.2% lines, 96.6% branches | clean-941de92 | met, in CI |
| Mutants | 26 of 30 overall, 14 of 20 control | 26 of 30, 19 of 20 | clean-941de92 | met, in CI |
| Size | about 49,000 instances planned, ceiling 98,000 | 57,222 cells without buffers and ties (sign-off), 8,419.8 um2 of cells after routing | clean-941de92 | met against the ceiling |
| Outline | 1.3:1, 47% utilization, frozen at RTL freeze | die 156.492 x 204.120 um (31,943 um2); utilization 46.41%, aspect 1.2999 | 546f09b (`flow/outline.mk`), clean-941de92 | frozen |
| Pin sides, macro placement, M2 to M7, a third of M7 free | as planned | floorplan checks 85 of 85; 1,549 ports on their sides; 10 of 10 macro orientations; M7 free tracks 33.5% | clean-941de92, `make checks` | met |
| SLVT share | at most 28% of instances | 7.5% | clean-941de92, `make checks` | met |
| Static IR drop | 2.4% per rail at the workload's power | 0.86% (6.05 mV) on the worse rail at 33.59 mW | clean-941de92 | met |
| Routing, DRC, LVS | clean | routing 29,435 LEF rule markers (min area, corner spacing), deck 18,156 markers, LVS 6 of 7 (8 GDS shapes missing): the ECO wrote its database after extraction, which drops the router's patches; fixed in 481ec56, not yet run. clean-9024483, without an ECO repair, was clean | clean-941de92 | open, in `signoff/pending` |
| Scan | 32 chains within 4 flops, placement order, lockups at domain changes | 32 chains of 245 to 246 with 7,844 flops, one lockup latch (chain 30); shift passes through all 32 on the final netlist (`make checks`, 508 cycles) | clean-941de92 | met |
| MBIST | March C- on all ten macros, TAP and APB, following the test document | passes on the final netlist, and a stuck cell on `u_data_mem2` shows on its bit | clean-941de92, `make checks` | met |
| Reset | no control output unknown after reset | 8 control outputs known 200 `clk` cycles after reset on the final netlist | clean-941de92, `make checks` | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains, checked | built from clean-9024483's final database; Liberty models within tolerance of the flat block at SS, TT and FF for setup, hold, clock-to-output and insertion (worst 0.86 ps on `prd_req_data[32]`); the four SDCs stand alone and give the flow's figures; chain definition 32 chains, 7,787 elements; not built on clean-941de92, whose layout fails routing and DRC | clean-9024483, `make handoff` at 1c8d159 | met on clean-9024483, to be rebuilt for the release |
| Reproducibility | two builds of one commit alike | identical global placement in six runs of the fixed stitching; later stages not yet repeated | d9e110f | partly shown |

## RTL freeze

The RTL is frozen at 546f09b. The outline that 47% utilization and a 1.3:1
core give on the synthesized 7,582.3 um2 of standard cells and 6,966.0 um2
of macros is a die of 156.492 x 204.120 um, 31,943 um2, held in
`flow/outline.mk`. Later RTL changes need a reason from a report, a review
or a failing test. Four have been made: the TAP's Test-Logic-Reset clears
the MBIST start toggle (34427ac, the four-state checks had forced it), the
forced commit no longer stalls the step (9d0d1ec, design review finding 18),
the TAP state keeps its encoding in synthesis (d2cf4f4, sign-off's
register comparison), and frame-end releases wait behind the commit pass
(c811320, on the main line since 458982b; design review finding 22, a step
overhead of 139 cycles in `review_frame_end_release`).
The RTL of 458982b synthesizes to 62,573 cells and 7,248.7 um2 of cells,
45.9% of the frozen core with the macros.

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
| `make -j3 ci` | the CI test (what `.ci/run` calls; 19 min for f9b1a3a in a fresh clone with an empty HOME, beside the own checks of a run): `signoff run --only lock,design,bench,coverage,mutants`, model tests, the flow through global placement, the floorplan check and `signoff run --early` on the placed database |
| `make model` | Murphi model checks (outside CI) |
| `make review-cases` | the forced-commit review cases on the RTL with assertions and the commit monitor (4 of 4 at 458982b) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make place`, `make final` | the flow to placement, or on to GDS (stages synth, floorplan, place_gp, place, cts, grt, route, eco, final) |
| `make checks` | scan shift, MBIST, reset X and layout figures on the final database; `make checks-selftest` and `make mbist-sim-selftest` show them failing on bad inputs; `make clock-report` gives insertion delay and skew per clock and corner |
| `make pictures` | `runs/layout.png` and `runs/ir_drop.png` from the final database and the sign-off IR output |
| `make handoff` | the hand-off views in `build/handoff/`, checked (ports, Liberty models against the flat block, stand-alone SDCs, chain definition) |
| `make bump-sources` | evaluate the bump offsets and write `signoff/bsd_slice_power.toml` |
| `make signoff` | every stage, the whole sign-off run, the own checks and the hand-off views (clean-50e379a took 3 h 40 min here to the end of sign-off, of which detailed routing 81 minutes, the ECO repair 49 and sign-off 31; the own checks and hand-off views add about 45 minutes) |

`build/` holds every result and is not committed. A stage runs again only
when the content of its inputs changes.

## Status

Open items, each with its figure, stand in `signoff/pending`. Closed by
clean-941de92: the register comparison (the TAP state keeps its encoding),
the listed lockup latch, the clock pin slew (registers moved off trunk nets,
40.5 ps at TT), and design review finding 22 (the forced-commit answers, on
the main line with the scan chains dealt out in domain order). Open after
clean-941de92: routing, DRC and LVS of the ECO's database, whose cause, the
database written after extraction, is fixed in 481ec56 but not yet through
a whole run; the register skew against the own 53 ps target (registers
58.4 ps on clean-9024483; with the macro pins 64.5 ps on clean-941de92); the
ECO stage's detailed route, which reworks the whole die for about 47
minutes even for 351 hold buffers; and the ECO's handling of DRT-1231, which
is written but has not been needed in a run. The next step is one whole run,
`make signoff` from a clean checkout at 481ec56 or later, then the release.
