.. ----------------------------------------------------------------------------
.. 2026-12-24-release-1.1.rst -- release run of 1.1 from an empty build
.. ----------------------------------------------------------------------------

==================================
Run record: release 1.1
==================================

1 The run
=========

Run release-bf97883 is one ``make signoff`` in a fresh clone of bf97883
whose ``build/`` began empty, started at 20:08 UTC with nothing large
beside it during detailed routing. Sign-off ran from 00:00 to 00:46 UTC. The stages took the times below (the
flow's content stamps, ``build/flow/stamps/*.time``).

.. table:: Stage times of release-bf97883 against release 1.0

   ====================== ============ ================================
   Stage                  Time (s)     Release 1.0 (fresh clone, min)
   ====================== ============ ================================
   synthesis              191          synthesis to global route 41
   floorplan              163
   global placement       588
   placement and repair   723
   clock tree             2,039
   global route           590
   detailed route         5,337        93
   ECO                    3,445   56
   final                  785
   ====================== ============ ================================

2 Sign-off
==========

Sign-off gave SIGNOFF FAIL with 26 checks passed and one failed, ``slack``
(81 of 84 items):

.. code-block:: text

   FAIL  slack        81 of 84 items passed, 862 s
           fail hold/func/FF: -0.000362 ns (at least 0), u_cache.data_wdata[118]$_DFF_P_/QN to u_data_mem0.u_macro/wd_in[118]; 1 of 16658 endpoints miss, by 0.000362 ns in all
           fail hold/shift/FF: -0.000362 ns (at least 0), ...
           fail hold/capture/FF: -0.000362 ns (at least 0), ...
   SIGNOFF FAIL bsd_slice (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Routing, DRC and LVS passed (0 router and 0 deck violations), and so did
every other check. The release bars (``signoff run --release``) were not
run on a failed build. ``runs/signoff.csv``, which the run's ``--record``
rewrote in its clone, is left at the figures of release 1.0.

.. table:: Sign-off figures of release-bf97883 against release 1.0

   ============================== ===================== =====================
   Figure                         release-f06b3c3       release-bf97883
   ============================== ===================== =====================
   setup, SS                      +29.5 ps              +22.8 ps
   hold, FF                       +4.9 ps               -0.36 ps (mbist +10.7)
   hold, SS                       +11.2 ps              +18.0 ps
   clock skew (sign-off's)        52.9 ps               56.7 ps
   clock pin slew, TT             40.5 ps               46.6 ps
   port skew                      25.7 ps               42.2 ps
   IR drop, VDD                   0.86% at 33.59 mW     0.865% at 33.14 mW
   cell area                      8,419.8 um2           8,415.7 um2
   ============================== ===================== =====================

The failing endpoint read -0.30 ps at FF already on the routed database
before the ECO (section 3). The ECO's repair ended at +12 ps, its margin,
on its own view, in which every net that it changes is estimated from
placement. After its reroute its own extraction read -0.36 ps on this
path, the figure of sign-off, so its view of the path was at least 12 ps
optimistic and a single pass could not see it. The path runs through
``hold19921``, a BUFx2 that was already in the routed database.

The own checks of ``make signoff`` ran in part before the build was
stopped: scan shift (241 s), MBIST (680 s) and reset X (45 s) passed, and
the layout figures failed one item, the register skew on ``clk`` port paths
(56.9 ps against 53.3 ps; 41.6 ps in release 1.0, and sign-off's own port
skew figure, 42.2 ps, passed). The hand-off views were not built.

3 Hold before the ECO
=====================

The routed database read, on the ECO's own extraction with SS and FF
loaded:

.. code-block:: text

   [INFO FLW-0955] ECO: setup 22.91 ps, hold -8.47 ps, 3 slew and 0 capacitance violations before repair
   [INFO RSZ-0046] Found 656 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 127 hold buffers.
   [INFO FLW-0952] ECO: 2321 nets rerouted, of 1208 new, resized or moved cells and 0 nets whose pins changed.

.. table:: ECO of release-bf97883 against release 1.0

   ============================== ===================== =====================
   Figure                         release 1.0           release-bf97883
   ============================== ===================== =====================
   setup before the ECO, SS       +3.77 ps              +22.91 ps
   hold before the ECO, FF        -11.56 ps             -8.47 ps
   worst hold endpoint            ``u_data_mem0``       ``u_cache.data_wdata[137]``
                                                        from ``prd_fill_data[137]``
   hold buffers                   351                   127
   nets rerouted                  1,120                 2,321
   stage time                     2,904 s               3,445 s
   ============================== ===================== =====================

``make hold-compare`` split the 885 worst hold paths at FF of the routed
database (its extraction ``5_eco_before.spef``, one corner per session,
constraints read afresh) into their parts and read the same endpoints on
the global routes, once with the SDC that the global-route stage wrote (the
flow's view, which its repair met with 10 ps of margin) and once with the
constraints read afresh:

.. table:: Hold at FF, 885 worst endpoints of the routed database

   ========================================== ========== =========== ===============
   Source                                     Worst (ps) Below 0     Below 10 ps
   ========================================== ========== =========== ===============
   global routes, SDC of the stage            +9.95      0           0
   global routes, constraints read afresh     -8.77      89          107
   routed and extracted, read afresh          -5.77      14          272
   ========================================== ========== =========== ===============

The paths fall into three groups, given in the table below with the mean
change of each part from the flow's view to the extraction, in ps. A
positive change of a clock or check part and a negative change of a data
part cost hold slack.

.. table:: Hold at FF by group, extraction less the flow's global-route view

   ============== ======= ======== ========= ============ ============ ============ ============ ===========
   Group          Paths   Below 0  Below 10  Slack        Launch       Data         Capture      Capture
                                                          clock        cells        clock cells  clock wires
   ============== ======= ======== ========= ============ ============ ============ ============ ===========
   macro inputs   129     1        118       -13.4        -22.8        -4.5         -14.6        +0.1
   input ports    147     13       103       -10.5        -27.7        -2.1         -15.4        -4.8
   registers      600     0        51        -1.3         -13.3        -1.3         -11.7        -2.8
   ============== ======= ======== ========= ============ ============ ============ ============ ===========

The extraction makes the clock tree 12 to 16 ps faster at FF, mostly in its
buffers, whose load the global-route estimate overstates. On a
register-to-register path launch and capture move together. Two groups lose
more:

- Macro inputs lose 14.3 ps (median) and up to 19.5 ps. The launching
  registers' clock gets faster in its buffers and its leaf wires, while the
  macro's clock gets faster in its buffers only: its tap wire reads the same
  (+0.1 ps). The hold buffers in these paths also get 4.5 ps faster. Of the
  118 macro endpoints below 10 ps, 91 are on ``u_data_mem3`` and 26 on
  ``u_data_mem0``, whose ``wd_in[118]`` read -0.30 ps here and failed
  sign-off.
- Input ports lose 11.5 ps (median). Their launch is the port budget, which
  counts from one reference register (section 4), and that register moves
  by its own amount, not by the capture register's.

The data wires read alike in both (within 1 ps on average), so the layer
RC of the estimate is not the cause. The 10 ps hold margin of the tree and
global-route repairs covers the registers but neither of the other groups.

4 Port budgets and the reference register
=========================================

The port budgets count from the clock pin of the register nearest the mean
clock arrival, which the constraints choose when the tree step reads them
(``at_mean_arrival`` with ``-reference_pin``). The later flow stages read
that choice back from the written SDC, while the ECO and sign-off read the
constraints afresh and choose again. On the global routes of this build the
register chosen at the tree step, ``u_frame.live_hash[125]``, is clocked at
187.9 ps (early, FF), and the one chosen afresh, ``u_frame.frame_index[2]``,
at 168.3 ps, so the flow repaired every port hold path 19.6 ps too
optimistically:

.. code-block:: text

   u_ingress.beat_data[111]$_DFF_P_/D  from jnt_lp_data[111]
     stage's SDC   slack  10.8  launch clock 156.1 + 31.8  data 55.7 + 0.6  capture clock 161.7 + 57.7
     read afresh   slack  -8.8  launch clock 147.3 + 21.0  data 55.7 + 0.6  capture clock 161.7 + 57.7

The tree step read the constraints before it sized the leaf drivers. A
trial build, dev2-bf97883, took this build's placement and ran the tree step
with the constraints read after the leaf sizing and the macro taps, just
before repair, and then global routing, both with 8 threads as the release.
It chose ``u_cache.data_wdata[308]``, and on its global routes the two
readings agree to within 5 ps:

.. table:: Tree step and global routing with the constraints read last

   ======================================= ================ ================
   Figure                                  release-bf97883  dev2-bf97883
   ======================================= ================ ================
   tree step, setup endpoints repaired     234              157
   tree step, hold buffers                 2,120            1,012
   global route, hold buffers              60               93
   hold at FF read afresh, worst           -8.77 ps         +4.99 ps
   endpoints below 0 read afresh           89               0
   ======================================= ================ ================

A third build, dev3-bf97883, added to this a hold margin at the macro clock
pins: the tree and global-route repairs read them with 18 ps of hold
uncertainty instead of 8 ps, which covers the 14.3 ps (median) and 19.5 ps
(worst) that the macro inputs lose at extraction (section 3), and the ECO
takes it out again. Its tree step inserted 897 hold buffers and its global
routing 103, with no setup violation at either, and a fresh reading of its
global routes at FF gave a worst hold of +5.30 ps with no endpoint below 0.
Both changes are on the main line after this run (e6b8ef4) and were judged
at global routing only. The shift of the clock tree between estimate and extraction
(section 3) remains, so port paths can still lose some picoseconds at
extraction.

5 Clock tree
============

``make clock-report`` on the extracted final database (``6_final.spef``,
derate taken out) gave the figures below, against the global-route
estimates of the same build read before detailed routing.

.. table:: Clock tree targets of ``clk``, release-bf97883, ps

   ================================ ============ ============ ============ ==============
   Figure                           SS           TT           FF           Target
   ================================ ============ ============ ============ ==============
   register spread, extracted       60.6         57.2         57.0         53
   register spread, global routes   60.1         58.1         58.5         53
   largest macro offset, extracted  -26.9        +24.3        +22.1        27
   largest macro offset, global     -26.1        -20.2        -17.0        27
   register clock-pin slew          57.9         46.6         41.5         60 at TT
   insertion delay, mean            268.8        204.6        169.2        --
   ================================ ============ ============ ============ ==============

Every macro clock pin now lies within 27 ps of the mean register arrival at
all three corners (1.0: -30.4 and +44.5 ps at SS), the nearest to the limit
being ``u_heap_mem0`` (-26.9 ps at SS) and ``u_data_mem3`` (+26.9 ps at
SS). The register spread still misses by 4 to 8 ps. The
earliest register is ``u_frame.stage_score[13]`` at every corner, and the
latest ``u_frame.place_label2[2]`` at SS and ``u_frame.best_context[0]``
at TT and FF. On the register spread the global-route estimate agreed with
the extraction to within 1.5 ps, although the extraction makes the whole
tree faster (section 3).

Three attempts at the register spread have now been made, each judged on
the figures above or on those of the record of 2026-12-24 on clock tree
balance:

.. table:: Attempts at the register spread of ``clk``, SS

   ================================================= ================= ==================
   Attempt                                           Estimate          Extracted
   ================================================= ================= ==================
   1.0 tree: branch buffers moved to their loads     65.6 (global,     not measured
                                                     base-eb43969)     alone
   leaves re-parented and leaf drivers sized into    60.1 (global)     60.6
   a 53 ps window (cf60224)
   macro taps moved after global routing             not kept          --
   (stopped the repair with EST-0104)
   ================================================= ================= ==================

What limits the spread is the set of late registers behind the branch
buffers that the tree builder legalized in the channel between the data
macros, which drive leaves 66 to 120 um away; neither re-parenting within a
level nor leaf sizing moves that wire delay. A branch placed beside its
loads on the far side of the macros, or a tree built per half of the core,
is the next step; neither has been tried.


6 ECO second pass
=================

The ECO stage now runs ``flow/eco.tcl`` a second time, from the first
pass's database and its extraction (``ECO_INPUT=5_route``,
``ECO_SPEF=5_eco_after.spef``), when that extraction still misses setup or
hold. Each pass writes its figures to ``5_eco_after.txt``, which the stage
reads. The second pass was run by hand on a copy of this build's ECO
database, dev4-bf97883, with the same ORFS command and 8 threads:

.. code-block:: text

   [INFO FLW-0955] ECO: setup 22.83 ps, hold -0.36 ps, 0 slew and 0 capacitance violations before repair
   [INFO RSZ-0046] Found 27 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   [INFO FLW-0952] ECO: 255 nets rerouted, of 137 new, resized or moved cells and 0 nets whose pins changed.

Its detailed route went from 241 violations after the first iteration to
0 after the sixth, and the pass took 3,583 s beside a CI run. Its own
extraction after routing then read setup +23.22 ps and hold +8.59 ps, where
the first pass had left -0.36 ps; the same extraction had read the failing
path exactly as sign-off did. This database was not taken through the
final stage or sign-off, so it is no release result. With the second pass
the ECO stage of a build like this one would take about two hours.

7 Macro what-if, bump sweep and mutant proofs
=============================================

``make macro-whatif`` on the extracted final database (322 s) left 29
paths from the trie macros' read words failing setup at SS under the kit
flop's corner ratios, the worst at -78.4 ps (``u_trie_mem1`` read bit 21 to
``u_trie_mem0`` address bit 7, +22.8 ps with the project's derates). No
macro hold path fails at FF under the ratios: the worst, the
``u_data_mem0`` path of section 2, reads +6.2 ps, because the kit flop's FF
hold ratio (0.969) is below the constraints' 1.10. The integration notes
(section 10) give the paths.

``make bump-sweep`` on the final database (484 analyses, four
single-thread sessions, about an hour beside the other jobs) put the worst
offset at (6.5, 4.2) um again: 4.363% on ``VDD`` at 92.2 mW against 3.667%
at the kept (25, 25). With the ratio of sign-off to the flow's figure at
the kept offset (0.865% against 3.667%, 0.236), the worst offset would read
about 1.03%. The power and IR drop report, section 4, includes the table.

``make scan-enable`` failed at every corner on this database with an empty
port arrival: the script read arrivals as properties before the timer had
updated them (fixed in 708d763). Run again, it gave an insertion delay of
111.4 to 2,362.5 ps at SS, a hold slack of +16.1 ps at FF in shift mode
and a tester gap of 6.56 ns from the last shift edge to the launch edge
(test document, section 3.6). The clock report, the what-if and this check
were run from the main line on this build's final database.

``make mutant-proofs`` ran on the RTL of this release in 8 min 10 s:
mutant 29 proven equivalent in 175 s, its control failed in 80 s, mutant
101 proven in 5 s, its control failed in 225 s (test document, section 5).

8 Not done
==========

- The release bars (``signoff run --release``), ``make doc-tables`` and
  the tag: sign-off failed, and ``make doc-tables`` reads only a build
  whose sign-off passed.
- A full run with the changes of sections 4 and 6 and the macro hold
  margin; they were judged at global routing (dev2 and dev3) and, for the
  second ECO pass, on a copy of this build's ECO database, which was not
  taken through the final stage or sign-off.
- The ECO's DRT-1231 handling was again not needed.

