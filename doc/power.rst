.. ----------------------------------------------------------------------------
.. power.rst -- workload power and static IR drop for integration
.. ----------------------------------------------------------------------------

=====================================================
Beam-search decoder slice: power and static IR drop
=====================================================

1 Supply and grid
=================

The slice has one supply domain, ``VDD`` and ``VSS``, at 0.70 V in the
typical corner. Its grid runs from M1 rails to an M8 and M9 mesh whose M9
straps are the block's supply pins and are fed from the chip's bumps. The
grid is listed below, with widths and pitches in um (the pitch is that of one
rail's straps).

.. table:: Power grid
   :widths: 12 16 12 12 48

   ====== =============== ======= ======= =========================================
   Layer  Shape           Width   Pitch   Note
   ====== =============== ======= ======= =========================================
   M1     rails           0.018   0.54    cell rows
   M2     followpins      0.018   0.54    over the M1 rails
   M5     vertical straps 0.120   2.7     twice the platform's density
   M6     horiz. straps   0.288   2.7     twice the platform's density
   M7     vertical straps 0.544   10.8    cut out of the three M7 bands
   M8     horiz. straps   2.0     5.4     mesh
   M9     vertical straps 2.0     5.4     mesh and block supply pins
   M4     macro pins      --      --      joined to the M5 straps above, 2.0 um halo
   ====== =============== ======= ======= =========================================

The M7 straps are cut out of the three M7 bands, which are kept free of
straps and via stacks for the chip's north-south buses (Beam-search decoder
slice specification, section 8.3).

2 Workload power
================

2.1 Activity
------------

Power is read on the final netlist with the switching activity of a
simulation of that netlist without cell delays, running the testbench's
``+test=workload`` at a 1.066 ns ``clk`` period. The run holds two
utterances at beam width 6. The first (291 states, 19 misses) fills the
prediction cache and closes at 21,378 ns. The second (291 states) is the
measured one, from 21,818 ns to 42,848 ns, and every one of its steps is a
cache hit, so the joint link and the selector stream without a wait for a
fill. The whole run takes 43,537.87 ns and 40,842 ``clk`` cycles, and its
activity annotates 100% of the 236,457 pins (run release-e65cc94).

The share of streaming cycles is read from that activity, not from a separate
simulation. The selector's first clock gate is enabled by ``cand_valid``,
which is high in each cycle in which a beat of 16 candidates enters the
selector, and that enable is high in 91.2% of the ``clk`` cycles. The
ingress's beat gate, enabled by each accepted log-probability beat, is
enabled in 92.6%. Both shares are over the whole run, including reset,
configuration and the first utterance, because the activity is averaged over
the run. The share within the measured utterance alone was not measured.

2.2 Power by group
------------------

The sign-off power at the typical corner in mode ``func`` is 33.41 mW, the
1,454.51 nJ of the run over its 43,537.87 ns (run release-e65cc94). Each
macro is counted at its budget (2.0 mW for each ``fakeram_256x128``, 0.8 mW
for every other macro) plus the switching power of its pins. The groups are
given below.

.. include:: tables/power_groups.rst

Glitch power is left out, because the activity comes from a simulation
without cell delays.

3 Drop limit
============

The specification sets the static drop limit at 3% per rail at 1.25 times
the peak workload's power (Beam-search decoder slice specification,
section 8.4). The factor 1.25 is the margin over the measured workload. It
must cover what the estimate leaves out, among it glitch power and any macro
power above the budgets. Static drop is linear in the current for a given
grid and current distribution, so the limit is checked as 3% / 1.25 = 2.4%
per rail (16.8 mV) at the workload's own power of section 2.2.

4 Bump array and feed points
============================

