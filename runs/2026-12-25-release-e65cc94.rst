.. ----------------------------------------------------------------------------
.. 2026-12-25-release-e65cc94.rst -- second build of the released layout
.. ----------------------------------------------------------------------------

==================================================
Run record: layout and sign-off of release-e65cc94
==================================================

1 The run
=========

Run release-e65cc94 is one ``make signoff`` started at 16:19 UTC in a fresh
clone of e65cc94 whose ``build/`` began empty, at 12 threads, and ended at
18:35 UTC with exit status 0. Between ade7d35 and e65cc94 only the testbench
(4537747), the documents, the run records, the pending list and a comment
line of ``scripts/bump_sources.tcl`` and ``signoff/bsd_slice_power.toml``
changed, so it lays out the same RTL with the same flow as release-ade7d35,
this time in one pass with no stage run again. The stage times are given in
the table below.

.. table:: Stage times of release-e65cc94 against release-ade7d35

   ====================== ================= =================
   Stage                  release-e65cc94   release-ade7d35
                          (s, 12 threads)   (s, 12 threads)
   ====================== ================= =================
   synthesis              97                114
   floorplan              67                75
   global placement       395               299
   placement and repair   342               399
   clock tree             759               776
   global route           274               292
   detailed route         1,453             1,862
   ECO                    1,903             1,923
   final                  279               271
   ====================== ================= =================

A bump offset sweep (four single-thread sessions) and the macro what-if and
hold comparison ran beside it on the build of release-ade7d35 (section 5),
which explains the longer global placement.

2 Reproduction
==============

Every database of the run equals that of release-ade7d35, byte for byte:
``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb``, ``5_route_drt.odb``, ``5_eco_placed.odb``,
``5_route.odb``, ``6_final.odb`` and ``6_final.v`` (SHA-1 compared). The
ECO took the same course: setup +42.02 ps and hold -8.16 ps on the routed
database, 3 buffers for 2 slew violations and 325 hold buffers, 1,275 nets
rerouted; try 1 of the detailed router stopped with DRT-1231 on
``u_frame.top_heap[17]`` ``SE``, and try 2 routed clean, after which
extraction read setup +41.26 ps and hold +8.25 ps. Detailed routing peaked
at 29.9 GB and the ECO's second try at 30.1 GB.

``6_final.spef`` differs from that of release-ade7d35 only in its
``*DATE`` line. ``6_final.gds`` differs in 912 bytes; read record by
record, the two files hold the same 11,000,491 records once the dates of
the library and structure headers (BGNLIB, BGNSTR) are set aside. The
hand-off netlist and LEF are equal byte for byte.

3 Sign-off
==========

The plain run of ``make signoff`` (``--record``) gave SIGNOFF PASS with 27
checks passed; lock, frozen, antenna, rebuilt, levels, faults and record
were not applicable (the clone has no lock folder beside it, and record had
nothing to compare). Its 18 recorded figures left ``runs/signoff.csv``
unchanged, so every recorded figure equals that of release-ade7d35: setup
+38.0 ps at SS, hold +9.9 ps at FF, clock skew 44.4 ps, clock pin slew
38.4 ps at TT, port skew 32.2 ps, IR drop 0.866% on ``VDD`` at 33.41 mW,
cell area 8,407.2 um2 and 61,600 synthesized cells. The testbench of
e65cc94 includes the MBIST check of 4537747: mutants 28 of 30 and 19 of 20,
with survivors 7 and 30 in the whole draw and 101 in the control draw.

``signoff run signoff/bsd_slice.toml --release --out
build/signoff/release`` on the same build then gave SIGNOFF PASS with 28
checks passed (the same six not applicable), and ``record`` compared 20
figures with ``runs/signoff.csv``. In the main checkout, where the lock
folder lies beside it, ``signoff run --only lock`` passed (2 of 2).

4 Own checks and hand-off views
===============================

The own checks of ``make signoff`` passed on the final database: scan shift
(32 chains), MBIST (done 17,610 ``clk`` cycles after the falling TCK edge in
Update-DR, start 6, collar select 17,604; a stuck cell of ``u_data_mem2``
shows on exactly its bit), reset X (8 control outputs), layout figures,
clock report (registers over 43.8, 44.5 and 48.9 ps at SS, TT and FF;
macro pins within 17.1 ps of the mean) and ``scan_en`` (setup slack
3,269.0 ps at SS, hold slack 44.6 ps at FF, gap 6.73 ns).

``make handoff`` built and checked the views. The manifest names commit
e65cc94 without changes to tracked files and sign-off PASS. The Liberty
models lie within 0.80 ps of the flat block (clock to output of
``prd_req_data[32]`` at SS against a 3.71 ps limit).

``make doc-tables DOC_RUN=release-e65cc94`` then wrote the ten run tables
of the documents from this build. It first failed on the MBIST check's log,
whose line now counts from the falling TCK edge; the pattern was mended
(75a9c30).

5 Analyses of the released layout
=================================

These ran on the final database of release-ade7d35, which equals this run's
(section 2).

- ``make bump-sweep``: the worst offset is (6.5, 4.2) um, parity 0, at
  4.310% on ``VDD`` in the flow's analysis (86.9 mW), against 3.643% at the
  kept (25, 25) um; scaled by sign-off's ratio at the kept offset, about
  1.02% (power and IR drop report, section 4).
- ``make macro-whatif``: two SS setup paths fail when the macros take the
  kit's corner ratios, both from ``u_trie_mem1.u_macro/rd_out[21]`` into
  ``u_trie_mem0`` (``ce_in`` -19.3 ps, ``addr_in[7]`` -14.5 ps); no hold
  path fails at FF (integration notes, section 10).
- ``make hold-compare`` on the 490 worst FF hold endpoints of the routed
  database before the ECO: the global-route estimate read +9.78 ps with the
  stage's SDC and +7.72 ps with the constraints read afresh; the extraction
  read -6.54 ps, with 2 endpoints below 0 and 51 below 10 ps. The worst is
  ``u_trie.u_label_queue.entry[11]`` ``SI`` from ``scan_in[24]``, whose data
  wire the estimate put at 41.5 ps and the extraction at 10.9 ps. The mean
  change from estimate to extraction is -1.4 ps, most of it in the launch
  and capture clock cells (-11.4 and -11.8 ps).

6 Not checked
=============

The ECO still repairs hold that the routed database misses (-8.16 ps on the
flow's constraints); the cause of the change from global routing was not
isolated. No third build was made.
