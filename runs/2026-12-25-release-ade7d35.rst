.. ----------------------------------------------------------------------------
.. 2026-12-25-release-ade7d35.rst -- layout and sign-off of the RTL changes
.. ----------------------------------------------------------------------------

==================================================
Run record: layout and sign-off of release-ade7d35
==================================================

1 The run
=========

Run release-ade7d35 lays out the RTL of a377fd2 (resets, crossings, TAP
update edge and MBIST quiesce). It is one ``make signoff`` started at 11:36
UTC in a fresh clone of 968f5f0 whose ``build/`` began empty, at 12 threads.
Its ECO stage failed twice and was mended twice (section 2), and the clone
was brought forward to ebdae87 and then ade7d35 before the stage was run
again. Those commits change only ``flow/eco.tcl``, ``flow/eco_route.tcl``
and ``flow/flow.mk``, so every earlier stage kept its content stamp and was
not run again. The stage times are given in the table below.

.. table:: Stage times of release-ade7d35 against release-bf97883

   ====================== ================= =================
   Stage                  release-ade7d35   release-bf97883
                          (s, 12 threads)   (s, 8 threads)
   ====================== ================= =================
   synthesis              114               191
   floorplan              75                163
   global placement       299               588
   placement and repair   399               723
   clock tree             776               2,039
   global route           292               590
   detailed route         1,862             5,337
   ECO (third attempt)    1,923             3,445
   final                  271               785
   ====================== ================= =================

