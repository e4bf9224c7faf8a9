.. ----------------------------------------------------------------------------
.. 2026-12-24-clock-balance.rst -- clock tree balance, macro taps, scan_en
.. ----------------------------------------------------------------------------

=======================================================
Run record: clock tree balance, macro taps and scan_en
=======================================================

Release 1.0 met sign-off but not the specification's own clock tree targets
(section 6.4): ``clk`` spread over 74.9 ps at SS from the earliest early to
the latest late arrival, one macro clock pin lay 44.5 ps after the mean
register arrival, and the routed database missed hold at ``u_data_mem0`` by
11.56 ps at FF. Two builds were used here. Run base-eb43969 is the flow of
1.0 through placement, with the macro check derate of eb43969 in the
repairs of the tree and global routing. Run dev-cf60224 takes the
constraints of df8ae98 from the tree step on (its placement is that of
eb43969) and the tree and global-routing steps of cf60224. Figures are late
arrivals with the 5% derate, unless they come from the clock report, which
takes the derate out.

1 Causes of the register spread
===============================

On the tree of base-eb43969 (placement parasitics, SS) the registers spread
over 69.3 ps, 296.3 to 365.7 ps with a mean of 314.1 ps, and 550 of 7,597
lay more than 26.5 ps from the mean. The latest 122 registers hang on six
leaves of ``clkbuf_5_30__f_clk_regs``. That buffer was legalized at
(68, 179) um in the channel between ``u_data_mem1`` and ``u_data_mem2``,
and its leaves stand 70 to 120 um east across ``u_data_mem2`` and
``u_data_mem3``:

.. code-block:: text

   clkbuf_5_30__f_clk_regs   BUFx16f  at (68,179)  A 250.7 Y 280.0 loads 10
   clkbuf_leaf_137_clk_regs  BUFx8    at (143,135) A 312.5 Y 365.0 slew at A 101.3
   clkbuf_leaf_5_clk_regs    BUFx8    at (36,93)   A 261.3 Y 296.1 slew at A 21.3

The centroid of its loads lies on ``u_data_mem3``, so the existing move of
branch buffers to their loads skipped it. The other late groups are the
gated tree of ``u_select.place_clk`` (381 registers, 333 to 352 ps) and the
north-east branch under ``clkbuf_4_15_0_clk_regs``, which also stands in
that channel and drives ``clkbuf_5_31__f_clk_regs`` 66 um away. The early
mass (5% of the registers within 2 ps of the minimum) sits on short
branches in the south-west.

2 Fixes tried on the tree of base-eb43969
=========================================

Each step was applied to the tree database in a separate session and
judged with placement parasitics at SS.

.. table:: Register spread on the tree of base-eb43969, SS

   ========================================= ========== ========== =========== ==============
   Step                                      Min (ps)   Max (ps)   Spread (ps) Outside 26.5 ps
   ========================================= ========== ========== =========== ==============
   tree of base-eb43969                      296.3      365.7      69.3        550
   leaves moved to the nearest branch        296.3      351.7      55.4        567
   leaf drivers sized toward the mean,       296.3      348.2      51.9        436
   BUFx4f to BUFx16f
   leaf drivers sized into a window under    301.7      348.2      46.5        49
   the latest leaf, BUFx2 to BUFx24
   late upstream buffers sized up            no change  no change  no change   --
   ========================================= ========== ========== =========== ==============

Twelve leaves moved, all from the channel buffers of section 1. Sizing
toward the mean left the earliest leaves where they were, because a
smaller driver on a light leaf is no slower: its smaller input load speeds
the parent. Only BUFx2 and BUFx3 slow such a leaf. A first version of the
sizing read its trial arrivals without the estimated parasitics of the
resized cell's nets, which came out about 10 ps early (296.1 ps against
286.8 ps re-estimated for ``clkbuf_leaf_5_clk_regs``); the step now writes
the estimate as SPEF and reads it back before its trials. Upsizing the
buffers above the late north-east leaves did not move them: their delay is
in the 66 um wire from the channel.

3 Tree and global routing of dev-cf60224
========================================

The tree step of cf60224 moved no leaf on this placement and resized 469
leaf drivers in its first pass and 16 in its second.

.. table:: Register spread, placement parasitics

   ======================== ============ ============ ============ ============
   Tree                     SS spread    SS max       FF spread    FF max
   ======================== ============ ============ ============ ============
   base-eb43969             69.3         365.7        --           --
   dev-cf60224              56.0         358.4        42.5         202.4
   ======================== ============ ============ ============ ============

The latest registers of dev-cf60224 are again the north-east leaves under
``clkbuf_5_31__f_clk_regs`` (356 to 358 ps at SS), fed from the channel.

After global routing, a step read every macro against the mean register
arrival (327.4 ps late at SS, 176.5 ps early at FF) and tried tapping
``u_data_mem2`` again on the tree nets within two levels of its tap:

.. code-block:: text

   macro_clock_buffer_u_data_mem2_u_macro on clknet_2_3_0_clk_regs: -27.3 ps at SS, -13.0 ps at FF
     clknet_1_1_0_clk_regs: -60.2 ps at SS, -27.6 ps at FF
     clknet_4_12_0_clk_regs: +4.0 ps at SS, +6.1 ps at FF
     clknet_5_26__leaf_clk_regs: +66.8 ps at SS, +46.1 ps at FF
   macro_clock_buffer_u_data_mem2_u_macro tapped on clknet_4_12_0_clk_regs: +4.0 ps at SS, +6.1 ps at FF

