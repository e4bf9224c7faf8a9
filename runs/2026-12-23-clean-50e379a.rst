.. ----------------------------------------------------------------------------
.. 2026-12-23-clean-50e379a.rst -- whole run with the forced-commit answers
.. ----------------------------------------------------------------------------

==========================================================
Run record: whole run with the forced-commit answers
==========================================================

1 Run
=====

Run clean-50e379a is ``make signoff`` in a fresh clone, with ``build/``
empty at the start. The clone was made at 458982b (forced-commit answers,
scan chains dealt out in domain order, registers off trunk nets) and brought
forward before the stages that later commits changed: to b6c85bc (ECO
router retry) before the tree step, and to 50e379a (pending list emptied)
before sign-off. The content stamps of 50e379a match every stage.

.. table:: Stage times at 8 threads

   ====================== ============ ==============================================
   Stage                  Time (s)     Note
   ====================== ============ ==============================================
   synthesis              154          62,573 cells, 7,248.7 um2 without macros
   floorplan              107
   global placement       421          32 chains of 245 and 246, one lockup latch
   placement and repair   661
   clock tree             1,146        2 registers moved off trunk nets (FLW-0958)
   global route           533          0 overflow, 28.5% of resources
   detailed route         4,877        11,753 after the first iteration, 0 after the sixth
   ECO                    2,961        351 hold buffers, 1,119 nets rerouted
   finishing and GDS      445
   sign-off               1,833
   ====================== ============ ==============================================

The routed database read setup +3.77 ps and hold -11.56 ps on its own
extraction, at the write enable, chip enable and write data of
``u_data_mem0``, whose clock pin came 40 ps after the launching registers'
at the fast corner. The ECO stage therefore repaired: 351 hold buffers,
1,119 nets rerouted, after which it read setup +15.33 ps and hold
+11.23 ps. Its detailed route took 47 minutes (1,227 violations after the
first iteration, 0 after the fourth) and did not stop in pin access.

2 Verdict
=========

The run ended in SIGNOFF FAIL with 24 checks passed. The register
comparison (rtl, 7 of 7), structure (7 of 7) and clocks (44 of 44, worst
clock pin slew 40.7 ps at TT against 60 ps) now pass. Everything that failed
comes from the ECO stage.

.. table:: Failed checks of clean-50e379a

   =========== ============================================== ==========================================
   Check       Figure                                         Cause and fix
   =========== ============================================== ==========================================
   lvs,        ``net15526`` open: ``_095900_/A2`` does not    Repair removed a buffer and hung its loads
   parasitics, reach ``_095923_/A2``                          on ``net15526``, whose cells were all
   routing                                                    unchanged. The ECO rerouted only the nets
                                                              of new, resized or moved cells, so the net
                                                              kept its old wires. Since 8bb4a2a a net
                                                              whose pins changed loses its wires too.
   routing,    LEF corner spacing on M2 to M6 (659, 3,534,    First taken for the whole-die reroute
   drc         1,068, 40 and 2);                              after a full global route (941de92 made
               the deck: V1.M2.EN.2 16,985, M3.S.6 927,       that incremental). Section 4 shows the
               M2.S.6 219, V1.S.3 7                           cause: the ECO wrote its database after
                                                              extraction, which drops the router's
                                                              patches. Fixed in 481ec56.
   lvs, drc    8 wires or vias of the database missing        Not traced. Seen only after an ECO
               from the GDS, on M2                            repair; clean-9024483 passed LVS.
   =========== ============================================== ==========================================

3 Figures
=========

The sign-off figures of the run are given in the table below. They are of
a database that fails routing, DRC and LVS.

.. table:: Sign-off figures of clean-50e379a

   ================================ ==================================================
   Figure                           Value
   ================================ ==================================================
   setup, worst                     +26.3 ps at SS, ``func``, ``capture``, ``mbist``
   hold, worst                      +4.9 ps at FF, +16.8 ps at SS
   clock pin slew at TT             40.7 ps, limit 60 ps
   port register skew               25.8 ps, limit 53.3 ps
   clock skew (sign-off figure)     53.1 ps
   IR drop                          0.86% (6.05 mV), limit 2.4%
   power, workload at TT            33.59 mW
   cell area                        8,419.8 um2
   bench, coverage, mutants         17 of 17; 98.2% lines, 96.6% branches; 26 of 30, 19 of 20
   gatesim                          24 of 24
   ================================ ==================================================

The run was stopped after sign-off, before the own checks and the hand-off
views, and the ECO stage was run again with both fixes.

4 ECO stage again: clean-941de92
================================

The clone was brought forward to 941de92 (pins-changed nets and incremental
global routing in the ECO), and ``make signoff`` ran again from the ECO
stage; every earlier stage kept its content stamp. The repair was the same
(351 hold buffers); one more net, ``net15526``, lost its wires because its
pins had changed. Incremental global routing did not shorten the detailed
route: 1,027 violations after its first iteration, 0 after the fourth, 2,966
s for the stage. The database read setup +18.60 ps and hold +11.33 ps on the
ECO's own extraction.

Sign-off ended in SIGNOFF FAIL with 25 checks passed: the open net is gone
(parasitics 3 of 3), while routing (29,435 LEF rule markers: minimum area
24,120 on M2 to M6, corner spacing 5,302 on M2 to M7, end of line and
spacing 13), DRC (18,156 deck markers, nearly the same places as before) and
the eight GDS shapes remained. Sign-off notes that no wire has a patch.

The cause is the order in the ECO script, not the global route. The ECO
wrote its database after ``extract_parasitics``, which orders the wires again
and drops the detailed router's patch shapes. Extraction alone, on the
routed database of this run, took the DEF's patch rectangles from 117,950
to 6. clean-9024483 passed routing and DRC because its ECO wrote the routed
database unchanged, without extracting in that session. Since 481ec56 the
ECO writes the database before extraction. It is not yet through a whole
run, and it is not shown that it also removes the eight missing GDS shapes,
which appeared only on the two databases written after extraction.

.. table:: Sign-off figures of clean-941de92

   ================================ ==================================================
   Figure                           Value
   ================================ ==================================================
   setup, worst                     +29.5 ps at SS, +148.4 ps at TT
   hold, worst                      +4.9 ps at FF, +11.2 ps at SS
   clock pin slew at TT             40.5 ps, limit 60 ps
   port register skew               25.7 ps, limit 53.3 ps
   clock skew (sign-off figure)     52.9 ps
   IR drop                          0.86% (6.05 mV), limit 2.4%
   power, workload at TT            33.59 mW
   routing, DRC deck, LVS           29,435 markers, 18,156 markers, 6 of 7
   ================================ ==================================================

The own checks ran on the final database of clean-941de92 and passed: scan
shift through all 32 chains (508 cycles), MBIST from the TAP and APB on all
ten macros with the stuck cell on ``u_data_mem2`` showing on its bit, the
four-state reset check (8 control outputs known 200 cycles after reset), and
the layout figures (85 of 85 floorplan checks, utilization 46.41%, SLVT
share 7.5%, M7 free tracks 33.5%, chains of 245 to 246, 7,844 of 7,844 scan
flops in their chains, own port skew 41.6 ps against 53.3 ps). With the
macro clock pins, ``clk`` spreads over 64.5 ps at SS (243.9 to 308.4 ps).
The hand-off views were not built: the run was stopped before them.

