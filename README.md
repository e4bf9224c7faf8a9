# sailboat-bsd: beam-search decoder slice

`bsd_slice` is the transducer beam-search decoder slice of a speech-recognition
accelerator, built flat in ASAP7 for 937.5 MHz. In each audio frame it expands
up to `BEAM_WIDTH` live hypotheses, adds the joint network's 1,024 wordpiece
log-probabilities plus blank to each hypothesis score at 16 per cycle, keeps
the best candidates, merges equal prefixes by hash, collects blank extensions
in a finished set and streams the best path as labels. It holds ten SRAM
macros (prefix trie, prediction-state cache, working heap, finished set) and
has scan, March C- MBIST started from an IEEE 1149.1 TAP, and APB4 control.
The server part carries eight slices and the on-device part one.

![placed layout](runs/layout.png)

**The design is not signed off.** The table below gives each target against
the latest measured figure, with the commit and run that produced it.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Core clock | 937.5 MHz (1.066667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps setup uncertainty | worst setup slack +17.1 ps, TNS 0 after placement and repair, ideal clocks, placement wires | 9fb239b, run place-b6 | open: no tree, route or sign-off timing yet |
| Hold at FF, 8 ps uncertainty | no violation | +0.03 ps after placement repair, ideal clocks | 9fb239b, place-b6 | open: not judged by sign-off |
| APB 200 MHz, TCK 50 MHz | met, asynchronous | met at placement (APB worst +1,811 ps) | 9fb239b, place-b6 | open, as above |
| Modes and constraints | func, shift, capture, mbist SDCs, port budgets 427/480/587/2,500/8,000 ps | `signoff --early` on the placed database: sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3, taps 2 of 2 | database of 9fb239b, early run at b125506 | open: whole-run timing not run |
| Step overhead | at most 40 cycles | 18 cycles (`bench_step_overhead_cycles`) | 8bc66f6, `signoff --only bench` | met in simulation |
| Turnaround | at most 10 cycles | 10 cycles (`bench_turnaround_cycles`) | 8bc66f6, `signoff --only bench` | met in simulation |
| Testbench | self-checking, 12 runs | 12 of 12 pass, 17 of 17 items | 8bc66f6, `signoff --only bench` | closed on RTL |
| Mutants | 26 of 30 overall, 14 of 20 control | 24 of 30 overall (fail), control bar passed | 8bc66f6 tree, `signoff --only mutants` | open, pending |
| Size | about 49,000 instances planned, ceiling 98,000 | 63,952 synthesized cells at `BEAM_WIDTH` 6 (71,843 at 8, 92,351 at 12) | 5019047, beam-width record | width 6 chosen as nearest |
| Outline | 1.3:1, 47% utilization | core 154.3 x 200.6 um, 1.2999, 46.99% | 9fb239b, place-b6, `check-floorplan` | met at placement; frozen at RTL freeze (not declared) |
| Pin edges, macro placement, M2 to M7, a third of M7 free | as planned | 85 of 85 floorplan checks pass; bands hold 33.5% of M7 tracks | 9fb239b, place-b6 | met at placement |
| SLVT share | at most 28% of instances | 6.9% of 72,081 | 9fb239b, place-b6, `vt_share.py` | met at placement |
| Static IR drop | 2.4% per rail at workload power | not run | | open |
| Scan | 32 chains within 4 flops, lockups, placement order | stitching script written, not in the flow; flops swapped | 9fb239b | open |
| MBIST | March C- on all ten macros, TAP and APB | passes in the RTL bench (`mbist` run); netlist simulation not run | 8bc66f6 | open on netlist |
| Routing, DRC, LVS, GDS, hand-off views | clean | not run | | open |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (algorithm, pipeline, memories, clocking, floorplan), interface (ports, registers, resets), integration notes, design review, model checking, scan |
| `rtl/` | SystemVerilog RTL, one module per file; `models/` holds the project's own model of `fakeregfile_64x64` |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/unit/` | unit benches of the infrastructure, selector, cache and frame units |
| `formal/` | Murphi models of the prediction link and the cache pipeline |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`, `mbist`) and the flow's SDC |
| `flow/` | ORFS configuration and the project's floorplan, macro, pin, grid, scan and placement scripts |
| `scripts/` | the project's own checks (floorplan, scan shift, reset X, Vt share, macro power views) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off, version 1.6),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, OpenROAD, Python 3.11 with pytest,
and `rumur` (Debian package) for `make model`.

## Use

| Command | What it does |
|---|---|
| `make -j3 ci` | the CI test (what `.ci/run` calls, about 16 minutes here): `signoff run --only lock,design,bench,mutants`, model tests, the flow through global placement, the floorplan check and `signoff run --early` on the placed database |
| `make model` | Murphi model checks (outside CI) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan and placement with repair at both corners |
| `make signoff` | every stage and the whole sign-off run |

`build/` holds every result and is not committed.

## Status

The RTL, the testbench, the reference model, the Murphi models, the
constraints and the flow through placement are in place, at `BEAM_WIDTH` 6.
The RTL is not frozen, so the outline above is the current one, not the
frozen one. Open items, each with its figure:

- The mutant bar (24 of 30 caught) stands in `signoff/pending`; its survivors
  need directed bench cases.
- Clock tree, scan stitching in the flow, routing, GDS, the whole sign-off
  run, IR drop, DRC and LVS have not been run. Coverage joins CI at RTL
  freeze.
- A forced commit with long unsent paths delays the second hypothesis of
  that frame by the length of its trie walk (design review, section 2).
- Scan shift and MBIST on the final netlist wait for the final netlist.
  `scripts/scan_shift_sim.py` and `scripts/reset_x_sim.py` were run only on
  trial netlists.

The project's own checks (`scripts/check_floorplan.tcl`,
`scripts/strip_macro_power.py`, `scripts/scan_shift_sim.py`,
`scripts/vt_share.py`) each have a self test or a recorded failing input.
