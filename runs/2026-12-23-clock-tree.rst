.. ----------------------------------------------------------------------------
.. 2026-12-23-clock-tree.rst -- clock tree design trials
.. ----------------------------------------------------------------------------

==========================================
Run record: clock tree design trials
==========================================

The first routed layout (full-a8c5647) had a clock pin slew of 100.5 ps at
TT against 60 ps, a ``clk`` skew of 81.7 ps, and setup misses at
``u_heap_mem0`` write data behind three HB4 hold cells each. Its tree was
built from BUFx12f alone with stock clustering, and the macro clock pins hung
on register leaves. Three trees were built from one placed database (commit
d9e110f's flow inputs before the stitching fix, exp clone) and compared at
the tree step with placement parasitics at SS. The first routed layout read
with its own extraction, for reference:

.. code-block:: text

   Clock clk
    234.68 source latency u_frame.live_hash[97]$_DFFE_PP_/CLK ^
   -371.53 target latency u_heap_mem0.u_macro/wclk ^

1 Trials
========

Trial a is the committed tree of 0bb3879, with a BUFx12f for each macro
tapped on the branch above the nearest register's leaf. Trial b adds the
designed tree (clusters of at most 16 registers within 24 um, BUFx8 leaves,
BUFx12f trunk, BUFx16f root, balanced levels) and moves each macro's tap up
the tree to the level nearest the mean register arrival. Trial f places each
macro's tap buffer beside the tree driver that it taps and adds a BUFx16f at
the macro's pins, and adds double spacing on the upper half of the levels.

.. table:: Tree step at SS, placement parasitics

   ================================ ============= ============= =============
   Figure                           a             b             f
   ================================ ============= ============= =============
   register arrival, min to max     278 to 408    275 to 391    275 to 373
   register arrival, 5% to 95%      --            302 to 362    302 to 351
   registers within 53.3 ps of      7,524 of      7,403 of      7,642 of
   the mean                         7,642         7,642         7,642
   macro pins against the mean      0 to +114     -4 to +25     -9 to +27
   worst clock-pin slew             112.4         88.1          88.1
   dummy loads on the register tree 280           35            35
   hold endpoints before repair     2,181         --            1,911
   hold repair within margin        no            --            yes
   hold cells after the tree step   3,162         --            2,688
   of them on paths into macros     48            --            29
   ================================ ============= ============= =============

2 Causes found
==============

In trial b the macros came within 25 ps of the mean, but 448 registers of
``u_frame`` and ``u_cache`` arrived after 360 ps. Their branch,
``clknet_3_7_0``, carried the long wires to two macro buffers placed at the
macro pins, which took 40 ps of wire delay to the next buffer. In trial f the
tap buffers stand beside the tree's drivers, so the tree nets gain only a
short stub, and the BUFx16f at the macro drives the pins (25 fF each).
The remaining late registers (123 of ``u_frame`` near the heap macros, about
371 ps) hang on one leaf-level net with 33 ps of wire delay across a sparse
area, and 58 early ones of ``u_cache`` on short branches.

3 Choice
========

Trial f's settings went into the flow (``flow/config_backend.mk``,
``flow/cts_post.tcl``). Its global routing is in the run table. Hold cells
fell from 3,162 to 2,688 (274 um2, about 3% of the cell area), but only 29
of them lie on paths into macros: the rest repair register-to-register
paths across the remaining spread of about 100 ps, so the hold cells are not
yet small. The routed figures per clock and corner come from
``make clock-report`` on the final database.