Detailed routing peaked at 30.4 GB and ended with 0 violations after six
iterations. The tree step inserted 2,387 hold buffers and global routing
109, with no setup or hold endpoint below 0 at global routing (setup
+9.75 ps, hold +9.78 ps on the flow's constraints).

2 ECO
=====

The extraction of the routed database read setup +42.02 ps and hold
-8.16 ps on the flow's constraints. The repair inserted 3 buffers for 2
slew violations and 325 hold buffers for 371 endpoints, and 1,275 nets were
rerouted. In all three attempts the detailed router then stopped about ten
minutes in, in its first optimization iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_frame.top_heap\[17\]$_DFFE_PP_/SE does not have access point

- At 968f5f0 the stage stopped with FLW-0993. The error caught in Tcl holds
  only "DRT-1231", so no pin was found and the nets were never released.
- At ebdae87 the router's output was copied to a file and the pin read
  from it (net17510, a 41-pin branch of the ``scan_en`` tree). The retry
  called ``detailed_route`` again in the same session, which kept the state
  of the stop: 64 iterations without work at 1,254 violations. The stage
  wrote that database and its extraction (setup +41.26, hold +8.25 ps), and
  the run was stopped at the final report.
- At ade7d35 each try of the detailed router runs in a process of its own.
  Try 1 stopped as before and released net17510. Try 2 routed the database
  clean (1,655, 83, 71 and then 0 violations, 15 min 49 s, peak 30.1 GB),
  and its extraction read setup +41.26 ps and hold +8.25 ps, so no second
  pass ran.

3 Sign-off
==========

Sign-off gave SIGNOFF FAIL with 26 checks passed and ``slack`` failed on
one item, the pending row of the earlier miss:

.. code-block:: text

   FAIL  slack        84 of 85 items passed, 226 s
           fail pending/*: nothing fails under the pending row bsd_slice:slack: remove the row

Every timing item of ``slack`` passed. The row was removed (section 4).
The figures are given in the table below.

.. table:: Sign-off figures of release-ade7d35

   ============================== ===================== ===================== =====================
   Figure                         release-f06b3c3       release-bf97883       release-ade7d35
   ============================== ===================== ===================== =====================
   setup, SS                      +29.5 ps              +22.8 ps              +38.0 ps
   hold, FF                       +4.9 ps               -0.36 ps              +9.9 ps
   hold, SS                       +11.2 ps              +18.0 ps              +17.3 ps
   clock skew (sign-off's)        52.9 ps               56.7 ps               44.4 ps
   clock pin slew, TT             40.5 ps               46.6 ps               38.4 ps
   port skew                      25.7 ps               42.2 ps               32.2 ps
   IR drop, VDD                   0.86% at 33.59 mW     0.865% at 33.14 mW    0.866% at 33.41 mW
   cell area                      8,419.8 um2           8,415.7 um2           8,407.2 um2
   synthesized cells              62,563                not read              61,600
   ============================== ===================== ===================== =====================

Release-f06b3c3 was timed under older constraints (README). The hold
figure is the same in all four modes at FF. Routing, DRC (0 judged
markers), LVS, crossings (14 of 14), the bench (17 of 17), gate-level
simulation (24 of 24), coverage and mutants (27 of 30, 19 of 20 with the
bench of the run's commit) passed.

4 Release bars
==============

``signoff run signoff/bsd_slice.toml --release --out
build/signoff/release`` on the same build, with the row removed, gave
SIGNOFF PASS with 28 checks passed (lock, frozen, antenna, rebuilt, levels
and faults not applicable; the clone has no lock folder beside it), and
``record`` compared 20 figures with ``runs/signoff.csv`` as the run's
``--record`` had written it. That run still listed the two own rows of the
pending list, which sign-off does not judge. A second ``--release`` run
with the list empty, as in the tagged commit, also gave SIGNOFF PASS with
28 checks passed. A plain sign-off run started beside them, to give the
hand-off manifest a passing verdict, was stopped before its end to leave
the cores to CI, so the manifest keeps the plain run's FAIL.

5 Own checks and hand-off views
===============================

The own checks of ``make signoff`` passed on the final database, as given
in the table below.

.. table:: Own checks of release-ade7d35

   ====================== ========================================================
   Check                  Result
   ====================== ========================================================
   scan shift             32 chains, 508 cycles, PASS (85 s)
   MBIST                  done 17,610 ``clk`` after the falling TCK edge in
                          Update-DR (start 6, collar select 17,604); a stuck
                          cell of ``u_data_mem2`` shows on exactly its bit
   reset X                8 control outputs known 200 ``clk`` cycles after reset
   layout figures         85 of 85 floorplan checks, utilization 46.32%, SLVT
                          6.3%, M7 free tracks 33.5%, 7,848 scan flops in 32
                          chains of 245 to 246, port-path register skew 36.4 ps
                          against 53.3 ps
   clock report           registers over 43.8, 44.5 and 48.9 ps at SS, TT and
                          FF against 53 ps; macro pins within 17.1 ps of the mean
                          register arrival; register clock-pin slew 38.4 ps at TT
   ``scan_en`` in shift   setup slack 3,269.0 ps (SS), hold slack 44.6 ps (FF),
                          tester gap 6.73 ns
   ====================== ========================================================

The register spread, missed by 4 to 8 ps in release-bf97883 after three
attempts on the tree, is met here without a change to the tree step since
e6b8ef4. The placement of the changed RTL differs, and no cause was
isolated, so the margin (4.1 ps at FF) rests on this one layout.

The hand-off views were built and checked: ports of the abstract and the
three models (6 of 6), the Liberty models against the flat block at SS, FF
and TT (worst clock-to-output 0.80 ps at ``prd_req_data[32]`` against
3.71 ps, every setup, hold and insertion arc within 0.01 ps), the twelve
SDCs stand alone and give the flow's slacks (``func`` SS setup 37.98 ps,
FF hold 9.87 ps), and the chain definition holds 32 chains with 7,848 scan
flops and one lockup latch. The manifest records the sign-off verdict that
stood when it was written, the plain run's FAIL (section 4).

6 Not checked
=============

``make macro-whatif``, ``make hold-compare`` and ``make bump-sweep`` were
not run on this build. No second build of ade7d35 was made.
