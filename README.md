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

![placement of the slice with its ten macros, the three M7 bands and the pins by side, final layout of release-f06b3c3](runs/layout.png)

**The design is signed off: SIGNOFF PASS, release 1.0.** The release run,
release-f06b3c3 (record `runs/2026-12-24-release.rst`), is `make signoff` in
a clone whose `build/` began empty and which was brought forward to each
later commit before the stages that the commit changed; every stage's
content stamp equals that of f06b3c3. Its sign-off gave SIGNOFF PASS with 28
checks passed, and `signoff run --release` on the same build gave SIGNOFF
PASS as well. A second build in a fresh clone of af6cc40 gave the same
databases, hash for hash, from synthesis through detailed routing (its
first detailed route was killed for lack of memory beside other jobs and
was run again); its ECO, final and sign-off stages were not run, so the
whole run has not gone end to end from an empty build at one commit. Open: the register clock skew against the
specification's own 53 ps target (section 6.4), which sign-off does not
judge (see the table and the release notes). Work toward release 1.1 is on
the main line and listed under Status; it has not been through a full run.

The table gives each target against its measured figure, with the commit and run that produced it. Runs are
described in `runs/`.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Core clock, setup | 937.5 MHz (1.066667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty | +29.5 ps at SS in `func`, `capture` and `mbist`; +148.4 ps at TT | f06b3c3, release-f06b3c3 (sign-off) | met |
| Hold, 8 ps uncertainty | no violation at any corner | +4.9 ps at FF, +11.2 ps at SS after the ECO repair (the routed database read -11.56 ps at `u_data_mem0`, repaired with 351 hold buffers) | f06b3c3, release-f06b3c3 | met |
| Clock pin slew | at most 60 ps at TT | 40.5 ps at TT | f06b3c3, release-f06b3c3 | met |
| Clock skew | 53 ps between registers, macros within 27 ps of the mean (specification, section 6.4) | sign-off's clock skew figure 52.9 ps (its check passes, clocks 44 of 44); `clk` sinks with the macro clock pins over 64.5 ps at SS (243.9 to 308.4 ps, mean 271.6 ps, `make checks` layout figures); `make clock-report` on the release database: `clk` over 74.9 ps at SS, 60.6 ps at TT and 55.1 ps at FF from the earliest early to the latest late arrival of its 7,610 sinks with the 12 macro pins (233.5 to 308.4 ps at SS); registers alone not measured on this database (58.4 ps on clean-9024483) | f06b3c3, release-f06b3c3 | open against the own target |
| Port skew | registers on port paths within 5% of the period | 25.7 ps (sign-off); 41.6 ps on the own wider set of 2,012 port registers against 53.3 ps | f06b3c3, release-f06b3c3 | met |
| Slew, capacitance | Liberty and SDC limits | no violation (electrical 25 of 25) | f06b3c3, release-f06b3c3 | met |
| APB 200 MHz, TCK 50 MHz | met, asynchronous | met (slack 84 of 84) | f06b3c3, release-f06b3c3 | met |
| Modes and constraints | func, shift, capture, mbist, budgets 427/480/587/2,500/8,000 ps | sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3, crossings 12 of 12 | f06b3c3, release-f06b3c3 | met |
| Register comparison with the RTL | every register of the final netlist matches the RTL | rtl 7 of 7, equiv 6 of 6 | f06b3c3, release-f06b3c3 | met |
| Netlist structure | no latch, loop or unlisted constant | structure 7 of 7, with the chain-30 lockup latch listed | f06b3c3, release-f06b3c3 | met |
| Step overhead | at most 40 cycles on every step | 18 cycles in the workload; at most 15 on every all-hit step of `node_pressure` and `forced_commit`; 15 in the review case `review_frame_end_release` | bench of f06b3c3, release-f06b3c3; `make review-cases` at 458982b | met in simulation |
| Turnaround | at most 10 cycles | 10 cycles | f06b3c3, release-f06b3c3 | met in simulation |
| Testbench | at most 12 runs on RTL and netlists | bench 17 of 17 in 12 runs; gatesim 24 of 24 on the synthesized and final netlists | f06b3c3, release-f06b3c3 | met |
| Coverage | 90% of lines and branches | 98.7% lines, 97.1% branches with the bench of 7b21a63; 98.2% and 96.6% in release-f06b3c3 | 7b21a63; f06b3c3, release-f06b3c3 | met, in CI |
| Mutants | 26 of 30 overall, 14 of 20 control | 28 of 30, 19 of 20 with the bench of 7b21a63 (`signoff run --only lock,design,bench,coverage,mutants`); 26 of 30, 19 of 20 in release-f06b3c3 (survivors listed under Status) | 7b21a63; f06b3c3, release-f06b3c3 | met, in CI |
| Size | about 49,000 instances planned, ceiling 98,000 | 57,222 cells without buffers and ties (sign-off), 8,419.8 um2 of cells after routing | f06b3c3, release-f06b3c3 | met against the ceiling |
| Outline | 1.3:1, 47% utilization, frozen at RTL freeze | die 156.492 x 204.120 um (31,943 um2); utilization 46.41%, aspect 1.2999 | 546f09b (`flow/outline.mk`), f06b3c3, release-f06b3c3 | frozen |
| Pin sides, macro placement, M2 to M7, a third of M7 free | as planned | floorplan checks 85 of 85; 1,549 ports on their sides; 10 of 10 macro orientations; M7 free tracks 33.5%, no net in the three bands | f06b3c3, release-f06b3c3, `make checks` | met |
| SLVT share | at most 28% of instances | 7.5% | f06b3c3, release-f06b3c3, `make checks` | met |
| Static IR drop | 2.4% per rail at the workload's power | 0.86% (6.05 mV) on VDD, 0.74% (5.20 mV) on VSS, at 33.59 mW | f06b3c3, release-f06b3c3 | met |
| Routing, DRC, LVS | clean | routing 6 of 6 (0 rule violations), DRC 3 of 3 (0 judged deck markers, 0 GDS shapes missing), LVS 7 of 7 | f06b3c3, release-f06b3c3 | met |
| Scan | 32 chains within 4 flops, placement order, lockups at domain changes | 32 chains of 245 to 246 with 7,844 flops, one lockup latch (chain 30); shift passes through all 32 on the final netlist (`make checks`) | f06b3c3, release-f06b3c3 | met |
| MBIST | March C- on all ten macros, TAP and APB, following the test document | passes on the final netlist, and a stuck cell on `u_data_mem2` shows on its bit, on the TAP and on APB (`make checks`) | f06b3c3, release-f06b3c3 | met |
| Reset | no control output unknown after reset | 8 control outputs known 200 `clk` cycles after reset on the final netlist (`make checks`) | f06b3c3, release-f06b3c3 | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains, checked | built by `make signoff` from the release database (manifest: commit f06b3c3, sign-off PASS); abstract and models 6 of 6 port checks; Liberty models within tolerance of the flat block at SS, FF and TT for setup, hold, clock-to-output, the one combinational arc and insertion (worst 0.81 ps, clock to output of `prd_req_data[26]` at SS, against 3.86 ps); the twelve SDCs (four modes, three corners) stand alone and give the flow's figures to 0.01 ps; chain definition 32 chains, 7,845 elements | f06b3c3, release-f06b3c3, `make handoff` | met |
| Reproducibility | two builds of one commit alike | two builds with the same flow inputs (the release build and the fresh clone clean-af6cc40) gave the same databases, hash for hash, from synthesis through detailed routing (routed database SHA-1 4c6e9cbd...); the ECO, final and sign-off stages of the second build were not run | clean-af6cc40 | shown through detailed routing |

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
| `make -j3 ci` | the CI test (what `.ci/run` calls; in a fresh clone with an empty HOME, 20 min for cf60224 beside a global-routing run, 19 min for f9b1a3a on an otherwise idle machine, 46 min for f06b3c3 beside the release run's sign-off, checks and hand-off views): `signoff run --only lock,design,bench,coverage,mutants`, model tests, the flow through global placement, the floorplan check and `signoff run --early` on the placed database |
| `make model` | Murphi model checks (outside CI) |
| `make review-cases` | the forced-commit review cases on the RTL with assertions and the commit monitor (4 of 4 at 458982b) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make place`, `make final` | the flow to placement, or on to GDS (stages synth, floorplan, place_gp, place, cts, grt, route, eco, final) |
| `make checks` | scan shift, MBIST, reset X, layout figures, the clock tree targets (`make clock-report`: register spread, macro pins against the mean register arrival, insertion delay and register clock-pin slew at SS, TT and FF) and `scan_en` in shift mode (`make scan-enable`) on the final database; `make checks-selftest`, `make clock-report-selftest` and `make mbist-sim-selftest` show them failing on bad inputs |
| `make macro-whatif` | the macro paths with their arcs and checks at the kit flop's corner ratios, an estimate beside sign-off (integration notes, section 10) |
| `make bump-sweep` | the flow's grid analysis at every bump offset on a 5 um grid, written to `doc/tables/ir_offsets.rst` |
| `make doc-tables DOC_RUN=<run>` | the run-figure tables of the documents, from one build's reports, into `doc/tables/` |
| `make pictures` | `runs/layout.png` and `runs/ir_drop.png` from the final database and the sign-off IR output |
| `make handoff` | the hand-off views in `build/handoff/`, checked (ports, Liberty models against the flat block, stand-alone SDCs, chain definition) |
| `make bump-sources` | write `signoff/bsd_slice_power.toml` for the worst offset of `make bump-sweep` |
| `make signoff` | every stage, the whole sign-off run, the own checks and the hand-off views (clean-50e379a took 3 h 40 min here to the end of sign-off, of which detailed routing 81 minutes, the ECO repair 49 and sign-off 31; on the release run the own checks took 21 minutes and the hand-off views, built with `-j3` beside other jobs, 38 minutes more; detailed routing needs about 27 GB of memory, so nothing large should run beside it) |

`build/` holds every result and is not committed. A stage runs again only
when the content of its inputs changes.

## Status

Closed by the release run: every sign-off check (SIGNOFF PASS, 28 checks,
and SIGNOFF PASS with `--release`), the own checks on its final database
and the hand-off views built from it and checked. The ECO stage writes its
database before extraction since 481ec56, which removed the routing, DRC
and LVS failures of clean-941de92. `signoff/pending` is empty.

Open, and not judged by sign-off:

- Register clock skew against the specification's own target of 53 ps
  between registers with the macros within 27 ps of the mean (section 6.4):
  sign-off's clock skew figure is 52.9 ps, but `clk` spreads over 64.5 ps
  at SS with the macro clock pins by the own layout figures, and over
  74.9 ps from the earliest early to the latest late arrival by
  `make clock-report` of release 1.0. `make checks` now judges these
  targets, so a build of the main line fails them until the tree meets
  them.
- The release build was brought forward through commits rather than run
  end to end from an empty build at one commit; a second fresh build
  matched it hash for hash through detailed routing, and its ECO and later
  stages were not run.
- The routed database misses hold at `u_data_mem0` by 11.56 ps at FF, whose
  clock pin comes about 40 ps after the launching registers', and the ECO
  stage repairs it with 351 hold buffers; its detailed route then reworks
  the whole die for about 40 minutes.
- The ECO's handling of the router's DRT-1231 error is written but has not
  been needed in a run.
- Mutant 6 of 30 survives (the TAP status word is armed one TCK earlier,
  within the 16 TCK that the test document allows); mutants 29 and 101 were
  shown equivalent by proofs run outside the repository, the frame half of
  101 by argument only.
- Antenna is not judged (not applicable in sign-off), and every figure that
  passes through a macro rests on the kit's typical-only SRAM models
  (integration notes, section 10).

On the main line since release 1.0, not yet through a full run (run record
`runs/2026-12-24-clock-balance.rst`):

- The macro setup and hold times are derated 10% with their arcs
  (eb43969). Under the kit flop's corner ratios instead, 41 trie paths fail
  setup at SS by up to 88.9 ps on global-route estimates of the 1.0 layout
  (integration notes, section 10); a register at the trie outputs, an RTL
  change, would cover them.
- `scan_en` is timed in shift mode (eb43969), which showed a hold miss of
  19.3 ps at FF on global-route estimates; the flow now repairs its hold
  (df8ae98). The test document does not yet give its insertion delay or the
  tester's gap before the launch edge, which come from `make scan-enable`
  on the next release's final database.
- The clock tree moves far leaves to the nearest branch of their level and
  sizes leaf drivers into a 53 ps window (cf60224); on global-route
  estimates its registers still spread over 60.1, 58.1 and 58.5 ps at SS,
  TT and FF (65.6, 54.9 and 49.2 ps for the 1.0 flow on another
  placement), with every macro within 26.1 ps. A step before
  global routing reads each macro against the mean register arrival on a
  trial route and warns beyond 20 ps. Moving a tap there stopped the
  flow's repair with EST-0104, so it only reports; `u_data_mem2` lay
  27.3 ps early at SS and a tap one level lower would bring it to +4.0 ps. A new tree spread over 56.0 ps at SS and 42.5 ps at FF
  with placement parasitics (69.3 ps at SS for the 1.0 flow); the routed
  figures are not yet measured, nor is the difference between the
  global-route estimate and the extraction that set the macro offsets and
  the hold miss of 1.0.
- The bump sweep ranks every offset with the flow's analysis; the worst,
  (6.5, 4.2) um, reads 4.331% against 3.645% at the kept offset, about 1.0%
  by the sign-off factor of the kept offset (power and IR drop report,
  section 4). Sign-off has been run at the kept offset only.
- `make doc-tables` writes the documents' run-figure tables from one build,
  but has not yet run on a release build, so the power and IR report, the
  integration notes' clock tables, the hand-off document's error table and
  the test document's gate-level table still name older runs.

## Release 1.0

Release 1.0 is the annotated tag `v1.0` on f06b3c3, made on 2026-12-24
from run release-f06b3c3.

- Verdict: SIGNOFF PASS at `bsd_slice` (28 checks passed; frozen, antenna,
  rebuilt, levels, faults and record not applicable), and SIGNOFF PASS from
  `signoff run --release` (29 checks passed, the record within 2% of
  `runs/signoff.csv`).
- Delivered, built by `make handoff` from the release run's final database:
  GDS, abstract LEF with the M7 bands open, Liberty models at SS, FF and
  TT, netlist, SPEF, the constraints of `func`, `capture`, `shift` and
  `mbist` for each of the three corners, the scan chain definition, and
  `manifest.txt` with the SHA-256 sums. Every check of the views passed.
- Documents: specification, interface, integration notes with the pin
  table, test document (TAP, MBIST, scan protocol), power and IR drop
  report, hand-off views, design review, model checking.
- Figures: setup +29.5 ps at SS, hold +4.9 ps at FF, clock pin slew
  40.5 ps at TT, port skew 25.7 ps, IR drop 0.86% at 33.59 mW,
  8,419.8 um2 of cells on a 31,943 um2 die.
- Open items: as listed under Status.
