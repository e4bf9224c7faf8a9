.. ----------------------------------------------------------------------------
.. runs.rst -- table of flow runs
.. ----------------------------------------------------------------------------

==============
Flow runs
==============

Each flow run that decided something is listed in the table below, newest
last. Slack is at the slow corner with the flow's SDC and ideal clocks (no
tree yet), so it is the placement-stage figure. Overflow is from a trial
global route where one was made. Area is the synthesized standard-cell area
by LEF. No run has been routed, so there is no DRC count yet.

.. table:: Flow runs
   :widths: 16 12 9 12 12 10 10 8 11

   =============================== ========== ========= ============ ============ ========== ========== ====== ===========
   Run (record)                    Commit     Stage     WNS (ps)     TNS (ns)     Hold (ps)  Overflow   DRC    Area (um2)
   =============================== ========== ========= ============ ============ ========== ========== ====== ===========
   place-b8-scan-en (place)        7698aa6+   place     -1,338.8     -12,719      not read   not run    --     not read
   place-b6 (place)                9fb239b    place     +17.1        0            +0.03      0 (trial)  --     7,582 (B 6)
   =============================== ========== ========= ============ ============ ========== ========== ====== ===========

The first row ran the RTL of the working tree on top of the commit named,
before the frame controller and the selector had landed in full; its area
is the flow's report for that netlist (76,167 cells at width 8 with the
four-beat fill buffer).
