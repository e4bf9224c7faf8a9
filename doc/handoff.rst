.. ----------------------------------------------------------------------------
.. handoff.rst -- views delivered for chip integration
.. ----------------------------------------------------------------------------

==============================================
Beam-search decoder slice: hand-off views
==============================================

1 Views
=======

The slice is delivered as a flat hard block, ``bsd_slice``, on ASAP7. Every
view is made from the flow's final database (``6_final.odb``) by
``make handoff`` and written to ``build/handoff/``, together with
``manifest.txt``, which names the database and the source of the parasitics
and lists a SHA-256 sum for each file. The views are listed below.

.. table:: Delivered views
   :widths: 24 24 52

   ========================= =================== ===============================================
   File                      View                Made by
   ========================= =================== ===============================================
   ``bsd_slice.gds``         layout              the flow's stream-out (``6_final.gds``)
   ``bsd_slice.lef``         abstract            ``write_abstract_lef``, M7 bands cut open
   ``bsd_slice_slow.lib``    timing model, SS    ``write_timing_model``, own session
   ``bsd_slice_fast.lib``    timing model, FF    ``write_timing_model``, own session
   ``bsd_slice_typical.lib`` timing model, TT    ``write_timing_model``, own session
   ``bsd_slice.v``           netlist             ``write_verilog``, physical-only cells left out
   ``bsd_slice.spef``        parasitics          the flow's OpenRCX extraction
   ``bsd_slice_<mode>.sdc``  constraints         ``write_sdc`` for ``func``, ``capture``,
                                                 ``shift`` and ``mbist``
   ``scan_chains.json``      scan chains         the flow's chain definition, checked
   ========================= =================== ===============================================

The netlist has no supply ports. Tap, fill and decap cells, which have no
signal pin, are left out of it, and tie cells stay in.

2 Making the views
==================

Each view has a target of its own, and ``handoff`` makes all of them and then
runs ``handoff-check``. The targets are listed below.

.. table:: Make targets
   :widths: 30 70

   ============================== ===========================================
   Target                         Result
   ============================== ===========================================
   ``handoff``                    every view, the port check and the manifest
   ``handoff-gds``                ``bsd_slice.gds``
   ``handoff-lef``                ``bsd_slice.lef``
   ``handoff-liberty``            the three timing models
   ``handoff-liberty-<corner>``   one model (``slow``, ``fast``, ``typical``)
   ``handoff-netlist``            ``bsd_slice.v``
   ``handoff-spef``               ``bsd_slice.spef``
   ``handoff-sdc``                the four mode constraints
   ``handoff-scan``               ``scan_chains.json``
   ``handoff-check``              port check of the abstract and the models
   ``handoff-check-selftest``     the checks on damaged copies
   ============================== ===========================================

``HANDOFF_ODB`` names the database and ``HANDOFF_DIR`` the output folder.
The GDS, the SPEF and the chain definition are looked for beside the
database under its own stem (``6_final.gds``, ``6_final.spef``,
``scan_chains.json``). A target fails when its input is missing or a step
fails, and a view is written under a temporary name and renamed only once
every step of its target has passed, so that a failed view leaves no file.
Logs, run times and the derived constraints are kept in ``work/``.

The Liberty, LEF and extraction file lists are taken from ORFS with the
design's own config, so that they are the lists with which the flow timed
the block.

3 Timing models
===============

Each model is written in an OpenROAD session of its own that loads only
that corner's cell Liberty and the macro views. With several corners loaded
the fast model would take its clock to output delays from the slow corner.
The corners are listed below.

.. table:: Corners of the timing models
   :widths: 16 16 20 48

   ========= ======= ============== ============================================
   Model     Kit     Supply, temp.  Cell Liberty
   ========= ======= ============== ============================================
   slow      SS, WC  0.63 V, 100 C  ``{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,SLVT}_SS``
   fast      FF, BC  0.77 V, 0 C    ``{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,SLVT}_FF``
   typical   TT, TC  0.70 V, 25 C   ``{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,SLVT}_TT``
   ========= ======= ============== ============================================

