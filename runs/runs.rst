.. ----------------------------------------------------------------------------
.. runs.rst -- table of flow runs
.. ----------------------------------------------------------------------------

==============
Flow runs
==============

Each flow run that decided something is listed in the table below, newest
last. Slack and hold are at the slow corner, with ideal clocks and placement
wires up to placement, with the tree and placement wires after the tree, with
global-route wires after global routing, and with extracted parasitics in
every mode at sign-off, where hold is the worst of all corners. Overflow is
from global routing (a trial one before the tree), the DRC count from the
router and the sign-off deck, and area is the standard-cell area by LEF.

.. table:: Flow runs
   :widths: 16 12 9 12 12 10 10 8 11

   =============================== ========== ========= ============ ============ ========== ========== ========== ===========
   Run (record)                    Commit     Stage     WNS (ps)     TNS (ns)     Hold (ps)  Overflow   DRC        Area (um2)
   =============================== ========== ========= ============ ============ ========== ========== ========== ===========
   place-b8-scan-en (place)        7698aa6+   place     -1,338.8     -12,719      not read   not run    --         not read
   place-b6 (place)                9fb239b    place     +17.1        0            +0.03      0 (trial)  --         7,582 (B 6)
   place-stitch (below)            aa0e967+   place     -1,085.9     -70.98       -5.7       not run    --         not read
   cts-trial (cts)                 9fb239b+   cts       +1.2         0            +9.6       --         --         not read
   full-a8c5647 (signoff)          a8c5647    place     +42.3        0            +0.02      --         --         8,312
   full-a8c5647 (signoff)          a8c5647    cts       +2.2         0            -3.2       --         --         8,518
   full-a8c5647 (signoff)          a8c5647    grt       +0.9         0            +10.0      0          --         8,846
   full-a8c5647 (signoff)          a8c5647    GDS       -18.4        -0.056       -118.7     0          0 / 0      8,716
   clean-927f2b9 (signoff)         927f2b9    GDS       -24.1        -0.070       -119.6     0          0 / 0      8,716
   tree-a (clock-tree)             7001398+   cts       +4.1         0            +4.7       --         --         not read
   tree-f (clock-tree)             7001398+   cts       +9.5         0            +7.3       --         --         not read
   tree-d (clock-tree)             7001398+   grt       +0.0         0            +10.0      0          --         8,768
   tree-f (clock-tree)             7001398+   grt       +0.5         0            +9.6       0          --         8,692
   eco-a8c5647 (eco)               b0516ae    eco       +9.5         0            -11.9      --         0          not read
   run1-969085d (below)            969085d    place     +37.2        0            +0.09      --         --         8,071
   run1-969085d (below)            969085d    cts       +1.5         0            +5.3       --         --         not read
   run1-969085d (below)            969085d    grt       +1.0         0            +10.0      0          --         8,448
   clean-9024483 (clean-signoff)   9024483    place     +24.9        0            not read   --         --         8,075
   clean-9024483 (clean-signoff)   9024483    cts       +0.6         0            +7.6       --         --         not read
   clean-9024483 (clean-signoff)   9024483    grt       +0.7         0            not read   0          --         8,440
   clean-9024483 (clean-signoff)   9024483    GDS       +9.8         0            +2.8       0          0 / 0      8,310
   clean-50e379a (clean-50e379a)   50e379a    place     +4.8         0            not read   --         --         8,127
   clean-50e379a (clean-50e379a)   50e379a    cts       +4.8         0            +6.9       --         --         8,264
   clean-50e379a (clean-50e379a)   50e379a    grt       +0.1         0            not read   0          --         8,514
   clean-50e379a (clean-50e379a)   50e379a    GDS       +26.3        0            +4.9       0          0 / 18,138 8,420
   clean-941de92 (clean-50e379a)   941de92    GDS       +29.5        0            +4.9       0          0 / 18,156 8,420
   eco-af6cc40 (release)           af6cc40    GDS       +29.5        0            +4.9       0          0 / 0      8,420
   clean-af6cc40 (release)         af6cc40    grt       +0.1         0            not read   0          --         8,514
   clean-af6cc40 (release)         af6cc40    route     not read     not read     not read   0          0 / --     not read
   release-f06b3c3 (release)       f06b3c3    GDS       +29.5        0            +4.9       0          0 / 0      8,420
   release-bf97883 (release-1.1)   bf97883    cts       +0.5         0            +8.5       --         --         8,279
   release-bf97883 (release-1.1)   bf97883    grt       +1.9         0            +9.9       0          --         8,480
   release-bf97883 (release-1.1)   bf97883    GDS       +22.8        0            -0.4       0          0 / 0      8,416
   dev2-bf97883 (release-1.1)      bf97883+   cts       +0.8         0            +6.5       --         --         8,279
   dev2-bf97883 (release-1.1)      bf97883+   grt       +1.9         0            +10.0      0          --         8,504
   dev3-bf97883 (release-1.1)      bf97883+   cts       +0.8         0            +6.5       --         --         8,279
   dev3-bf97883 (release-1.1)      bf97883+   grt       +1.7         0            +10.0      0          --         8,517
   release-ade7d35 (release-ade)   968f5f0    place     +12.4        0            +0.1       --         --         8,114
   release-ade7d35 (release-ade)   968f5f0    cts       +2.8         0            +6.4       --         --         not read
   release-ade7d35 (release-ade)   968f5f0    grt       +9.8         0            +9.8       0          --         8,499
   release-ade7d35 (release-ade)   968f5f0    route     +42.0        0            -8.2       0          0 / --     not read
   release-ade7d35 (release-ade)   ade7d35    GDS       +38.0        0            +9.9       0          0 / 0      8,407
   release-e65cc94 (release-e65)   e65cc94    place     +12.4        0            +0.1       --         --         8,114
   release-e65cc94 (release-e65)   e65cc94    cts       +2.8         0            +6.4       --         --         not read
   release-e65cc94 (release-e65)   e65cc94    grt       +9.8         0            +9.8       0          --         8,499
   release-e65cc94 (release-e65)   e65cc94    route     +42.0        0            -8.2       0          0 / --     not read
   release-e65cc94 (release-e65)   e65cc94    GDS       +38.0        0            +9.9       0          0 / 0      8,407
   =============================== ========== ========= ============ ============ ========== ========== ========== ===========

