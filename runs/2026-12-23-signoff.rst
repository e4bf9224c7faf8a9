.. ----------------------------------------------------------------------------
.. 2026-12-23-signoff.rst -- first routed layout and whole sign-off
.. ----------------------------------------------------------------------------

==================================================
Run record: first routed layout and whole sign-off
==================================================

1 Runs
======

Run full-a8c5647 took the flow of a8c5647 from synthesis to GDS in
``build/flow`` (``make place``, then ``make final``). Run signoff-927f2b9 is
``signoff run signoff/bsd_slice.toml`` on that layout with the sign-off
configuration of 927f2b9, followed by ``make checks``.

.. table:: Stage times at 8 threads
   :widths: 30 20 50

   ====================== ============ ====================================
   Stage                  Time (s)     Note
   ====================== ============ ====================================
   synthesis              171          from an earlier run, inputs unchanged
   floorplan              134
   global placement       589          with scan stitching
   placement and repair   553
   clock tree             427
   global route           730          0 overflow, 21.5% of resources
   detailed route         6,067        0 violations after 6 iterations
   finishing and GDS      447
   sign-off               2,290
   ====================== ============ ====================================

Detailed routing began with 20,098 violations, mostly end-of-line keep-out
and spacing on M2 and M3 at pin access, and took five iterations to reach
none. A routing trial on an earlier database failed twice in the decap step
before it (DPL-0002, DPL-0050), which a8c5647 fixed.

2 Verdict
=========

The run ended in SIGNOFF FAIL, with 23 checks passed. The failures are listed
below with their cause and the fix that followed.

.. table:: Failed checks of signoff-927f2b9
   :widths: 16 40 44

   =========== ========================================== ==========================================
   Check       Figure                                     Cause and fix
   =========== ========================================== ==========================================
   slack       setup func/capture SS -18.4 ps, 5          three HB4 hold cells on each path into
               endpoints at ``u_heap_mem0`` write data    ``u_heap_mem0``, whose clock pin hung on a
                                                          loaded leaf (see clocks); fix in the tree
   slack       hold func/capture/mbist SS -1.5 ps,        ``scan_in[22]`` meets an SI pin with no
               2 endpoints                                buffer; 3b359c7 buffers every scan input
   slack       hold shift -118.7 ps SS, 22 endpoints      functional crossing paths between clk and
                                                          apb_pclk timed as synchronous in shift;
                                                          3b359c7 keeps the clocks apart there
   clocks      clock pin slew 100.5 ps at TT (limit 60),  leaf ``clknet_leaf_102_clk_regs`` carries
               20 pins                                    16 flops and three macro clock pins over
                                                          37 um; the macros now get a buffer each
   electrical  one pin slew 0.3255 ns at SS (limit 0.32)  to be repaired in the next run
   electrical  8 ports meet logic with no buffer          scan inputs, as above
   crossings   3 unlisted crossings, 1 unmatched entry    the synchronized resets are named
                                                          ``u_core_reset.rst_n``; fixed in 3b359c7
                                                          (crossings 12 of 12 on the same layout)
   exceptions  2 of 15 without a reason                   the shift mode's case analysis
   record      no row in runs/signoff.csv                 the next sign-off run records with
                                                          ``--record``
   =========== ========================================== ==========================================

