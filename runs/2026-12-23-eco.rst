.. ----------------------------------------------------------------------------
.. 2026-12-23-eco.rst -- first timing ECO on a routed database
.. ----------------------------------------------------------------------------

=============================================
Run record: timing ECO on a routed database
=============================================

The ECO stage (``flow/eco_extract.tcl``, ``flow/eco.tcl``, ``make eco``
between ``route`` and ``final``) was tried on the detailed-routed database of
run full-a8c5647, in a folder of its own (trial e). It extracts the routed
database, repairs slew, capacitance, setup and hold against that
extraction, legalizes, refills the decaps, takes the wires off every signal
net of a new, resized or moved cell, routes those nets globally and then
runs the detailed router on the whole database.

1 Tool lines
============

.. code-block:: text

   ECO before repair
   worst slack max -18.37
   worst slack min -9.57
   place15459/A                          320.00  325.47   -5.47 (VIOLATED)
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [INFO RSZ-0046] Found 28 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 18 hold buffers.
   [INFO FLW-0952] ECO: 227 nets of 127 new, resized or moved cells rerouted.
   [INFO GRT-0014] Routed nets: 227
   [INFO DRT-0199]   Number of violations = 348.   (first iteration)
   [INFO DRT-0199]   Number of violations = 0.     (fifth)
   ECO after routing
   worst slack max 9.52
   worst slack min -11.93

2 Diagnosis
===========

Three ways of giving the repair its parasitics failed before this one. With
the routed design as the estimate source, the repair's rebuffering asked the
global router for routes that the guides of the routed design lack
(RSZ-0074, at ``load_slew10518``). With the incremental global router
following the repair, ``repair_timing`` stopped on a pin without a route
segment (GRT-0703). The stage now keeps the extraction for every net it
leaves alone, estimates the nets it changes from placement, and routes only
the nets whose wires it removed: global routing routes exactly the nets
without wires (227 here).

The hold miss that remains after routing is on a scan input,
``u_trie.pool[61]/SI``, at the fast corner. The repair's 5 ps margin on a
placement estimate was not enough there, and the stage makes one pass.

3 Figures
=========

.. table:: Before and after the ECO, flow constraints, extracted parasitics

   ============================ ============ ============
   Figure                       Before       After
   ============================ ============ ============
   setup, worst (ps)            -18.37       +9.52
   hold, worst (ps)             -9.57        -11.93
   slew violations              1            0
   cells added or changed       --           127
   nets rerouted                --           227
   detailed-routing violations  0            0
   detailed route time          --           62 min
   peak memory                  --           31 GB
   ============================ ============ ============

The detailed router ran its first iteration over the whole die although only
227 nets were open, so the stage costs about an hour and as much memory as
the first routing. Sign-off was not run on this trial's database, whose netlist
predates the forced-commit change. Open: a second
repair pass, or a hold margin that covers the estimate of a changed net,
and a router mode that works on the open nets only.