The other nine macros lay between -19.8 and +15.8 ps at SS. The step could
not be kept as written. Run after the flow's global route, its repair
stopped with EST-0104 (inconsistent parasitics state); run before it, on a
trial route of its own, the flow's repair stopped the same way. Sessions on
the tree database showed the cause: reconnecting a tap buffer's input
through the database while global-route parasitics are in use leaves the
estimator in that state, and a full global route and estimate after it do
not clear it (repair_design fails after the reconnection alone, and passes
after an empty incremental route or an estimate alone; reconnecting with
the timer's connect_pin and disconnect_pin fails the same way). The retap was
therefore taken out: the step now reports the offsets on its trial route
and warns above 20 ps, and the taps stay as the tree step chose them. With
that step the global-routing stage of dev-cf60224 ran through in 631 s
and warned for ``u_data_mem2`` alone. Two earlier runs of
the step failed on a variable set inside the flow's procedure.

``make clock-report`` on the global-routed databases, with global-route
estimates and the derate taken out (the report marks every line as an
estimate), gave the figures below. The two builds differ in placement as
well, so the comparison is not of the tree steps alone.

.. table:: Clock report on global-route estimates, ps

   ============================ ============ ============ ============ ==============
   Figure                       SS           TT           FF           Target
   ============================ ============ ============ ============ ==============
   register spread, base        65.6         54.9         49.2         53
   register spread, dev         60.1         58.1         58.5         53
   largest macro offset, base   -20.8        -16.8        -14.9        27
   largest macro offset, dev    -26.1        -20.2        -17.0        27
   register clock-pin slew, dev --           43.8         --           60 at TT
   ============================ ============ ============ ============ ==============

On dev-cf60224 the spread runs from ``u_frame.live_branch[13]`` to
``u_frame.stage_context[1]`` at every corner, so the tree still misses the
register target by 5 to 7 ps on these estimates, and the sizing toward a
window read at SS did not carry to TT and FF. The latest registers are the
ones behind the channel buffers of section 1, which neither step moves.

4 Not done in this run
======================

The comparison of the global-route estimate with the extraction, which
item 2 of the review of 1.0 asks for, needs a routed database. The detailed
route of base-eb43969 was stopped in its second iteration to free memory
for that of dev-cf60224, so no routed database of either build was
extracted here. The macro offsets of 1.0 moved from within 22 ps on the
global routes to -30.4 and +44.5 ps after extraction, and the register
mean moved from about 324 ps to 264 ps, so the estimate's wire delay is
taken to be pessimistic against the extraction, most for the long tap
wires. Neither the cause nor a margin is measured yet.

5 scan_en in shift mode
=======================

With scan_en free in shift mode (eb43969), ``make scan-enable`` on the
global-routed database of base-eb43969, on a SPEF written from the
global-route estimate, read:

.. code-block:: text

   FAIL  SS  scan_en hold slack -12.2 ps in shift
   FAIL  FF  scan_en hold slack -19.3 ps in shift
   SCAN_EN corner=FF pins=7851 flops=7844 gates=7 ... setup_slack_ps=4435.5 hold_slack_ps=-19.3

The flow's constraints had false-pathed scan_en entirely, so no repair saw
this hold. They now false-path only its setup (df8ae98).

6 Estimates on base-eb43969
===========================

``make macro-whatif`` on the global-routed database of base-eb43969, with
the macro arcs and checks at the kit flop's corner ratios (SS: 1.418 delay,
1.740 setup; FF: 0.745 delay, 0.969 hold), took 264 s. 41 endpoints fail
setup at SS, all behind bit 21 of a trie macro's read word (worst -88.9 ps,
12.3 ps with the project's own derates); no hold path fails at FF. The
integration notes (section 10) give the paths.

``make bump-sweep`` on its clock tree database evaluated 242 bump offsets
per rail in four single-thread sessions (3,641 s beside other jobs). The
sweep and the single-offset script agree on the kept offset (3.645% on
``VDD``), and the two halves of each rail agree on all 400 shared offsets.

.. table:: Flow's grid analysis by offset, 88.7 mW, base-eb43969 tree

   ============================== ==================== ====================
   Offset                         VDD                  VSS
   ============================== ==================== ====================
   (25, 25) parity 0, kept        25.52 mV (3.645%)    19.24 mV (2.748%)
   (6.5, 4.2), the worst          30.32 mV (4.331%)    30.16 mV (4.309%)
   ============================== ==================== ====================

7 Bench
=======

``signoff run --only lock,design,bench,coverage,mutants`` on the bench of
7b21a63 read mutants 28 of 30 and 19 of 20 (26 and 19 before), lines
98.7% and branches 97.1%, in 12 runs. Mutant 6 survives (a status word
armed one TCK earlier, within the 16 TCK that the test document allows).
The proofs for mutants 29 and 101 were run outside the repository: the
k-induction of mutant 29 closed, the frame half of mutant 101 timed out
after 50 minutes and rests on an RTL argument.