The bump model is an array on a 50 um pitch with 16 um pads, ``VDD`` and
``VSS`` alternating in a checkerboard. A bump counts when its centre lies on
the die. The feed points that sign-off reads are those of the offset
(25, 25) um, parity 0. ``scripts/bump_sources.tcl`` chose it from eight
offsets (x and y of 0 or 25 um, each with both colourings of the
checkerboard) as the one of highest drop in the flow's grid analysis, on the
placed database of run place-a8c5647. That analysis runs at OpenROAD's
default activity (section 6), so its drops below rank the offsets and are
not sign-off figures. The finer sweep that follows finds worse offsets;
``make bump-sources`` writes the feed points of the sweep's worst offset,
and it has not been run for sign-off.

.. table:: Offsets evaluated, flow's grid analysis
   :widths: 12 14 14 16 16 28

   ====== ======== ======== ========== ========== ====================
   Parity x (um)   y (um)   VDD bumps  VSS bumps  Worst drop
   ====== ======== ======== ========== ========== ====================
   0      0.0      0.0      10         10         3.094%
   0      0.0      25.0     8          8          3.232%
   0      25.0     0.0      8          7          3.056%
   0      25.0     25.0     6          6          3.541%, kept
   1      0.0      0.0      10         10         3.106%
   1      0.0      25.0     8          8          3.284%
   1      25.0     0.0      7          8          3.122%
   1      25.0     25.0     6          6          3.469%
   ====== ======== ======== ========== ========== ====================

Eight slices abut along x at a 156.492 um pitch, three bump pitches and
6.492 um, so neighbouring slices see x offsets 6.492 um apart and the eight
together cover all of the pitch but 4.556 um. ``make bump-sweep`` therefore
evaluates both rails at every offset of a 5 um grid over one pitch in x and
y, with both parities, and just past the points where the east bump column
(x = 6.492 um) or the north row (y = 4.12 um) leaves the die. Its table
below comes from the final database of run release-ade7d35, at the
analysis' default activity (86.9 mW), so it ranks the offsets.

.. include:: tables/ir_offsets.rst

The worst node is a supply pin of a heap or finished-set macro at the east
edge at every offset. The worst offset, (6.5, 4.2) um, reads 4.310% on
``VDD`` against 3.643% at the kept (25, 25) on the same database. At the
kept offset sign-off of that run read 0.866% on ``VDD``, 0.238 times the
flow's figure; applied to the worst offset this factor gives about 1.02%,
below the 2.4% limit. Sign-off has been run at the kept offset only.
Because the slices cover nearly every x offset, the chip can choose only
y: a bump row within 4.12 um of the block's north edge lowers the worst of
the flow's figures over every x from 4.31% to 3.65%. Sign-off's feed points
are those of the kept offset (25, 25) um, which is not the worst offset of
the sweep.

The kept offset places the bumps below, in um from the die's lower left
corner.

.. table:: Bumps of the kept offset (25, 25), parity 0
   :widths: 12 88

   ====== ==================================================================
   Rail   Bump centres
   ====== ==================================================================
   VDD    (25, 25), (25, 125), (75, 75), (75, 175), (125, 25), (125, 125)
   VSS    (25, 75), (25, 175), (75, 25), (75, 125), (125, 75), (125, 175)
   ====== ==================================================================

Each bump feeds the M9 straps of its rail where they pass under its pad, at
the middle of each crossing, which gives 20 feed points per rail. They are
generated into ``signoff/bsd_slice_power.toml``, which sign-off reads as
ideal supplies. At this offset no bump column falls east of x = 125 um,
because the next one (175 um) lies off the die. The east strip up to the
edge at 156.5 um, where the heap and finished-set macros sit, is fed from
that column.

5 Static drop at sign-off
=========================

5.1 Drop per rail
-----------------

Sign-off reads the static drop on the routed layout of run release-e65cc94
at the power of section 2.2 and the feed points of section 4. Both rails
pass, as the table shows.

.. include:: tables/ir_rails.rst

The last column scales the drop linearly and was not run. Against the 2.4%
limit the margin is 1.53 points on ``VDD`` and 1.66 points on ``VSS``.

5.2 Worst location
------------------