The worst setup path of the ``func`` mode at SS, shortened::

   Startpoint: u_frame.pass_index[0]$_SDFFE_PN0P_ (clk)
   Endpoint:   u_heap_mem0.u_macro (clk)
       0.2956 ^ u_frame.pass_index[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
       0.9984 v hold17361/Y (HB4xp67_ASAP7_75t_L)
       1.1161 v hold17362/Y (HB4xp67_ASAP7_75t_L)
       1.3304 v hold17363/Y (HB4xp67_ASAP7_75t_L)
       1.3392 v u_heap_mem0.u_macro/wdata_in[56] (fakeregfile_64x64)
      19   90.1790   0.1102   clkbuf_leaf_102_clk_regs/Y (BUFx12f_ASAP7_75t_L)
       1.3876 ^ u_heap_mem0.u_macro/wclk (fakeregfile_64x64)
      -0.0184   slack (VIOLATED)

The worst hold path of the ``shift`` mode at SS::

   Startpoint: u_apb.u_status_cdc.acknowledge$_SDFFE_PN0P_ (apb_pclk)
   Endpoint:   u_apb.u_status_cdc.u_acknowledge_sync.sync_stage1[0]$_SDFF_PN0_ (clk)
       0.1053 ^ .../acknowledge$_SDFFE_PN0P_/CLK
       0.1851 v .../sync_stage1[0]$_SDFF_PN0_/D
       0.2922 ^ .../sync_stage1[0]$_SDFF_PN0_/CLK
      -0.1187   slack (VIOLATED)

3 Figures
=========

.. table:: Main figures of signoff-927f2b9
   :widths: 50 50

   ==================================== ==============================
   Figure                               Value
   ==================================== ==============================
   setup slack, func SS / TT / FF       -18.4 / +157.6 / +219.4 ps
   setup slack, mbist SS                +23.8 ps
   hold slack, func SS / TT / FF        -1.5 / +8.4 / +2.7 ps
   clock latency (mean, clk, SS)        267.4 ps
   clock skew (clk)                     81.7 ps
   port skew                            36.8 ps
   power at the workload                35.06 mW (macros 12.84)
   static IR drop                       0.87% (6.1 mV)
   router and DRC deck violations       0 and 0
   LVS (metal and vias to cell pins)    7 of 7
   gate-level simulation                24 of 24
   die area                             31,943 um2
   cell area                            8,715.7 um2
   wire length                          447,174 um (M7 1,490)
   ==================================== ==============================

The static drop read by sign-off at the workload's power is 0.87%, a quarter
of the grid analysis's 3.5% at its default activity, which leaves the 2.4%
limit with margin.

4 Own checks
============

``make checks`` on the final database: scan shift through all 32 chains
passes (172 s), MBIST passes on all ten macros on the TAP and on APB
(488 s), the four-state reset check passes (40 s). The layout figures pass
except the port-register skew of ``clk``, which the project's own script
reads as 58.6 ps against 53.3 ps (5% of the period), where sign-off reads a
port skew of 36.8 ps and passes. The two measure different register sets,
and the script's set is the wider one.

5 Clean checkout
================

Run clean-927f2b9 was ``make signoff`` in a fresh clone of 927f2b9 with an
empty build folder. It rebuilt every stage (detailed route 7,677 s, with
another flow running beside it for the first hour) and ran the whole
sign-off, then ``make checks`` and ``make handoff``, whose port checks
passed 6 of 6. The make ended with an error, as it must while sign-off
fails. The verdict was SIGNOFF FAIL with 24 checks passed and crossings,
slack, clocks, electrical and record failed.

.. table:: signoff-927f2b9 against clean-927f2b9
   :widths: 40 30 30

   ================================== ================ ================
   Figure                             signoff-927f2b9  clean-927f2b9
   ================================== ================ ================
   setup slack, func SS               -18.4 ps         -24.1 ps
   hold slack, shift SS               -118.7 ps        -119.6 ps
   hold slack, func FF                +2.7 ps          -10.5 ps
   clock pin slew at TT               100.5 ps         121.2 ps
   port skew                          36.8 ps          36.9 ps
   static IR drop                     0.87%            0.87%
   power                              35.06 mW         35.05 mW
   router and DRC deck violations     0 and 0          0 and 0
   own port-register skew             58.6 ps          58.5 ps
   ================================== ================ ================

The two layouts are not identical: detailed routing began with 20,098 and
20,132 violations. Exceptions passed in the clean run with the shift mode's
original comments, so the earlier failure of that check most likely came
from the file being edited while the first run read it.
