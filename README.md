# sailboat-bsd: beam-search decoder slice

`bsd_slice` is the transducer beam-search decoder slice of a speech-recognition
accelerator, built flat in ASAP7 for 937.5 MHz and delivered with
`BEAM_WIDTH` = 6 (the parameter allows 6 to 12). In each audio frame it
expands up to six live hypotheses, adds the joint network's 1,024 wordpiece
log-probabilities plus blank to each hypothesis score at 16 per cycle, keeps
the best candidates, merges equal prefixes by hash, collects blank extensions
in a finished set and streams the best path as labels. It holds ten SRAM
macros (prefix trie, prediction-state cache, working heap, finished set) and
has 32 scan chains, March C- MBIST started from an IEEE 1149.1 TAP, and APB4
control. The server part carries eight slices and the on-device part one.

![placement of the slice with its ten macros, the three M7 bands and the pins by side, final layout of release-ade7d35, whose databases release-e65cc94 repeats hash for hash](runs/layout.png)

**The design is signed off: SIGNOFF PASS, release 1.2.** The release run,
release-e65cc94 (record `runs/2026-12-25-release-e65cc94.rst`), is one
`make signoff` from an empty `build/` in a fresh clone of e65cc94, run
through without a stop: its plain sign-off run gave SIGNOFF PASS, the own
checks (scan shift, MBIST, reset X, layout figures, clock targets,
`scan_en`) passed on its final database, the hand-off views were built and
checked with a manifest naming e65cc94 and sign-off PASS, and `signoff run
--release` on the same build gave SIGNOFF PASS. Every database of the run,
from synthesis to the final one, equals that of release-ade7d35 (release
1.1) hash for hash, so its figures are those of release 1.1.
`signoff/pending` is empty.

Release 1.0 (f06b3c3, run release-f06b3c3, record
`runs/2026-12-24-release.rst`) gave SIGNOFF PASS under constraints that the
repository has since made stricter in two places:

- Its macros' arcs were derated by 0.90 and 1.10, but their setup and hold
  checks were timed at the typical values. The 1.10 check derate came in
  eb43969. Release 1.0 read +4.86 ps of hold at FF into
  `u_data_mem0.u_macro/wd_in[118]`, less than the 5.0 ps that this derate
  takes from a macro input with the kit's 50 ps hold, so it would not pass
  today's constraints.
- Its shift mode held `scan_en` at 1 and the other modes at 0, and the flow
  constraints false-pathed it, so no mode timed `scan_en` for setup or hold.
  Its hand-off views for shift still hold it constant. Since eb43969 the
  shift mode leaves `scan_en` free and times it against the shift clocks.

