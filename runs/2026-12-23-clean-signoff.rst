.. ----------------------------------------------------------------------------
.. 2026-12-23-clean-signoff.rst -- whole run on the forced-commit RTL
.. ----------------------------------------------------------------------------

==================================================
Run record: whole run on the forced-commit RTL
==================================================

1 Run
=====

Run clean-9024483 is ``make signoff`` in a fresh clone, with ``build/`` empty
at the start. The clone was made at d1edefc and brought forward twice while
the run went on, each time before the stage that the new commit changed:
to 899e970 (clock tree buffers moved across macros) before the tree step,
and to 9024483 (the ECO stage passes a clean database through) after the
first ECO attempt had stopped. Every stage ran once, from the committed
content of its inputs, and the content stamps of 9024483 match every stage,
so the run is that commit's. Nothing else in the flow or the sign-off
configuration differs.

.. table:: Stage times at 8 threads

   ====================== ============ ========================================
   Stage                  Time (s)     Note
   ====================== ============ ========================================
   synthesis              200          62,099 cells
   floorplan              136
   global placement       491          scan stitching and port buffers
   placement and repair   647
   clock tree             917          6 tree buffers moved, 2,130 hold buffers
   global route           385          0 overflow, 28.3% of resources
   detailed route         5,316        16,482 after the first iteration, 0 after the sixth
   ECO                    255          no repair needed (second attempt)
   finishing and GDS      436
   sign-off               1,684
   ====================== ============ ========================================

The first ECO attempt repaired hold to its 12 ps margin (107 hold buffers,
578 cells changed, 1,205 nets rerouted). Its detailed route stopped ten
minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_trie.u_label_queue.write_pointer\[3\]$_SDFFE_PN0P_/SE does not have access point

The routed database already met setup (+9.82 ps) and hold (+0.36 ps) on its
own extraction, with no slew or capacitance violation, so the ECO stage now
passes such a database through unchanged and repairs only when something
fails. The stop of the router on an untouched pin is open for the case where
a repair is needed.

2 Verdict
=========

The run ended in SIGNOFF FAIL with 23 checks passed. Slack, electrical and
record failed only because their pending rows no longer had anything under
them, and those rows are removed.

.. table:: Failed and open checks of clean-9024483

   =========== ========================================== ==========================================
   Check       Figure                                     Cause and fix
   =========== ========================================== ==========================================
   rtl         60 of 7,962 registers unequal, all in      Synthesis recoded the TAP state one-hot
               ``u_tap``                                  (``u_tap.state[0]`` to ``[15]``). The
                                                          state keeps its encoding since d2cf4f4,
                                                          not yet through a whole run.
   structure   one latch not listed, ``scan_lockup_0``    The lockup latch of chain 30 is listed
                                                          under ``[[allow]]`` since 5d82196.
   clocks      62.2 ps at TT against 60 ps on             One leaf of the ``u_ingress`` gated tree.
               ``u_ingress.beat_score[21]/CLK``, 1 of     The flop and one other hang on a trunk net
               7,888 pins                                 of the ``u_ingress`` beat gate's tree, 35
                                                          um from its BUFx16f, not on a leaf. Open,
                                                          pending.
   =========== ========================================== ==========================================

3 Figures
=========

The sign-off figures of the run are given in the table below.

.. table:: Sign-off figures of clean-9024483

   ================================ ==================================================
   Figure                           Value
   ================================ ==================================================
   setup, worst                     +9.8 ps at SS, ``func``, ``capture``, ``mbist``
   hold, worst                      +2.8 ps at FF (``u_trie_mem1`` write enable)
   clock pin slew at TT             62.2 ps on one pin, limit 60 ps
   port register skew, ``clk``      22.0 ps at SS, limit 53.3 ps
   IR drop                          0.86% VDD, 0.74% VSS, limit 2.4%
   power, workload at TT            33.35 mW
   routing, DRC deck, LVS           0, 0, 7 of 7
   cell area                        8,309.7 um2 (46.2% utilization of the core)
   ================================ ==================================================

The project's own checks on the final database passed: scan shift through
all 32 chains, MBIST from the TAP and APB on all ten macros, the four-state
reset check, and the layout figures (85 of 85 floorplan checks, utilization
46.23%, SLVT share 5.7%, M7 free tracks 33.5%, chains of 243 to 244). The
``clk`` register arrivals spread over 58.4 ps with extracted parasitics
(239.6 to 298.0 ps), above the 53 ps target of the specification, section
6.4, and the port registers over 38.5 ps against 53.3 ps.

4 Hand-off views
================

``make handoff`` stopped at first on the chain definition, because repair
had resized the lockup latch to ``DLLx2``. The check accepts a resized latch
as it does a resized scan flop since 1c8d159, and ``make handoff`` was run
again on the same database at that commit. Every view was then built and
checked. The Liberty models matched the flat block at SS, TT and FF within
their tolerance, the largest difference being 0.86 ps of clock-to-output on
``prd_req_data[32]`` at SS, and each mode's SDC read alone gave the flow's
figures. The hand-off STA loads both corners in one session and reads a
fast-corner hold slack of -0.53 ps in ``func``, ``capture`` and ``shift``,
where sign-off, one corner a session, reads +2.8 ps at FF. The hand-off
check compares against the flow's figure, so it passes, but the two tools'
fast-corner hold differs by 3.3 ps.

The routed clock figures of ``make clock-report`` are in the integration
notes. With the macro clock pins, ``clk`` spreads over 74.3 ps at SS, and the
earliest macro pin comes 35 ps before the mean arrival of 258.9 ps, outside
the 27 ps of the specification, section 6.4.