On both rails the worst node is the supply pin of ``u_finished_mem.u_macro``
at (152.372, 141.168) um, at the east edge. It lies 31.8 um from the nearest
``VDD`` bump, at (125, 125), and 43.5 um from the nearest ``VSS`` bump, at
(125, 175). The worst standard-cell node is 5.78 mV on ``VDD`` (the clock
buffer ``macro_clock_driver_u_heap_mem0_u_macro`` at (144.234, 200.880) um)
and 4.03 mV on ``VSS`` (the row end at (155.196, 133.650) um). Of the
237,882 supply pins that sign-off lists, fillers and taps included, 7.4%
drop more than 3 mV on ``VDD`` and 2.1% rise more than 3 mV on ``VSS``. The
drop at each macro's supply pin is listed below (run release-e65cc94).

.. include:: tables/ir_macros.rst

The drop map shows the worst node of each 2 um square of standard cells and
each macro at its own pin.

.. figure:: ../runs/ir_drop.png
   :width: 100%

   Static drop of ``VDD`` and rise of ``VSS`` at 33.41 mW, with the feed
   points of the kept offset (run release-ade7d35, whose final database is
   the same as that of release-e65cc94)

6 Flow analysis and sign-off
============================

The flow's own grid analysis of the kept offset read 3.643% on ``VDD`` at
86.9 mW on the final database of release-ade7d35 (section 4), where sign-off
reads 0.866% at 33.41 mW. Most of the difference is power. The flow's figure
takes OpenROAD's default activity, and the macros at their kit views' power,
which gave each heap macro 5.19 mW against its 0.8 mW budget on the placed
database of run place-a8c5647. Scaled linearly to 33.41 mW the flow's figure
would be 1.40%, so a factor of 1.6 remains, which lies in how the current is
spread and fed: the flow's analysis feeds each bump as a 16 um source, while
sign-off feeds points on the M9 straps under the pad. These parts were not
separated. The flow's final-stage report of run release-e65cc94, made
without the bump feed points at the slow corner (0.63 V), reads 3.06% on
``VDD`` and 3.03% on ``VSS`` at 91.2 mW.

7 Share of the chip budget
==========================

The 3% per rail at 1.25 times the workload's power is the chip's budget from
the bumps to the cells. The block's figure counts from ideal supplies at its
feed points, so the drop of the chip's grid, bumps and package adds to it.
The table gives the block's share and what remains for the chip (run
release-e65cc94, scaled linearly).

.. include:: tables/ir_share.rst

Note that the block's own limit of 2.4% at the workload's power is the whole
budget, so a block that only meets its limit leaves nothing for the chip.
The chip's grid must be held to the remainder above, which is that of the
kept offset (25, 25) um. At the worst offset of the sweep the block takes
more, about 1.02% at the workload's power by the scaled estimate of
section 4.

8 Not measured
==============

The following was not measured:

- the sign-off drop at any bump offset other than the kept one, among them
  the sweep's worst (section 4)
- the drop at 1.25 times the power, which is scaled linearly in sections 5
  and 7
- dynamic drop and glitch power
- the drop at the slow corner at the workload's power
- the streaming share within the measured utterance alone (section 2.1)
- branch currents against an electromigration limit (the largest branch
  current written by sign-off is 2.89 mA on ``VDD`` and 1.67 mA on ``VSS``,
  run release-e65cc94)

9 Regeneration
==============

The files behind this document are made by the targets below.

.. table:: Make targets
   :widths: 24 76

   ==================== =====================================================
   Target               Result
   ==================== =====================================================
   ``bump-sweep``       the offset table of section 4, from the database
                        that ``BUMP_ODB`` names
   ``bump-sources``     the sweep, then ``signoff/bsd_slice_power.toml`` for
                        its worst offset; not run for sign-off (section 4)
   ``doc-tables``       the run tables of sections 2.2, 5 and 7 from the
                        reports of one ``make signoff`` build
   ``signoff``          the power and drop of sections 2 and 5
   ``pictures``         ``runs/ir_drop.png`` and ``runs/layout.png`` from the
                        final database and the last sign-off run on it
   ==================== =====================================================
