.. ----------------------------------------------------------------------------
.. 2026-12-24-release.rst -- ECO stage with its database written before
.. extraction, and the release run
.. ----------------------------------------------------------------------------

==========================================================
Run record: ECO database before extraction, release run
==========================================================

1 ECO stage again: eco-af6cc40
==============================

The clone of run clean-50e379a was brought forward to af6cc40, whose ECO
stage writes its database before extraction (481ec56), and ``make signoff``
ran again from the ECO stage; every earlier stage kept its content stamp.
The repair was the same as before: setup +3.77 ps and hold -11.56 ps on the
routed database, 351 hold buffers, 4 buffers for 3 slew violations, one
buffer removed, 1,120 nets rerouted. The detailed route went from 1,243
violations after its first iteration to 0 after the fourth; the stage took
2,904 s. The database read setup +18.60 ps and hold +11.33 ps on the ECO's
own extraction.

The routed database written by the ECO kept 118,083 patch rectangles in its
DEF (``write_def``, counted after the stage), where the database written
after extraction in clean-941de92 had kept 6.

.. table:: Sign-off of eco-af6cc40 against clean-941de92

   ======================== ===================================== =====================================
   Item                     clean-941de92                         eco-af6cc40
   ======================== ===================================== =====================================
   routing, LEF rules       29,435 markers                        0 violations
   DRC deck, judged         18,156 markers                        0 markers
   GDS shapes missing       8                                     0
   LVS                      6 of 7 items                          7 of 7 items
   ======================== ===================================== =====================================

Sign-off ended in SIGNOFF FAIL with 25 checks passed. Routing, DRC and LVS
failed only on their pending rows, under which nothing failed any more
("remove the row"); every other item of the three checks passed. The rows
were removed (c426074). The other figures equal those of clean-941de92:
setup +29.5 ps at SS, hold +4.9 ps at FF, clock pin slew 40.5 ps at TT,
sign-off clock skew 52.9 ps, port register skew 25.7 ps, IR drop 0.86% at
33.59 mW. The run was stopped after sign-off, before the own checks.

2 Two builds of one flow
========================

The release run below was started in a second fresh clone, in another
folder, with ``build/`` empty. Its stages from synthesis to detailed routing
gave databases with the same content hash (the flow's ``sha1sum`` of each
``.odb``, first 20 digits) as those of clean-50e379a, whose flow inputs were
the same:

.. table:: Database hashes of the two builds

   ====================== ======================= =======================
   Stage                  clean-50e379a           release run
   ====================== ======================= =======================
   synthesis              9cf7b0087e8371d25895    9cf7b0087e8371d25895
   floorplan with grid    c40ea6d4888eb522f33d    c40ea6d4888eb522f33d
   global placement       ad3a8a0eee8799a5705f    ad3a8a0eee8799a5705f
   placement and repair   9c46c1951ab3a57dfc10    9c46c1951ab3a57dfc10
   clock tree             9271a27811f08ad4fc2a    9271a27811f08ad4fc2a
   global route           24bffb5581909df41f62    24bffb5581909df41f62
   detailed route         4c6e9cbdbbf43033f7c7    4c6e9cbdbbf43033f7c7
   ====================== ======================= =======================

3 Constraints per corner
========================

With one timing session per corner, as the flow and sign-off time the block,
the hand-off constraints written with SS and FF loaded in one session did
not give the block's figures on the final database of clean-941de92: 27.36
ps of setup slack at SS in ``func`` against 29.49 ps from the flow's
constraints, and 3.62 ps of hold slack at FF against 4.86 ps. The port
budgets count from the register clock pin nearest the mean clock arrival,
and that pin is chosen on the delays of the session's corners. The
constraints are now written and checked per mode and corner, each corner in
a session of its own; on the same database all twelve files then gave the
flow's figures to 0.01 ps at SS, FF and TT (setup +29.49 ps at SS, hold
+4.86 ps at FF, as sign-off).

4 Release run: release-f06b3c3
===============================

The second fresh clone, clean-af6cc40, was to be the release run. Its
detailed route was killed by the kernel for lack of memory after 30 minutes
(27.0 GB, signal 9), while the sign-off of eco-af6cc40 and hand-off trial
sessions ran beside it. It was not carried on to sign-off, because that
would not have ended within the session; its detailed route alone was run
again after the release run (section 6).

