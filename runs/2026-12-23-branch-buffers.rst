.. ----------------------------------------------------------------------------
.. 2026-12-23-branch-buffers.rst -- clock tree buffers across macros
.. ----------------------------------------------------------------------------

===============================================
Run record: clock tree buffers across macros
===============================================

The designed tree of run1 (969085d) spread the ``clk`` register arrivals over
119.5 ps at SS at the tree step, against the 53 ps skew target of the
specification, section 6.4. The late tail was one region. Its leaves lie
between the data macros and the heap macros (x 105 to 147 um, y 119 to
203 um), and their level-4 and level-5 buffers stood in the channel at
x = 68 um, on the far side of ``u_data_mem2`` and ``u_data_mem3``. The tree
builder had set the branch points on the macros, and legalization put them
at the macro's edge.

1 Tool lines
============

Leaf input arrival less the driver's output arrival, run1's ``4_cts.odb``,
placement parasitics, SS:

.. code-block:: text

   wire 71.2 ps  clkbuf_leaf_131_clk_regs  from (67.8,179.6) to (123.8,140.1) dist 95.4
   wire 70.2 ps  clkbuf_leaf_133_clk_regs  from (67.8,179.6) to (138.9,139.3) dist 111.3
   wire 68.5 ps  clkbuf_leaf_129_clk_regs  from (67.8,179.6) to (132.5,151.2) dist 93.0
   wire 54.6 ps  clkbuf_leaf_123_clk_regs  from (67.8,182.2) to (138.9,167.1) dist 86.2

2 Fix
=====

After the tree is built, ``flow/cts_post.tcl`` moves each tree buffer whose
loads' centroid lies more than 30 um away, on a line across a macro, to that
centroid, leaves first, and legalizes. The long wire is then driven once by
the buffer above instead of fanning out to every leaf. A first version moved
every buffer more than 30 um from its loads. It also moved gated branches of
``u_ingress`` that had long nets in the open, which put their wire on the
parent net and made their leaves up to 45 ps later, so the move is limited to
lines across a macro.

3 Figures
=========

Both versions were applied to run1's ``4_cts.odb`` in a scratch session and
read with placement parasitics at SS, on the 7,341 register clock pins below
BUFx8 leaves (gate and macro pins are left out, as in the specification).

.. table:: Register clock arrival at SS, tree step of run1

   ======================== ============ ============= ==============
   Figure                   run1         every buffer  across a macro
   ======================== ============ ============= ==============
   buffers moved            --           12            6
   min (ps)                 319.6        319.6         319.6
   mean (ps)                352.1        361.1         351.0
   95th percentile (ps)     396.3        393.2         383.3
   max (ps)                 439.1        430.2         399.5
   spread (ps)              119.5        110.6         79.9
   ======================== ============ ============= ==============

The spread stays above the 53 ps target. The latest leaves are now a
``u_select`` gated branch (399 ps) and the ``u_ingress`` gated branches
(389 to 393 ps), and the earliest the ``u_cache`` fill gate's leaves
(320 ps). The tree builder balances gated branches against the ungated tree
only coarsely. The routed figure comes from ``make clock-report`` on the
next whole run.
