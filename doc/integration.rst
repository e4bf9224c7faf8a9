.. ----------------------------------------------------------------------------
.. integration.rst -- rules for the chip that instantiates the slice
.. ----------------------------------------------------------------------------

===============================================
Beam-search decoder slice: integration notes
===============================================

1 Resets
========

The joint engine's end of the joint link, including its held state and its
log-probability pipeline, must be reset by the same ``rst_n`` as the slice.
The link carries no tag or last signal, so a joint engine that keeps beats
across a slice reset misaligns every later hypothesis.

The prediction engine's end of the prediction link, its credit counter and
its fill pipe, must also be reset by ``rst_n``. After reset it holds no
credit until the slice returns the four initial credits.

``rst_n`` and ``apb_presetn`` must be held for the minimum lengths of the
interface document, section 7, with their clocks running.

2 TAP
=====

The TAP has no TRST. The chip's test controller must drive five TCK cycles
with TMS high after power-up, before the first instruction. MBIST cannot
start until the TAP has passed through Test-Logic-Reset after the last
``rst_n`` release, so a TAP left in any other state never starts it.

3 Physical
==========

The slice is delivered as a hard block with its LEF, Liberty and GDS. A third
of the M7 tracks is left free as full-height vertical bands for the chip's
north-south buses. Inside the block the bands are held by routing
obstructions, and the LEF leaves them open. M8 and M9 carry only power, as
2.0 um straps every 5.4 um, and the block's M9 mesh is fed from bumps on a
50 um pitch with VDD and VSS in a checkerboard. The feed points assume the
bump array's worst offset of those evaluated (the run record of the power
grid gives them). The static drop allowed inside the block is part of the
chip's budget and adds to the drop of the chip's own grid.

4 Test
======

Scan uses 32 chains between ``scan_in`` and ``scan_out``, shifted at 100 MHz
with ``scan_mode`` and ``scan_en`` high and ``clk`` and ``apb_pclk`` in
phase. Chains 0 to 30 hold the ``clk`` flops and chain 31 the ``apb_pclk``
flops, and each chain's scan ports are timed against its own clock. Capture
runs at the functional clock with ``scan_mode`` high and ``scan_en`` low. The
chain definition is delivered with the netlist.
