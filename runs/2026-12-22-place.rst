.. ----------------------------------------------------------------------------
.. 2026-12-22-place.rst -- first placements of the whole design
.. ----------------------------------------------------------------------------

=============================================
Run record: first placements with repair
=============================================

1 First placement, width 8
==========================

The first placement of the whole RTL ended its timing repair at a worst
setup slack of -1,338.8 ps and a total of -12.7 us. The worst path, as the
flow's report gives it:

.. code-block:: text

   Startpoint: scan_en (input port clocked by apb_pclk)
   Endpoint: u_cache.g_fill_entry[1].stored[285]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
                          2000.00 2000.00 v input external delay
       35   40.42  123.92   96.29 2334.35 v place21549/Y (BUFx3_ASAP7_75t_L)
                                  2337.42   data arrival time
                          1066.67 1066.67   max_delay
                                  -1338.82   slack (VIOLATED)

``scan_en`` was budgeted against both ``clk`` and ``apb_pclk`` (40% of
each period), and its ``apb_pclk`` arrival reached the SE pins of about
9,900 ``clk`` flops under the 1.07 ns bound that every crossing keeps.
Repair buffered the 10,000-pin net and stalled on the real paths behind it.
Both test controls hold still through every functional and capture cycle,
and the shift mode's SDC times their changes at 100 MHz, so the flow's SDC
now cuts paths from ``scan_en`` and ``scan_mode`` alone, with that reason
written beside it. Paths between scan flops stay in for hold repair, and the
sign-off modes hold both controls by case analysis as before.

2 Placement at width 6
======================

With that fix, the one-beat fill register and ``BEAM_WIDTH`` 6, placement
with repair at both corners met setup at the slow corner, as the table below
shows.

.. table:: Before and after
   :widths: 40 30 30

   =============================== =============== ===============
   Figure                          Width 8, first  Width 6
   =============================== =============== ===============
   Worst setup slack               -1,338.8 ps     +17.1 ps
   Total negative slack            -12.7 us        0
   Worst hold slack, ideal clocks  not read        +0.03 ps
   Synthesized cells               76,167          64,433
   Instances after repair          not read        76,544
   Hold buffers                    not read        486
   Core (um)                       162.9 x 211.7   154.3 x 200.6
   Utilization (sizing rule)       not read        46.99%
   Utilization as placed           not read        50.46%
   =============================== =============== ===============

The worst path left runs from ``jnt_st_ready`` into the state output
register's enable (+17.1 ps against the 427 ps budget). The next is the
data-macro write data from the cache (``u_cache.data_wdata`` into
``u_data_mem0.u_macro``) at +0.03 ps, a path that a clock tree and extracted
wires will move. A trial global route on M2 to M7 (adjustment 0.25) showed no
overflow and 0.24% use of M7. Stage times on eight threads: synthesis 121 s,
floorplan 93 s, global placement 486 s, detailed placement and repair 642 s.

3 Not checked
=============

No clock tree, routing, extraction or sign-off timing was run, so these
figures rest on ideal clocks and placement-estimated wires. The scan chains
are not stitched yet (each SI pin has its own tie cell, 7,927 ties). The
grid's via cut pitches and the M8 and M9 resistances are not checked yet.
