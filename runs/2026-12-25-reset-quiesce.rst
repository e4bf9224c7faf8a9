.. ----------------------------------------------------------------------------
.. 2026-12-25-reset-quiesce.rst -- resets, start and status crossings, TAP, quiesce
.. ----------------------------------------------------------------------------

===========================================================
Run record: resets, crossings, TAP update and MBIST quiesce
===========================================================

1 Defects
=========

Five defects were seen at the ports of ``bsd_slice`` at ``BEAM_WIDTH`` 6
and 12 on the RTL of 3fe3342. Each was first reproduced by a check of the
top-level testbench, which failed as given in the table below.

.. table:: First failure of each new check on the RTL before the changes

   ============================ ===========================================================
   Check (procedure, part)      First failure at widths 6 and 12
   ============================ ===========================================================
   ``apb_ready`` ready          ``apb_pready`` is 1 while ``apb_presetn`` is low
   ``apb_ready`` read           ID read set up at the first edge after the release returned 0
   ``apb_ready`` write          SCRATCH write set up at that edge was lost
   ``start_arming`` refused     START during ``rst_n`` completed with ``apb_pslverr`` 0
   ``start_arming`` apb         START after an APB reset: ``apb_pslverr`` 0, no closing beat
                                within 2,000 ``clk``
   ``start_arming`` core        START 2.95 ``apb_pclk`` cycles after the ``rst_n`` release:
                                no state beat within 3,000 ``clk``
   ``status_copy`` apb          STATUS 0x10, then 0x00, after an APB reset alone (0x02
                                expected)
   ``status_copy`` core         CACHE_MISSES 0x27 (0x53 at width 12) after CORE_IN_RESET
                                had read 0
   ``status_copy`` tap          MBIST_STATUS 0x400 (done) after a core reset
   ``tap_update`` period        ``jnt_lp_ready`` fell 12.6, 22.1 and 50.8 ``clk`` after the
                                falling TCK edge in Update-DR at 20, 40 and 100 ns
   ``tap_update`` stopped       MBIST register 0 after 20,602 ``clk`` with TCK stopped low
   ``mbist_drain``              MBIST register 0x00020000 (running) after 19,870 ``clk``
   ============================ ===========================================================

The causes were in ``bsd_apb`` (``apb_pready`` tied to 1 while the APB
logic is held in reset for two edges; START given to a crossing that
ignores it while it arms again; the status copy cleared by the APB reset
and kept over a core reset), in ``bsd_tap`` (the instruction and the MBIST
start toggle updated on the rising edge that leaves Update-IR and
Update-DR), and in ``bsd_cache`` (the quiesce waited for a state beat that a
joint engine holding one state refused while ``jnt_lp_ready`` was held low).

2 Changes
=========

The RTL changes are a377fd2 and the tests 05570b8 (see the commit
messages). The new checks run at the end of four of the bench's twelve
runs: ``reset_apb`` (APB ready, START after an APB reset, status copy over
an APB reset), ``reset_core`` (START around the ``rst_n`` release, status
copy and MBIST_STATUS over a core reset), ``apb_tap`` (update edge at three
TCK periods and with TCK stopped) and ``mbist`` (MBIST_RUN with a fill
outstanding and a one-state joint engine). ``make reset-rules
BEAM_WIDTH=12`` runs the same checks alone at width 12, from a copy of
``bsd_slice.sv`` with the parameter's default changed in the build folder.

3 Figures
=========

.. table:: Figures after the changes (bench, unit benches and directed runs, RTL of 6eccfce)

   ======================================== ====================================
   Figure                                   Value
   ======================================== ====================================
   ``jnt_lp_ready`` fall after the falling  3.6, 3.1 and 3.9 ``clk``
   edge, TCK 20, 40 and 100 ns
   MBIST done with TCK stopped low          17,691 ``clk`` after the edge
   MBIST done, fill outstanding,            17,821 ``clk`` after the edge
   one-state engine (``mbist``)
   MBIST done, directed runs with fills     17,674 to 17,790 ``clk`` after the
   ending 66 to 182 cycles after the start  engine left IDLE
   APB wait states after ``apb_presetn``    1 to 4 for an access set up in the
                                            reset window, up to 8 for a START
   START refused (``apb_pslverr`` 1)        set up up to the second ``apb_pclk``
                                            edge after the ``rst_n`` release
   step overhead, turnaround                18 and 10 cycles, as before
   twelve bench runs (Verilator, -O1)       13.7 s wall time together
   sign-off bench (``--only bench``)        17 of 17 items, 207 s with the build
   MBIST simulation, synthesized netlist    done 17,610 ``clk`` after the falling
   (``scripts/mbist_sim.py``)               edge (start 6, collar select 17,604)
   ======================================== ====================================

The cycle counts of MBIST include the fill and the drain of an open state.
The step overhead and turnaround were read from the workload run, and
every directed run ended with complete states and four credits returned.

4 Not checked
=============

Metastability in the new synchronizers is argued in the RTL comments and
not simulated. The benches sweep the phase of the resets against the
clocks. The instruction update on the falling edge in Update-IR and the
single action of a write in a wait state do not show at the ports and are
checked by the unit benches only. The width-12 figures above come from a
build of the width-12 copy made by hand in the same way as
``tests/run_case.sh`` makes it.