The first row ran the RTL of the working tree on top of the commit named,
before the frame controller and the selector had landed in full; its area
is the flow's report for that netlist (76,167 cells at width 8 with the
four-beat fill buffer). The third row is the first stitched placement, with the
stitching hook on top of aa0e967, whose scan
inputs carried a 2 ns apb_pclk delay into clk flops; the scan ports were
then constrained against their chain's clock. The cts-trial row rebuilt the
tree on the placement of place-b6 with the HB delay cells freed for hold
repair. The GDS row is sign-off run signoff-927f2b9 on that layout; its
hold figure is the shift mode's, which 3b359c7 brings to -1.5 ps on the same
layout. The last row is ``make signoff`` from a clean checkout of 927f2b9,
whose flow inputs equal a8c5647's apart from the outline, which was frozen
at the same values; its detailed route took 7,677 s. The placement-stage
areas are the flow's design area less the 6,966 um2 of macros.

The tree rows rebuilt the clock tree on one placement of the netlist of
RTL freeze, made in a separate checkout at 7001398 with the flow files of
the clock-tree record on top; their slack is the flow's own after the
repair of the tree step, and tree-d is trial f's settings with the earlier
macro taps. The eco row ran the ECO stage on full-a8c5647's routed database,
with the flow's constraints and its own extraction. Run1 is the flow on the
changed RTL with the stitching of 969085d. Its tree step put the macros
within -18.9 and +14.8 ps of the mean register arrival (318.5 ps) and inserted
2,248 hold cells for 1,880 endpoints. The detailed router's first iteration
left 16,843 violations against full-a8c5647's 20,098: M2 shorts fell from
1,760 to 920 and M3 spacing from 1,662 to 978 with the routing layers and
padding, while the M2 line-end keep-outs at pins stayed (6,531 against
6,786), so padding did not reach their cause. It was stopped in detailed
routing,
and its stages from global placement on are to be run again with 911293c's
port buffers.

The clean-9024483 rows are ``make signoff`` in a fresh clone, brought forward
to 899e970 before its tree step and to 9024483 before its ECO stage, each
time with the inputs of every finished stage unchanged. Its GDS row is
sign-off's, with hold the worst of all corners and modes, and its area
sign-off's cell area.

The clean-50e379a rows are ``make signoff`` in a fresh clone of the
forced-commit answers, brought forward before the stages that later commits
changed. Their place, tree and global-route areas are the flow's standard-cell
area, and the GDS row's is sign-off's. The routed database read hold -11.56
ps before the ECO, whose repair and reroute then broke routing, DRC and LVS
(18,138 deck markers). The clean-941de92 row is the same run with the ECO
stage run again at 941de92; the record gives the cause, the ECO writing its
database after extraction, which drops the router's patches.

The eco-af6cc40 row is the clone of clean-50e379a with its ECO stage run
again at af6cc40, whose ECO writes its database before extraction: routing,
DRC and LVS pass, and only the stale pending rows failed its sign-off. The
clean-af6cc40 row is a second fresh clone whose databases equal those of
clean-50e379a, hash for hash, through global routing; its first detailed
route was killed for lack of memory beside other jobs, and the route run
again gave the release build's routed database, hash for hash. The release-f06b3c3 row is the first
clone brought forward to f06b3c3 with every stage's inputs unchanged:
SIGNOFF PASS, and SIGNOFF PASS with ``--release``.

Runs base-eb43969 and dev-cf60224 (clock-balance record of 2026-12-24)
went through global routing only and are not in the table: the detailed
route of base-eb43969 was stopped in its second iteration, and neither was
extracted. Their clock figures are in that record.

The release-bf97883 rows are one ``make signoff`` from an empty build at
bf97883 in a fresh clone; its GDS row is sign-off's (SIGNOFF FAIL, hold
-0.36 ps at FF into ``u_data_mem0``). Their areas are the flow's
standard-cell area (design area less 6,966 um2 of macros) and the GDS row's
is sign-off's. The dev2-bf97883 and dev3-bf97883 rows take its placement,
with the constraints read last in the tree step (dev2) and with the macro
clock pins' hold margin as well (dev3); both stopped after global routing.

The release-ade7d35 rows are one ``make signoff`` from an empty build at
968f5f0 in a fresh clone, brought forward to ade7d35 before its ECO stage
ran for the third time (record release-ade7d35, section 2); the earlier
stages kept their content stamps. Its route row is the extraction of the
routed database before the ECO, on the flow's constraints, and its GDS row
is sign-off's. Its tree-step row is the flow's figure after the tree's
repair.

The release-e65cc94 rows are one ``make signoff`` from an empty build at
e65cc94 in a fresh clone, run through without a stop. Every database from
synthesis to the final one equals that of release-ade7d35, hash for hash,
so its rows repeat those figures; its GDS row is sign-off's (SIGNOFF PASS,
and SIGNOFF PASS with ``--release``).