The release run is therefore the clone of clean-50e379a and eco-af6cc40,
brought forward to f06b3c3 (pending list emptied, hand-off constraints per
corner). ``make signoff`` found every stage's inputs unchanged, from
synthesis to the final stage, and ran sign-off, the own checks and the
hand-off views on the final database of eco-af6cc40. The clone's ``build/``
began empty at 458982b; the stages were built at 458982b (synthesis to
placement), b6c85bc (tree to detailed route), af6cc40 (ECO and final) and
f06b3c3 (sign-off, checks, hand-off), each time with the content stamps of
the later commit matching. runs/signoff.csv from its ``--record`` equals
the committed file, so the checkout stayed unchanged.

.. table:: Sign-off of release-f06b3c3

   ================================ ==================================================
   Figure                           Value
   ================================ ==================================================
   verdict                          SIGNOFF PASS, 28 checks passed
   setup, worst                     +29.5 ps at SS (``func``, ``capture``, ``mbist``), +148.4 ps at TT
   hold, worst                      +4.9 ps at FF, +11.2 ps at SS
   clock pin slew at TT             40.5 ps, limit 60 ps
   port register skew               25.7 ps, limit 53.3 ps
   clock skew (sign-off figure)     52.9 ps
   IR drop                          0.86% (6.05 mV) on VDD, 0.74% (5.20 mV) on VSS
   power, workload at TT            33.59 mW
   cell area, logic cells           8,419.8 um2, 57,222
   routing, DRC, LVS                6 of 6, 3 of 3, 7 of 7; 0 router and 0 judged deck violations
   bench, gatesim                   17 of 17, 24 of 24
   coverage, mutants                98.2% lines, 96.6% branches; 26 of 30, 19 of 20
   ================================ ==================================================

The own checks on its final database passed: scan shift through all 32
chains (222 s), MBIST from the TAP and APB on all ten macros with the stuck
cell on ``u_data_mem2`` showing on exactly its bit on both (802 s), the
four-state reset check (56 s), and the layout figures (85 of 85 floorplan
checks, utilization 46.41%, aspect 1.2999, SLVT 7.5%, M7 free tracks 33.5%
with no net in the bands, chains of 245 to 246 with 7,844 of 7,844 scan
flops, own port skew 41.6 ps against 53.3 ps). ``clk`` spreads over 64.5 ps
at SS with the macro clock pins (243.9 to 308.4 ps).

The hand-off views were built by the same ``make signoff`` from its final
database; the manifest names commit f06b3c3 and sign-off PASS. Every check
of the views passed: the abstract and the three models against the netlist
(6 of 6), the models against the flat block at SS, FF and TT (worst
difference 0.81 ps, the clock-to-output arc of ``prd_req_data[26]`` at SS,
against a tolerance of 3.86 ps), the twelve constraint files read alone
(the flow's figures to 0.01 ps), and the chain definition (32 chains,
7,845 elements).

``signoff run --release`` on the same build, with the committed
runs/signoff.csv, gave SIGNOFF PASS with 29 checks passed (record compared
within 2%; frozen, antenna, rebuilt, levels and faults not applicable).

``make clock-report`` on the release database gave the table of the
integration notes, section 5: ``clk`` 74.9 ps at SS from the earliest early
to the latest late arrival over 7,610 sinks with the 12 macro clock pins,
60.6 ps at TT, 55.1 ps at FF. Against the specification's own target of
53 ps between registers (section 6.4), this stays open; the registers alone
were not measured on this database.

5 CI
====

``.ci/run`` in a fresh clone of f06b3c3 with an empty HOME passed in
2,744 s, beside the release run's sign-off, own checks and hand-off views;
f9b1a3a had taken 1,118 s on an otherwise idle machine.

6 Detailed route repeated
=========================

After the release run, the detailed route of the second fresh clone
(clean-af6cc40) was started again with nothing large beside it (``make
route``, 5,089 s). It went through the same violation counts as the release
build's (16,766 after the first iteration, 0 after the seventh), and its
routed database has the same SHA-1 as the release build's
(4c6e9cbdbbf43033f7c7b2bd452722f2c92d8b3e). The ECO, final and sign-off
stages of this clone were not run.
