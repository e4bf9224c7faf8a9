.. ----------------------------------------------------------------------------
.. 2026-12-22-beam-width.rst -- first synthesis counts by beam width
.. ----------------------------------------------------------------------------

=====================================
Run record: beam width at first count
=====================================

1 Run
=====

The whole RTL was synthesized with the flow's own Yosys step (flat, ABC area
script with delay mapping, LVT and SLVT, no adder map, ``DFFHQx4`` barred) at
three legal beam widths, after the cache's fill buffer had been cut to one
beat. The count is every synthesized standard cell, buffers and ties
included, without the ten macros. The figures are given in the table below.

.. table:: Synthesized cells by beam width
   :widths: 20 20 20 40

   =========== ============ ============== ==================================
   BEAM_WIDTH  Cells        Area (um2)     Note
   =========== ============ ============== ==================================
   6           63,952       14,385         chosen, nearest 49,000
   8           71,843       15,315
   12          92,351       17,612         below the 98,000 ceiling
   =========== ============ ============== ==================================

2 Decision
==========

Every legal width lies above the planned 49,000 instances, so the width that
comes nearest, 6, is taken. The planned figure was an estimate made before
any RTL existed. It left out about 8,000 flip-flops (the 512-bit read, skid,
output and fill registers of the state path, the selector's pipeline
registers, the label queue and the live list), which synthesis maps to
``DFFHQNx1`` plus input muxes, and ABC adds about 6,000 buffers. The
specification's ceiling of 98,000 cells holds at every width.

Before this count the fill buffer held four beats. The cache's cycle model
showed that it never holds more than one, so it was cut to one beat, which
removed 1,542 flip-flops. A first count with four beats at width 8 read
76,167 cells.
