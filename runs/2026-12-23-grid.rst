.. ----------------------------------------------------------------------------
.. 2026-12-23-grid.rst -- power grid density and bump offset
.. ----------------------------------------------------------------------------

=====================================
Run record: power grid and bump offset
=====================================

1 Setting
=========

The bump model is a checkerboard on a 50 um pitch with 16 um pads. Drop was
read with the flow's own grid analysis (``analyze_power_grid`` with a
voltage-source file of the bumps, ``scripts/bump_sources.tcl``) on the placed
database of 9fb239b (run place-b6), with the grid rebuilt by ``pdngen`` for
each variant. Instance power is OpenROAD's default-activity estimate
(56 mW at 937.5 MHz), not the workload's, and the macros carry their kit
views' power, so these figures rank grids and offsets and are not the
sign-off figure.

2 Grid density
==============

The first grid followed the platform: M5 and M6 straps every 5.4 um, M8 and
M9 straps of 1.6 um every 10.8 um. At bump offset (0, 0) the worst node was
the ``VDD`` pin of ``u_heap_mem0`` in the north-east corner, 70 um from the
nearest ``VDD`` bump.

.. table:: Worst drop at bump offset (0, 0), parity 0
   :widths: 50 25 25

   ============================================== ============ ===========
   Grid                                           Std cells    Worst
   ============================================== ============ ===========
   platform densities, pads wholly on the die     7.0%         9.6%
   platform densities, pad centre on the die      --           6.8%
   M8/M9 2.0 um every 5.4 um                      2.7%         5.4%
   as above, M5/M6 every 2.7 um                   1.9%         3.0%
   ============================================== ============ ===========

A bump whose centre lies on the die is counted, since its pad covers the
block's straps up to the edge. PDN-0107 limits M8 and M9 straps to 2.0 um,
so the mesh was made denser rather than wider. Most of the gain came from
the M5 and M6 straps, which carry the current from the mesh down to the M4
pins of the macros and to the rails. The flow took the last grid.

3 Bump offset
=============

Eight offsets were evaluated on the last grid, two steps in each direction
and both colourings of the checkerboard, by ``make bump-sources`` on the
placed database of a8c5647 (run place-a8c5647), whose default-activity
estimate is 79.2 mW, so these drops are higher than those of section 2 for
the same grid.

.. table:: Worst drop by bump offset
   :widths: 12 14 14 20 20 20

   ====== ======== ======== ============ ============ ==============
   Parity x (um)   y (um)   VDD bumps    VSS bumps    Worst drop
   ====== ======== ======== ============ ============ ==============
   0      0.0      0.0      10           10           3.094%
   0      0.0      25.0     8            8            3.232%
   0      25.0     0.0      8            7            3.056%
   0      25.0     25.0     6            6            3.541%
   1      0.0      0.0      10           10           3.106%
   1      0.0      25.0     8            8            3.284%
   1      25.0     0.0      7            8            3.122%
   1      25.0     25.0     6            6            3.469%
   ====== ======== ======== ============ ============ ==============

The worst offset, (25, 25) with parity 0, is kept, and its feed points (the
M9 straps of each rail under each pad) are in ``signoff/bsd_slice_power.toml``.

4 Open
======

At this estimate the kept offset is 1.1 points over the 2.4% limit. The
sign-off figure at the workload's power, with the macros at their budgets,
decides whether the grid must go further. A denser macro grid over the east
heap macros is the next step if it does.
