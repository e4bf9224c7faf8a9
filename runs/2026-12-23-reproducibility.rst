.. ----------------------------------------------------------------------------
.. 2026-12-23-reproducibility.rst -- two builds of one commit, two layouts
.. ----------------------------------------------------------------------------

==========================================
Run record: two builds of one commit
==========================================

Runs full-a8c5647 and clean-927f2b9 had the same flow inputs but gave
different layouts. Commits a8c5647 and 927f2b9 differ in 35 files. Four reach
the flow (``flow/config.mk`` reads the outline from the committed
``flow/outline.mk`` with the same values, ``flow/flow.mk`` only changes its
stamps, and the Makefile adds targets after ``final``), and every database
from ``1_synth.odb`` to ``3_2_place_iop.odb`` was byte-identical between the
builds. The first stage whose database differed is global placement, as the
table below shows. DEF does not show it, because this OpenROAD writes
components sorted by name; the difference is in the database ids.

.. table:: First differences between the builds

   ========================= ===================== =============================================
   Stage result              DEF (``write_def``)   Database ids
   ========================= ===================== =============================================
   up to ``3_2_place_iop``   identical             identical, databases byte-identical
   ``3_3_place_gp``          identical             identical order, free list differs
   ``3_4_place_resized``     identical             3 cells and 3 nets differ
   ``5_1_grt``               identical             4,738 cells and 4,296 nets differ
   ``5_2_route``             31,153 of 69,631      --
                             nets routed apart
   ========================= ===================== =============================================

The detailed router's first difference is in track assignment (DRT-0186:
41,239 against 41,251 vertical wires), and its first iteration then left
20,098 against 20,132 violations. Setup at sign-off came out at -18.4 and
-24.1 ps.

1 Cause
=======

The stitching hook (``flow/scan_stitch.tcl``) removes the 7,889 tie cells
that the scan inputs freed. It walked their nets as ``lsort -unique`` of the
dbNet handles, whose strings hold memory addresses, so the destroy order
followed address randomisation (``randomize_va_space`` = 2). The database
reuses freed ids in free-list order, so the cells and nets that later steps
make got other ids, and the detailed router takes its input in id order.

2 Fix
=====

The nets are destroyed in id order (d9e110f). On one database saved just
before the stitching, six runs of the stitch step gave six different
databases before the fix and one byte-identical database after it, as did
two runs with address randomisation off. A whole global-placement step with
the fix, in a fresh process, gave the same bytes, and two resize steps on it
were identical too.

3 Not checked
=============

Detailed routing was not run twice on one input, so the router's own
determinism at a fixed thread count (8) rests on the flow's fixed seed and
has not been shown here. The next two builds of one commit show it or not.
