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

![placement of the slice with its ten macros, the three M7 bands and the pins by side, final layout of release-f06b3c3](runs/layout.png)

**The design on main is not signed off under its current constraints.**
Release 1.0 (f06b3c3, run release-f06b3c3, record
`runs/2026-12-24-release.rst`) gave SIGNOFF PASS with 28 checks, and SIGNOFF
PASS with `--release`, under constraints that the repository has since made
stricter in two places:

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

The last full run of main, release-bf97883 (record
`runs/2026-12-24-release-1.1.rst`), is one `make signoff` from an empty
`build/` at bf97883 in a fresh clone. It gave SIGNOFF FAIL on one hold path
of -0.36 ps at FF, into `u_data_mem0`, and every other check passed. Each
miss of that run and of the own checks stands in `signoff/pending` with its
figure.

The table gives each target against its measured figure, with the commit and run that produced it. Runs are
described in `runs/`.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Core clock, setup | 937.5 MHz (1.066667 ns), SS 0.63 V 100 C, 5% OCV, 32 ps uncertainty | +29.5 ps at SS in `func`, `capture` and `mbist`; +148.4 ps at TT | f06b3c3, release-f06b3c3 (sign-off) | met |
| Hold, 8 ps uncertainty | no violation at any corner | +4.9 ps at FF, +11.2 ps at SS after the ECO repair (the routed database read -11.56 ps at `u_data_mem0`, repaired with 351 hold buffers); release-bf97883: -0.36 ps at FF into `u_data_mem0.u_macro/wd_in[118]` after its ECO (the routed database read -8.47 ps, 127 hold buffers, 2,321 nets rerouted, 3,445 s) | f06b3c3, release-f06b3c3; bf97883, release-bf97883 | met in 1.0 under its older constraints, missed in release-bf97883 (pending) |
| Clock pin slew | at most 60 ps at TT | 40.5 ps at TT | f06b3c3, release-f06b3c3 | met |
| Clock skew | 53 ps between registers, macros within 27 ps of the mean (specification, section 6.4) | release-bf97883, `make clock-report` on its extracted final database: registers alone over 60.6, 57.2 and 57.0 ps at SS, TT and FF, every macro clock pin within 27 ps of their mean (largest -26.9 ps at SS, `u_heap_mem0`); sign-off's clock skew figure 56.7 ps. Release 1.0: sign-off's clock skew figure 52.9 ps (its check passes, clocks 44 of 44); `clk` sinks with the macro clock pins over 64.5 ps at SS (243.9 to 308.4 ps, mean 271.6 ps, `make checks` layout figures); `make clock-report` on the release database: `clk` over 74.9 ps at SS, 60.6 ps at TT and 55.1 ps at FF from the earliest early to the latest late arrival of its 7,610 sinks with the 12 macro pins (233.5 to 308.4 ps at SS); registers alone not measured on this database (58.4 ps on clean-9024483) | bf97883, release-bf97883; f06b3c3, release-f06b3c3 | macro pins met, registers open (4 to 8 ps over) |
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
| Beam width | 6 to 12, the width nearest the planned size | `BEAM_WIDTH` = 6 (ID 0xB5D50106); trial synthesis 63,952 cells at 6, 71,843 at 8, 92,351 at 12 | run record 2026-12-22 beam width | chosen |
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
| `make -j3 ci` | the CI test (what `.ci/run` calls; in a fresh clone with an empty HOME, 20 min (1,196 s) for fb4fb4a beside a detailed-routing run, 20 min for cf60224 beside a global-routing run, 19 min for f9b1a3a on an otherwise idle machine, 46 min for f06b3c3 beside the release run's sign-off, checks and hand-off views): `signoff run --only lock,design,bench,coverage,mutants`, model tests, the flow through global placement, the floorplan check and `signoff run --early` on the placed database |
| `make model` | Murphi model checks (outside CI) |
| `make mutant-proofs` | equivalence proofs of mutants 29 and 101 with their negative controls, SymbiYosys (outside CI, about 8 minutes) |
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
| `make signoff` | every stage, the whole sign-off run, the own checks and the hand-off views (clean-50e379a took 3 h 40 min here to the end of sign-off, of which detailed routing 81 minutes, the ECO repair 49 and sign-off 31; on the release run the own checks took 21 minutes and the hand-off views, built with `-j3` beside other jobs, 38 minutes more; detailed routing needs about 27 GB of memory, so nothing large should run beside it) |

`build/` holds every result and is not committed. A stage runs again only
when the content of its inputs changes.

## Status

The design on main is not signed off. `signoff/pending` lists the misses
of the last full run and of the own checks: hold -0.36 ps at FF
(`bsd_slice:slack`), the register clock spread (`clock_spread_registers`)
and the register skew on `clk` port paths (`port_path_register_skew`).
Release 1.0's SIGNOFF PASS was obtained under the older constraints given
at the top of this file.

Release 1.1 is not made. Its run, release-bf97883, gave SIGNOFF FAIL with 26
checks passed and `slack` failed: hold -0.36 ps at FF in `func`, `capture`
and `shift`, from `u_cache.data_wdata[118]` to
`u_data_mem0.u_macro/wd_in[118]`. The release bars were therefore not run,
and the own checks and hand-off views of that build are not a release.
`make hold-compare` on its routed database found the causes (record,
sections 3 and 4):

- The extraction makes the clock tree 12 to 16 ps faster at FF than the
  global-route estimate. Register paths move together (-1.3 ps on average),
  but macro inputs lose 14.3 ps (median, up to 19.5 ps), because the macro
  tap wires do not get faster, and input-port paths lose 11.5 ps, because
  their budgets count from one reference register. The 10 ps hold margin of
  the tree and global-route repairs covers the registers only. The data
  wires read alike, so the estimate's layer RC is not the cause.
- The reference register of the port budgets was chosen before the tree
  step sized its leaf drivers and lay 19.6 ps late on the global routes, so
  the flow repaired port hold that much too optimistically; the routed
  database read -8.47 ps at an input port path.
- The ECO timed its changed nets on placement estimates and met +12 ps
  there, while its own extraction after the reroute read -0.36 ps on the
  `u_data_mem0` path.

On the main line after release-bf97883, not yet through a full run:

- The tree step reads the constraints after the leaf sizing and macro taps
  (e6b8ef4). On this build's placement (dev2-bf97883) global routing
  then read the port paths within 5 ps of a fresh reading, with no hold
  endpoint below 0 where release-bf97883 had 89.
- The tree and global-route repairs give the macro clock pins 10 ps more
  hold uncertainty, taken out again for the ECO (e6b8ef4). Through
  global routing on the same placement (dev3-bf97883) it cost 897 hold
  buffers at the tree step and 103 at global routing, with no setup
  violation.
- The ECO runs a second pass from its own database and extraction when
  that extraction still misses setup or hold (6724de9). A hand run of the
  second pass on a copy of the ECO database of release-bf97883 repaired 27
  hold endpoints with 25 buffers, and its own extraction after routing
  read setup +23.22 ps and hold +8.59 ps (3,583 s; not taken through
  sign-off).

Open:

- Register clock spread against the specification's own 53 ps (section
  6.4), which sign-off does not judge: 60.6, 57.2 and 57.0 ps at SS, TT and
  FF on the extracted final database of release-bf97883, after three
  attempts (record, section 5). The macro clock pins meet their 27 ps at
  every corner there. `make checks` judges both targets, so it fails on the
  register spread until the tree meets it.
- The own layout figures of release-bf97883 read 56.9 ps of register skew
  on `clk` port paths against 53.3 ps (41.6 ps in release 1.0), while
  sign-off's port skew check passed at 42.2 ps.
- Under the kit flop's corner ratios, on the extracted final database of
  release-bf97883, the trie paths fail setup at SS by up to 78.4 ps
  (u_trie_mem1 to u_trie_mem0 through bit 21 of the read word); no macro
  hold path fails at FF (integration notes, section 10). A register at the
  trie outputs, an RTL change, would cover them.
- The ECO's handling of the router's DRT-1231 error is written but has not
  been needed in a run.
- Mutant 6 of 30 survives (the TAP status word is armed one TCK earlier,
  within the 16 TCK that the test document allows). Mutants 29 and 101 are
  proven equivalent by `make mutant-proofs` (test document, section 5).
- `make doc-tables` reads a build whose sign-off passed, so the power and
  drop tables of the power and IR report, the integration notes' clock tables, the hand-off document's
  error table and the test document's gate-level table still name the runs
  of release 1.0 and before.
- Antenna is not judged (not applicable in sign-off), and every figure that
  passes through a macro rests on the kit's typical-only SRAM models
  (integration notes, section 10).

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