The macros (``fakeram7_256x34``, ``fakeram7_64x21``, ``fakeram_256x128``,
``fakeregfile_64x64``, ``fakeram_32x46``) have typical views only, which
serve in all three sessions. The DFFHQN multi-bit views of the matching VT
and corner are added when the netlist uses such cells, and a session fails
if any cell with a signal pin has no Liberty cell.

The models are of the functional mode. They are written from a copy of the
functional constraints in which every ``set_driving_cell`` is taken out,
because the model would otherwise count the driving cell of the clock port
into every arc. The copy keeps the clock uncertainty, the timing derates
(0.95 and 1.05, and 0.90 and 1.10 on the macros) and the case analysis, so
``scan_en`` and ``scan_mode`` have no arcs. Clocks are propagated through the
built tree, whose insertion delay appears as the clock tree path of each
clock port.

The tool writes the supply ports as plain inputs. They are turned into
``pg_pin`` groups with a ``voltage_map`` at the corner's supply, so that the
model's signal ports are exactly the netlist's.

4 Abstract
==========

The abstract is written with ``-bloat_occupied_layers``, which covers every
layer that the block uses with one obstruction over the whole block, from
the implant layers to the M8 and M9 mesh. The supply pins carry the M9
straps of the mesh, and the signal pins sit on M4 and M5 at the block edge.

The M7 obstruction is then cut at the full-height M7 bands that the block
keeps free for the chip's north-south buses (Beam-search decoder slice
specification, section 8.3). The bands are read from the block's own M7
routing obstructions. Before the abstract is written, an abstract without
bloat and without those obstructions is made, and the target fails if any
M7 shape of the block lies in a band.

5 Parasitics
============

The SPEF is the flow's OpenRCX extraction (``6_final.spef``) where it exists.
For a detail-routed database without one, the target extracts with
``extract_parasitics`` and the kit's ``rcx_patterns.rules``. The kit has a
single RC corner, so the same SPEF serves every timing corner.

For trial runs on a database that is only globally routed, the parasitics
are estimated from the global routes (``estimate_parasitics
-global_routing``). The log and the manifest say so, and such views must not
be delivered.

Every session that reads the SPEF fails if a driver with a load is left
without parasitics. Drivers with no load, such as unused input ports and the
clock tree's dummy loads, are counted and left out.

6 Constraints
=============

The constraints of each mode are sourced on the final database with the
built tree, in a session with the slow and fast corners as in the flow, and
written back with ``write_sdc``. The port budgets are then plain input and
output delays with the reference pin that the flow chose, and the file needs
neither the helper scripts nor the sign-off procedures. These files keep the
port drive.

7 Scan chain definition
=======================

The definition is the flow's file, described in the Beam-search decoder slice
scan document, section 2. Before it is delivered it is checked against the
netlist: the format and design name, chain numbers in order, each chain's
ports with their direction, the flop and lockup counts against the listed
elements, each element's instance and cell, and every scan flop of the
netlist on exactly one chain.

Repair after stitching can resize a scan flop or change its VT. Such a change
keeps the pins and the clock edge, so the delivered file takes the cell from
the netlist and the log counts the flops concerned. Any other difference
fails the target.

8 Checks
========

``handoff-check`` reads the netlist with the kit LEF, then the abstract and
the three models, in a fresh session. It fails if a view's signal port names
or directions differ from the netlist's, if a signal pin of the abstract has
no shape, or if the abstract lacks a power or a ground pin. The abstract and
each model are also checked on their own as they are written.

The GDS is checked with KLayout: ``bsd_slice`` must be its only top cell,
its outline must equal the abstract's size, and only the fakeram and
fakeregfile cells may be empty.

``handoff-check-selftest`` must see the checks fail on an abstract with the
direction of ``tap_tdo`` turned, a model with ``tap_tdi`` renamed, a chain
definition with one flop left out and a copy of the database with an M7 wire
laid across the bands, and pass on the views themselves.

Timing closure, LVS and DRC of the delivered views are not part of these
checks and are left to sign-off.