The table gives each target against its measured figure, with the commit
and run that produced it. Runs are described in `runs/`.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Core clock, setup | 937.5 MHz (1.066667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty | +38.0 ps at SS in `func`, `capture` and `mbist`; +155.6 ps at TT | e65cc94, release-e65cc94 (sign-off) | met |
| Hold, 8 ps uncertainty | no violation at any corner | +9.9 ps at FF in every mode, +17.3 ps at SS, after the ECO repair (the routed database read -8.16 ps on the flow's constraints; 325 hold buffers, 1,275 nets rerouted) | e65cc94, release-e65cc94 | met |
| Clock pin slew | at most 60 ps at TT | 38.4 ps at TT | e65cc94, release-e65cc94 | met |
| Clock skew | 53 ps between registers, macros within 27 ps of the mean (specification, section 6.4) | `make clock-report` on the extracted final database: registers over 43.8, 44.5 and 48.9 ps at SS, TT and FF; every macro clock pin within 27 ps of the mean register arrival (largest -17.1 ps at SS, `u_heap_mem0` rclk); sign-off's clock skew figure 44.4 ps | e65cc94, release-e65cc94 | met |
| Port skew | registers on port paths within 5% of the period | 32.2 ps (sign-off); 36.4 ps on the own wider set of port registers against 53.3 ps | e65cc94, release-e65cc94 | met |
| Slew, capacitance | Liberty and SDC limits | no violation (electrical 25 of 25) | e65cc94, release-e65cc94 | met |
| APB 200 MHz, TCK 50 MHz | met, asynchronous | met (slack 84 of 84, clocks 44 of 44) | e65cc94, release-e65cc94 | met |
| Modes and constraints | func, shift, capture, mbist, budgets 427/480/587/2,500/8,000 ps | sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3, crossings 14 of 14; `scan_en` timed in shift: setup slack 3,269 ps and hold slack 44.6 ps at the worst corners (`make checks`) | e65cc94, release-e65cc94 | met |
| Register comparison with the RTL | every register of the final netlist matches the RTL | rtl 7 of 7, equiv 6 of 6 | e65cc94, release-e65cc94 | met |
| Netlist structure | no latch, loop or unlisted constant | structure 7 of 7, with the chain-30 lockup latch listed | e65cc94, release-e65cc94 | met |
| Step overhead | at most 40 cycles on every step | 18 cycles in the workload, and no run above 18; 15 in the review case `review_frame_end_release` | bench of e65cc94, release-e65cc94; `make review-cases` at 458982b | met in simulation |
| Turnaround | at most 10 cycles | 10 cycles | e65cc94, release-e65cc94 | met in simulation |
| Testbench | at most 12 runs on RTL and netlists | bench 17 of 17 in 12 runs; gatesim 24 of 24 on the synthesized and final netlists | e65cc94, release-e65cc94 | met |
| Coverage | 90% of lines and branches | 98.3% lines, 96.9% branches | e65cc94, release-e65cc94; CI of 4537747 | met, in CI |
| Mutants | 26 of 30 overall, 14 of 20 control | 28 of 30, 19 of 20 (survivors 7, 30 and 101, listed under Status) | e65cc94, release-e65cc94; CI of 4537747 | met, in CI |
| Beam width | 6 to 12, the width nearest the planned size | `BEAM_WIDTH` = 6 (ID 0xB5D50106); trial synthesis 63,952 cells at 6, 71,843 at 8, 92,351 at 12 | run record 2026-12-22 beam width | chosen |
| Size | about 49,000 instances planned, ceiling 98,000 | 61,600 synthesized cells; 56,225 cells without buffers and ties (sign-off), 8,407.2 um2 of cells after routing | e65cc94, release-e65cc94 | met against the ceiling |
| Outline | 1.3:1, 47% utilization, frozen at RTL freeze | die 156.492 x 204.120 um (31,943 um2); utilization 46.32%, aspect 1.2999 | 546f09b (`flow/outline.mk`), e65cc94, release-e65cc94 | frozen |
| Pin sides, macro placement, M2 to M7, a third of M7 free | as planned | floorplan checks 85 of 85; 1,549 ports on their sides; 10 of 10 macro orientations; M7 free tracks 33.5%, no net in the three bands | e65cc94, release-e65cc94, `make checks` | met |
| SLVT share | at most 28% of instances | 6.3% | e65cc94, release-e65cc94, `make checks` | met |
| Static IR drop | 2.4% per rail at the workload's power | 0.87% (6.06 mV) on VDD, 0.74% (5.20 mV) on VSS, at 33.41 mW | e65cc94, release-e65cc94 | met |
| Routing, DRC, LVS | clean | routing 6 of 6 (0 rule violations), DRC 3 of 3 (0 judged deck markers), LVS 7 of 7 | e65cc94, release-e65cc94 | met |
| Scan | 32 chains within 4 flops, placement order, lockups at domain changes | 32 chains of 245 to 246 with 7,848 flops, one lockup latch (chain 30); shift passes through all 32 on the final netlist (`make checks`) | e65cc94, release-e65cc94 | met |
| MBIST | March C- on all ten macros, TAP and APB, following the test document | passes on the final netlist, done 17,610 `clk` cycles after the falling TCK edge in Update-DR, and a stuck cell on `u_data_mem2` shows on its bit, on the TAP and on APB (`make checks`) | e65cc94, release-e65cc94 | met |
| Reset | no control output unknown after reset | 8 control outputs known 200 `clk` cycles after reset on the final netlist (`make checks`) | e65cc94, release-e65cc94 | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains, checked | built by `make signoff` from the release database (manifest: commit e65cc94, no changes to tracked files, sign-off PASS); abstract and models 6 of 6 port checks; Liberty models within tolerance of the flat block at SS, FF and TT (worst 0.80 ps, clock to output of `prd_req_data[32]` at SS, against 3.71 ps); the twelve SDCs (four modes, three corners) stand alone and give the flow's figures to 0.01 ps; chain definition 32 chains, 7,848 scan flops and one lockup latch | e65cc94, release-e65cc94, `make handoff` | met |
| Reproducibility | two builds of one commit alike | two builds of the same flow inputs from empty build folders, release-ade7d35 (brought forward to ade7d35 before its ECO) and release-e65cc94 (one pass), gave the same databases hash for hash from synthesis through `6_final.odb`, the same final netlist, hand-off netlist and LEF; the GDS and SPEF differ only in their date records | release-ade7d35, release-e65cc94 | shown through the final database |

## RTL freeze

The RTL is frozen at 546f09b. The outline that 47% utilization and a 1.3:1
core give on the synthesized 7,582.3 um2 of standard cells and 6,966.0 um2
of macros is a die of 156.492 x 204.120 um, 31,943 um2, held in
`flow/outline.mk`. Later RTL changes need a reason from a report, a review
or a failing test. Five have been made: the TAP's Test-Logic-Reset clears
the MBIST start toggle (34427ac, the four-state checks had forced it), the
forced commit no longer stalls the step (9d0d1ec, design review finding 18),
the TAP state keeps its encoding in synthesis (d2cf4f4, sign-off's
register comparison), and frame-end releases wait behind the commit pass
(c811320, on the main line since 458982b; design review finding 22, a step
overhead of 139 cycles in `review_frame_end_release`), and the APB ready
after reset, the START and status crossings around resets, the TAP's
update on the falling TCK edge and the MBIST quiesce with a joint engine
that holds one state (a377fd2, failing testbench checks at the ports;
record `runs/2026-12-25-reset-quiesce.rst`).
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
| `formal/` | Murphi models of the prediction link and the cache pipeline, and the equivalence proofs of the surviving mutants |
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
| `make -j3 ci` | the CI test (what `.ci/run` calls; in a fresh clone with an empty HOME, 7 min (435 s) for 3bf3ebe on an otherwise idle machine, 14 min (868 s) for 8b547e4 and 13 min (792 s) for 4537747, each beside sign-off runs, 20 min (1,196 s) for fb4fb4a beside a detailed-routing run): `signoff run --only lock,design,bench,coverage,mutants`, model tests, the flow through global placement, the floorplan check and `signoff run --early` on the placed database |
| `make model` | Murphi model checks (outside CI) |
| `make mutant-proofs` | equivalence proofs of mutants 30 and 101 (harnesses `mutant29` and `mutant101`) with their negative controls, SymbiYosys (outside CI, about 5 minutes) |
| `make review-cases` | the forced-commit review cases on the RTL with assertions and the commit monitor (4 of 4 at 458982b) |
| `make reset-rules BEAM_WIDTH=12` | the reset, crossing, TAP-edge and MBIST-quiesce checks of the bench alone, at a beam width other than the RTL's (the bench runs them at 6 inside `reset_apb`, `reset_core`, `apb_tap` and `mbist`) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make place`, `make final` | the flow to placement, or on to GDS (stages synth, floorplan, place_gp, place, cts, grt, route, eco, final) |
| `make checks` | scan shift, MBIST, reset X, layout figures, the clock tree targets (`make clock-report`: register spread, macro pins against the mean register arrival, insertion delay and register clock-pin slew at SS, TT and FF) and `scan_en` in shift mode (`make scan-enable`) on the final database; `make checks-selftest`, `make clock-report-selftest` and `make mbist-sim-selftest` show them failing on bad inputs |
| `make hold-compare` | the worst hold paths at FF of the routed database before the ECO, split into clock, data and check parts, against the same endpoints on the global-route estimate |
| `make macro-whatif` | the macro paths with their arcs and checks at the kit flop's corner ratios, an estimate beside sign-off (integration notes, section 10) |
| `make bump-sweep` | the flow's grid analysis at every bump offset on a 5 um grid, written to `doc/tables/ir_offsets.rst` |
| `make doc-tables DOC_RUN=<run>` | the run-figure tables of the documents, from one build's reports, into `doc/tables/` |
| `make pictures` | `runs/layout.png` and `runs/ir_drop.png` from the final database and the sign-off IR output |
| `make handoff` | the hand-off views in `build/handoff/`, checked (ports, Liberty models against the flat block, stand-alone SDCs, chain definition) |
| `make bump-sources` | write `signoff/bsd_slice_power.toml` for the worst offset of `make bump-sweep` |
| `make signoff` | every stage, the whole sign-off run, the own checks and the hand-off views (release-e65cc94 took 2 h 16 min at twelve threads from an empty build: 1 h 33 min of stages, of which detailed routing 24 minutes and the ECO 32, 21 minutes of sign-off, 10 of own checks and 12 of hand-off views; detailed routing needs about 30 GB of memory, so nothing large should run beside it) |

`build/` holds every result and is not committed. A stage runs again only
when the content of its inputs changes.

## Status

The design is signed off at release 1.2, run release-e65cc94: SIGNOFF PASS
from the plain run and from `signoff run --release`, the own checks on its
final database, and the hand-off views built from it and checked.
`signoff/pending` is empty. Its layout is that of release 1.1
(release-ade7d35), repeated hash for hash from an empty build.

The RTL since release 1.0 mends five defects that were seen at the ports
(a377fd2, record `runs/2026-12-25-reset-quiesce.rst`): `apb_pready` now
holds an access that falls in the APB reset, a START after either reset is
taken or refused with `apb_pslverr`, the status copy keeps its values over
an APB reset and shows no pre-reset word after a core reset, the TAP
updates on the falling TCK edge, and the MBIST quiesce ends with a joint
engine that holds one state. The testbench checks each at a beam width of
6 inside four of its runs, and `make reset-rules BEAM_WIDTH=12` runs the
same checks at 12; both pass, and each check failed on the RTL before the
change.

The flow changes since release 1.0 are the constraints read last in the
tree step and 10 ps more hold uncertainty at the macro clock pins during
the tree and global-route repairs (e6b8ef4), the ECO's second pass when its
own extraction misses (6724de9, not needed here), twelve threads
(968f5f0), and the ECO's detailed routing in a process of its own for each
try after a DRT-1231 stop (ade7d35). That stop comes in both builds on an
untouched `scan_en` branch, and the second try routes clean. There are no
scripts or patches of earlier ECOs outside the flow: the ECO stage is part
of `make signoff`.

Open:

- The routed database before the ECO still misses hold (-8.16 ps on the
  flow's constraints), which the ECO repairs with 325 buffers. On the 490
  worst FF endpoints, `make hold-compare` reads +9.78 ps on the global-route
  estimate and -6.54 ps extracted (worst: `scan_in[24]` into
  `u_trie.u_label_queue.entry[11]`); the cause of the change was not
  isolated.
- Under the kit flop's corner ratios, `make macro-whatif` on the released
  layout finds two trie paths failing setup at SS, by up to 19.3 ps, from
  `u_trie_mem1` read bit 21 into `u_trie_mem0` (integration notes, section
  10). A register at the trie outputs, an RTL change, would cover them.
- Sign-off feeds the bumps at the offset (25, 25) um, which is not the
  worst of the 5 um sweep; the worst, (6.5, 4.2) um, is covered only by the
  power report's scaled estimate of about 1.02% (power and IR drop report,
  section 4).
- Mutant 7 of 30 survives (the TAP status word arms one TCK earlier, within
  the 16 TCK that the test document allows). Mutants 30 and 101 are proven
  equivalent by `make mutant-proofs` (test document, section 5).
- The register spread at FF (48.9 ps against 53 ps) was met on this layout
  without a change to the tree step; no cause of the improvement over
  release-bf97883 was isolated.
- Antenna is not judged (not applicable in sign-off), and every figure that
  passes through a macro rests on the kit's typical-only SRAM models
  (integration notes, section 10).

## Release 1.2

Release 1.2 is the annotated tag `v1.2`, from run release-e65cc94 of
2026-12-25. Its layout, netlist and figures are those of release 1.1; the
release gives the hand-off a build whose plain sign-off passed and whose
manifest names a clean checkout, and documents that state the delivered
layout's figures.

- Verdict: SIGNOFF PASS from the plain run of `make signoff` (27 checks
  passed) and from `signoff run --release` on the same build (28 checks
  passed, the record within 2% of `runs/signoff.csv`); lock, frozen,
  antenna, rebuilt, levels and faults not applicable, lock because the
  release clone has no lock folder beside it. In the main checkout
  `signoff run --only lock` passes.
- Changes since 1.1: the documents' run tables come from this build through
  `make doc-tables` (power and IR report, integration notes, hand-off views,
  test document); the interface document gives LOCKED through an MBIST run
  started while locked and a bound on the wait states of a START after a
  reset; the power report and the feed points' header name sign-off's bump
  offset as the kept one, not the worst; the bump sweep and the macro
  what-if were run on the released layout.
- Delivered, built by `make handoff` from the release run's final database:
  GDS, abstract LEF with the M7 bands open, Liberty models at SS, FF and
  TT, netlist, SPEF, the constraints of `func`, `capture`, `shift` and
  `mbist` for each of the three corners, the scan chain definition, and
  `manifest.txt` with the SHA-256 sums.
- Figures: as release 1.1.
- Open items: as listed under Status.

## Release 1.1

Release 1.1 is the annotated tag `v1.1`, from run release-ade7d35 of
2026-12-25. The build and its sign-off ran at ade7d35, with the pending list
and `runs/signoff.csv` of the tagged commit; the commits after ade7d35
change the testbench (the check that catches mutant 6), documents and
records, and no flow input.

- Verdict: SIGNOFF PASS from `signoff run --release` on the release build
  (28 checks passed, the record within 2% of `runs/signoff.csv`; lock,
  frozen, antenna, rebuilt, levels and faults not applicable, lock because
  the release clone has no lock folder beside it).
- Changes since 1.0: the RTL mends of a377fd2 with their testbench checks;
  the macro setup and hold check derate and `scan_en` timed in shift
  (eb43969); the tree-step and ECO changes listed under Status; the
  documents' statements on LOCKED during MBIST, the MBIST done bit, fill
  beats at the handshake edge, the beam width, the scan port clocks and the
  bump offset of sign-off.
- Delivered, built by `make handoff` from the release run's final database:
  GDS, abstract LEF with the M7 bands open, Liberty models at SS, FF and
  TT, netlist, SPEF, the constraints of `func`, `capture`, `shift` and
  `mbist` for each of the three corners, the scan chain definition, and
  `manifest.txt` with the SHA-256 sums.
  Its manifest named ade7d35 with changes to tracked files and the plain
  sign-off run's FAIL (the stale pending row removed after it).
- Figures: setup +38.0 ps at SS, hold +9.9 ps at FF, clock pin slew
  38.4 ps at TT, register clock spread 43.8 to 48.9 ps, port skew 32.2 ps,
  IR drop 0.87% at 33.41 mW, 8,407.2 um2 of cells on a 31,943 um2 die.
- Open items at the time: the routed database's hold before the ECO, the
  trie paths under the macro what-if (then measured only on
  release-bf97883), the bump offset and mutant 7, no second build, and
  document tables that named the runs of release 1.0 and before.

## Release 1.0

Release 1.0 is the annotated tag `v1.0` on f06b3c3, from run
release-f06b3c3 of 2026-12-24. The repository had lost the tag, which was
made again on 2026-12-25 with these notes.

- Verdict, under the constraints of f06b3c3 (see the top of this file):
  SIGNOFF PASS at `bsd_slice` (28 checks passed; frozen, antenna,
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
