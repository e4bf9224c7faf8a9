.. ----------------------------------------------------------------------------
.. 2026-12-23-cts.rst -- clock tree, macro clocks and hold repair
.. ----------------------------------------------------------------------------

=====================================================
Run record: clock tree, macro clocks and hold repair
=====================================================

1 First trial
=============

The first tree was built on the placed database of 9fb239b (run place-b6)
with ``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``: the twelve macro clock
pins leave ``clk`` before the tree, ``set_wire_rc -clock -layer M5`` sets the
clock wires, and after the tree each pin joins the ungated leaf net of its
nearest register before the SDC is read again and timing is repaired.

Hold repair stopped at once::

   [INFO RSZ-0046] Found 1609 endpoints with hold violations.
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_061658_/Y'.

The failing driver feeds ``u_mbist.u_select_buf``, which was dont_touch so
that the mbist mode's case analysis finds it. Hold repair cannot buffer a
net with a dont_touch load. The hook now lifts dont_touch before repair and
stops the flow if the buffer is gone afterwards. No stage after placement
removes buffers.

2 Hold buffers
==============

With the dont_touch lifted, hold repair inserted 6,725 ``BUFx2`` cells. The
violations were almost all at macro inputs (``wd_in``, ``waddr_in`` and
``addr_in``), worst -78 ps, since each fakeram input wants about 50 ps of
hold and the macros are clocked with the flops that drive them. The
platform's ``*xp*`` pattern also bars the HB delay cells. With them freed
for this repair only, the same endpoints were met with an area growth of
1.6% and a few dozen cells.

.. table:: Repair after the tree, placement parasitics, slow and fast corners
   :widths: 34 22 22 22

   ============================== ============= ============= =============
   Run                            Setup WNS     Hold WNS      Hold cells
   ============================== ============= ============= =============
   trial, BUFx2 only              +3.6 ps       +8.9 ps       6,725
   trial, HB cells freed          +1.2 ps       +9.6 ps       (area +1.6%)
   a8c5647, stitched chains       +2.2 ps       -3.2 ps       (area +2.1%)
   ============================== ============= ============= =============

3 Tree
======

At the slow corner the ``clk`` registers' latencies lie between 261 and
387 ps, most of them between 280 and 320 ps. ``report_clock_skew`` gives
229 ps for ``clk`` in a8c5647, between ``u_select.rank_valid`` and the clock
pin of the clock gate that it enables. That is the gate's own early clock,
not skew between registers. The clock pins of ``u_heap_mem0`` sit 37 um
from the nearest register and arrive at 453 ps, the latest of the tree.

4 Macro clock buffers
=====================

In the routed layout of a8c5647 the leaf that took ``u_heap_mem0`` and
``u_tag_mem`` also drove 16 flops, and its slew at the typical corner reached
100.5 ps against the 60 ps limit (run signoff-927f2b9). Each macro now gets a
``BUFx12f`` of its own at its clock pin, driven from the net that feeds the
chosen leaf buffer. On the placement of 9fb239b this moved the latest macro
clock pin from 387 ps to 367 ps and the tree's worst hold skew from -183.9 to
-163.7 ps, and hold repair grew the area by 1.3% instead of 1.6%. The change
has not yet been through routing.
