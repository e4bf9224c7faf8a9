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

![routed layout, M3, M4 and M7 with the macros](runs/layout.png)

**The design is not signed off.** The first full pass reached GDS and ran
every sign-off check: 23 checks pass and six fail (slack, clocks, electrical,
crossings, exceptions, record). Crossings and exceptions pass on the same
layout with the constraints and configuration as they now stand. The table gives each target against its
latest measured figure, with the commit and run that produced it. Runs are
described in `runs/`.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Core clock, setup | 937.5 MHz (1.066667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty | worst setup slack -18.4 ps at SS in `func` and `capture` (5 endpoints, `u_heap_mem0` write data), +23.8 ps in `mbist`; +157.6 ps at TT | layout a8c5647 (full-a8c5647), sign-off 927f2b9 (signoff-927f2b9) | open, in `signoff/pending` |
| Hold, 8 ps uncertainty | no violation at any corner | -1.5 ps at SS on `scan_in[22]` in every mode, after the shift-mode fix of 3b359c7; -118.7 ps in `shift` before it | same layout, 3b359c7 (`--only slack`) and signoff-927f2b9 | open, pending |
| Clock pin slew | at most 60 ps at TT | 100.5 ps on 20 pins of one leaf that also carries three macro clock pins | signoff-927f2b9 | open, pending; macro clock buffers written, not yet through the flow |
| Slew, capacitance, port buffers | Liberty and SDC limits | one pin 0.3255 ns against 0.32 ns; 8 scan inputs without a buffer | signoff-927f2b9 | open, pending; scan input buffers in 3b359c7 |
| APB 200 MHz, TCK 50 MHz | met, asynchronous | met | signoff-927f2b9 | met |
| Port skew | registers on port paths within 5% of the period | 36.8 ps (sign-off); the project's own wider register set reads 58.6 ps against 53.3 ps | signoff-927f2b9, `make checks` | sign-off item met; own figure open |
| Modes and constraints | func, shift, capture, mbist, budgets 427/480/587/2,500/8,000 ps | sdc 40 of 40, constrained 33 of 33; exceptions 3 of 3 in clean-927f2b9 and with the reworded comments of 0bb3879 (2 of 15 in signoff-927f2b9, whose shift SDC was edited while it ran) | signoff-927f2b9, clean-927f2b9, `--only exceptions` | met |
| Clock crossings | every crossing listed and synchronized | 8 of 12 with 927f2b9's names; 12 of 12 with 3b359c7's | 3b359c7 (`--only crossings`) | met |
| Step overhead | at most 40 cycles | 18 cycles | cb2e9ca, signoff-927f2b9 (bench) | met in simulation |
| Turnaround | at most 10 cycles | 10 cycles | cb2e9ca, signoff-927f2b9 (bench) | met in simulation |
| Testbench, gate simulation | 12 runs on RTL, synthesized and final netlists | bench 17 of 17; gatesim 24 of 24 | signoff-927f2b9 | met |
| Coverage | 90% of lines and branches | 97.2% lines, 95.9% branches | cb2e9ca, `--only coverage` | met, in CI |
| Mutants | 26 of 30 overall, 14 of 20 control | 26 of 30, 19 of 20 | cb2e9ca, signoff-927f2b9 | met, in CI |
| Size | about 49,000 instances planned, ceiling 98,000 | 64,433 synthesized cells at `BEAM_WIDTH` 6 | signoff-927f2b9 (size) | met against the ceiling |
| Outline | 1.3:1, 47% utilization, frozen at RTL freeze | die 156.492 x 204.120 um (31,943 um2), core 154.332 x 200.610 um, 1.2999, 46.99% | 546f09b (`flow/outline.mk`), `make checks` | frozen |
| Pin sides, macro placement, M2 to M7, a third of M7 free | as planned | floorplan checks 85 of 85; M7 bands 33.5% of tracks with no net in them | full-a8c5647, `make checks` | met |
| SLVT share | at most 28% of instances | 7.6% | full-a8c5647, `make checks` | met |
| Static IR drop | 2.4% per rail at the workload's power | 0.87% (6.1 mV) at 35.06 mW, fed at the worst of eight bump offsets | signoff-927f2b9 | met |
| Routing, DRC, LVS | clean | router 0, DRC deck 0, LVS 7 of 7 (metal and vias to cell pins; the kit has no device deck) | signoff-927f2b9 | met |
| Scan | 32 chains within 4 flops, placement order, lockups at domain changes | 32 chains of 246 to 249; chain 31 is the APB domain, so no lockup is needed; shift passes on the final netlist | full-a8c5647, `make checks` | met |
| MBIST | March C- on all ten macros, TAP and APB | passes on the final netlist, all ten on both | full-a8c5647, `make checks` | met |
| Reset | no control output unknown after reset | 8 of 8 known on the final netlist | full-a8c5647, `make checks` | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains | all built from the final database (flow extraction for the SPEF), 1,549 ports alike in netlist, LEF and the three Liberty models; chain definition checked | full-a8c5647, `make handoff` at 44a97fa | built; the block is not signed off |

## RTL freeze

The RTL is frozen at 546f09b. The outline that 47% utilization and a 1.3:1
core give on the synthesized 7,582.3 um2 of standard cells and 6,966.0 um2
of macros is a die of 156.492 x 204.120 um, 31,943 um2, held in
`flow/outline.mk`. Later RTL changes need a reason from a report, a review
or a failing test.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (algorithm, pipeline, memories, clocking, floorplan), interface (ports, registers, resets), integration notes, design review, model checking, scan, hand-off views |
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
| `make -j3 ci` | the CI test (what `.ci/run` calls; 21 min 55 s in a fresh clone with an empty HOME, beside a routing run): `signoff run --only lock,design,bench,coverage,mutants`, model tests, the flow through global placement, the floorplan check and `signoff run --early` on the placed database |
| `make model` | Murphi model checks (outside CI) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make place`, `make final` | the flow to placement, or on to GDS (stages synth, floorplan, place_gp, place, cts, grt, route, final) |
| `make checks` | scan shift, MBIST, reset X and layout figures on the final database; `make checks-selftest` shows each failing on a bad input |
| `make handoff` | the hand-off views in `build/handoff/` |
| `make bump-sources` | evaluate the bump offsets and write `signoff/bsd_slice_power.toml` |
| `make signoff` | every stage, the whole sign-off run, the own checks and the hand-off views (about three and a half hours here) |

`build/` holds every result and is not committed. A stage runs again only
when the content of its inputs changes.

## Status

Open items, each with its figure, stand in `signoff/pending`:

- Setup at SS misses by 18.4 ps at `u_heap_mem0`, whose clock pins hung on a
  loaded leaf and whose inputs took three HB4 hold cells each. The clock tree
  step now gives each macro a clock buffer of its own (flow/cts_post.tcl),
  which is to go through the flow next, with an ECO stage for what remains.
- Clock pin slew (100.5 ps at TT) has the same cause.
- Hold misses by 1.5 ps on `scan_in[22]`, and eight scan inputs meet logic
  unbuffered. The stitching now buffers every scan input (3b359c7), not yet
  through a full run.
- `runs/signoff.csv` has no recorded row yet; `make signoff` now records.
- A forced commit with long unsent paths delays the second hypothesis of
  that frame by the length of its trie walk (design review, section 2).
- `make signoff` from a clean checkout of 927f2b9 (run clean-927f2b9) ran
  every stage and the whole sign-off: 24 checks pass and crossings, slack,
  clocks, electrical and record fail, with the same causes as signoff-927f2b9
  (setup -24.1 ps at `u_heap_mem0`, shift hold -119.6 ps, clock pin slew
  121.2 ps, the same slew pin and scan inputs), IR 0.87%, DRC 0. Its own
  checks: scan shift, MBIST and reset X pass, the layout figures fail only
  the own port-register skew (58.5 ps). Its layout differs slightly from
  full-a8c5647 (detailed routing began with 20,132 violations, not 20,098),
  so the figures above, which are from full-a8c5647, are not bit-exact
  repeats.
