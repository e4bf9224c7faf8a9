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
``manifest.txt``, which names the database, the commit of the checkout (and
whether tracked files were changed), the verdict of the sign-off run in
``build/signoff/bsd_slice`` and the source of the parasitics, and lists a
SHA-256 sum for each file. The views are listed below.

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
   ``bsd_slice_<mode>_``     constraints         ``write_sdc`` for ``func``, ``capture``,
   ``<corner>.sdc``                              ``shift`` and ``mbist`` at ``slow``, ``fast``
                                                 and ``typical``, own session
   ``scan_chains.json``      scan chains         the flow's chain definition, checked
   ========================= =================== ===============================================

The netlist has no supply ports. Tap, fill and decap cells, which have no
signal pin, are left out of it, and tie cells stay in.

2 Making the views
==================

Each view has a target of its own, and ``handoff`` makes all of them and then
runs ``handoff-check``. The targets are listed below.

.. table:: Make targets
   :widths: 36 64

   ==================================== ===========================================
   Target                               Result
   ==================================== ===========================================
   ``handoff``                          every view, the three checks and the manifest
   ``handoff-gds``                      ``bsd_slice.gds``
   ``handoff-lef``                      ``bsd_slice.lef``
   ``handoff-liberty``                  the three timing models
   ``handoff-liberty-<corner>``         one model (``slow``, ``fast``, ``typical``)
   ``handoff-netlist``                  ``bsd_slice.v``
   ``handoff-spef``                     ``bsd_slice.spef``
   ``handoff-sdc``                      the four mode constraints
   ``handoff-scan``                     ``scan_chains.json``
   ``handoff-check``                    the port, model and constraint checks
   ``handoff-liberty-check``            the models against the flat block
   ``handoff-sdc-check``                the constraints read on their own
   ``handoff-check-selftest``           the port and view checks on damaged copies
   ``handoff-liberty-check-selftest``   the model check on damaged copies
   ``handoff-sdc-check-selftest``       the constraint check on damaged copies
   ==================================== ===========================================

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

The models are of the functional mode and describe the block as seen from
its pins. They are written from a copy of the functional constraints in
which every ``set_driving_cell`` and ``set_load`` is taken out, because the
model would otherwise count the driving cell of the clock port into every
arc and the 5 fF port loads into every load table and input pin
capacitance. The copy keeps the case analysis, so ``scan_en`` and
``scan_mode`` have no arcs. Clocks are propagated through the built tree,
whose insertion delay appears as the clock tree path of each clock port.

The arcs carry neither the clock uncertainty nor the timing derates (0.95
and 1.05, and 0.90 and 1.10 on the macros), because ``write_timing_model``
sets the derates aside while it characterizes. The chip's own uncertainty
and derates apply to the model instead.

``write_timing_model`` indexes each clock to output and combinational table
by the whole net of the port's driver and gives the capacitance of the port's
own net as the output pin capacitance. Each of these tables is moved onto
the load outside the pin, so that its point at a load C holds the tool's
figure for C plus the port net, and the output pin capacitance is set to
zero. The port net is then counted once, whether or not the reading tool
adds output pin capacitance to the net. The model check of section 8.2
compares the moved tables with the flat block.
The input pin capacitance is that of the port net and the pins on it.

Away from its characterized point, which has no load outside the pin, a
table follows the load table of the driving cell, with the port net taken
as a lumped capacitance. The resistance of the port net is left out, so an
output whose buffer stood far from its pin would be early in the model by
roughly the delay of that resistance into the outside load. The flow
therefore puts every port buffer back at its pin after global placement
(``flow/port_buffers.tcl``), so that the long wire lies inside the block,
on the buffer's other side. The errors of the models against the flat
block, with the 5 fF port load, are listed below; section 8.2 defines the
figures and their limits.

.. include:: tables/model_errors.rst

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
built tree, once per corner in a session that loads that corner alone, and
written back with ``write_sdc``. The port budgets are then plain input and
output delays with the reference pin that the flow chose, and the file needs
neither the helper scripts nor the sign-off procedures. These files keep the
port drive.

The flow counts each port budget from the register clock pin whose clock
arrival lies nearest the mean arrival of the clock's sinks, and that pin is
chosen on the delays of the corner being timed, as sign-off times each
corner. It is not the same pin at SS, FF and TT, so each file serves one
corner: a chip session of several corners reads each corner's file for that
corner. One file per mode written with SS and FF loaded together gave
27.36 ps of setup slack at SS in ``func`` where the flow's constraints give
29.49 ps, and 3.62 ps of hold slack at FF against 4.86 ps, on the final
database of run clean-941de92.

7 Scan chain definition
=======================

The definition is the flow's file, described in the Beam-search decoder slice
test document, section 3.3. Before it is delivered it is checked against the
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

``handoff-check`` runs the port check, the model check and the constraint
check, each in sessions of its own, and fails if any of them fails. Each
check prints one line for each item it judges, beginning with ``PASS`` or
``FAIL``. The logs and the block's figures are kept in ``work/`` and
``work/timing/``.

8.1 Ports
---------

The port check reads the netlist with the kit LEF, then the abstract and the
three models, in a fresh session. It fails if a view's signal port names or
directions differ from the netlist's, if a signal pin of the abstract has no
shape, or if the abstract lacks a power or a ground pin. The abstract and
each model are also checked on their own as they are written.

The GDS is checked with KLayout: ``bsd_slice`` must be its only top cell,
its outline must equal the abstract's size, and only the fakeram and
fakeregfile cells may be empty.

8.2 Timing models against the block
------------------------------------

``handoff-liberty-check`` compares each model with a flat STA of the
delivered netlist and SPEF, timed with the kit Liberty of the model's corner
and the macro views. The flat session reads the delivered functional
constraints with three commands taken out, so that it sees the block as the
model was characterized:

- ``set_driving_cell``, which the model's copy of the constraints lacks as
  well (section 3),
- ``set_timing_derate``, which ``write_timing_model`` sets aside,
- ``set_input_delay``. Every data input is launched unclocked at time zero
  instead, as in the model's own characterization.

The loads of 5 fF on the ports, the exceptions and the case analysis stay.
The clock uncertainty stays as well but enters none of the figures. Each
figure is compared for a rising and a falling port, for each related clock
and edge, at SS, TT and FF. The figures are defined as follows.

.. table:: Figures of the model check
   :widths: 18 50 32

   =============== =============================================== ==========================
   Figure          Flat block                                      Model
   =============== =============================================== ==========================
   setup           latest data delay from the port, less the       ``setup_rising``,
                   earliest clock latency of the capture register, ``setup_falling``
                   plus its setup or recovery time, the largest
                   over the registers
   hold            latest clock latency of the capture register,   ``hold_rising``,
                   less the earliest data delay, plus the hold     ``hold_falling``
                   time, the largest over the registers
   clock to output latest arrival at the port after the launching  ``rising_edge``,
                   clock edge, with the port's load                ``falling_edge`` at the
                                                                   port's load
   combinational   latest delay from an input to an output         ``combinational`` at the
                                                                   port's load
   clock insertion earliest and latest clock arrival over the      ``min_clock_tree_path``,
                   register clock pins of the clock                ``max_clock_tree_path``
   =============== =============================================== ==========================

A model figure passes when it lies within 2 ps or 1% of the block's figure,
whichever is larger. 2 ps is a quarter of the 8 ps hold uncertainty, so an
error below it cannot use up a noticeable part of the hold margin that the
chip keeps at the block's ports. 1% is a fifth of the 5% derate, and it
covers the linear interpolation of a load table between its points on long
clock to output paths (4.6 ps on a 460 ps path). Setup, hold and insertion
figures come from the same timing graph in both, so any difference in them
comes from the model file.

The check also fails when a port of the netlist is missing from the model or
has another direction there, or when an arc is found in the model only or in
the flat block only. Ports without an arc in either, such as constant
outputs and unused inputs, are counted. The model's clock to output delay is
the latest arrival. Its distance to the earliest arrival is printed for
information and not judged.

8.3 Stand-alone constraints
---------------------------

``handoff-sdc-check`` first runs each delivered SDC in a Tcl interpreter that
holds nothing but recording stubs of the SDC commands and object queries. A
file fails if it uses any other command (``source``, ``exec`` and ``open``
among them) or a variable (the environment among them), or if an argument
begins with ``/``, ``~``, ``./`` or ``../``. Nothing outside the hand-off
folder can then be reached when the file is read.

Each file is then read with ``read_sdc`` in a fresh session of its own
corner that loads only the delivered netlist and SPEF and the library views
below. With SS and FF loaded in one session the fast corner was given the
slow delays, which hides hold misses. Any STA warning or error from
``read_sdc`` onwards, such as an object that matches nothing, fails the
file, and so does a missing session.

.. table:: Library inputs of the stand-alone session
   :widths: 30 70

   ============================== ===========================================
   Input                          Files
   ============================== ===========================================
   technology and cell LEF        ``asap7_tech_1x_201209.lef``,
                                  ``asap7sc7p5t_28_{L,SL}_1x_220121a.lef``
   cell Liberty, SS, FF or TT     ``asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}``
                                  ``_{LVT,SLVT}_{SS,FF,TT}``
   multi-bit flop Liberty         the ``DFFHQN`` views of the same VT and
                                  corner, where the netlist uses them
   macro LEF and Liberty          ``fakeram7_256x34``, ``fakeram7_64x21``,
                                  ``fakeram_256x128``, ``fakeregfile_64x64``,
                                  ``fakeram_32x46``, typical only
   ============================== ===========================================

The worst slack and the total negative slack of setup and of hold at SS,
FF and TT must equal, to 0.01 ps, those of sessions on the same netlist and
SPEF, again one per corner, that source the flow's constraints of the mode
with the built tree, as the constraints view is written (section 6).

8.4 Self-tests
--------------

Each self-test damages copies of the views in ``work/selftest/`` and must see
its check fail on each copy with the expected message, as listed below.

.. table:: Self-tests
   :widths: 32 68

   ================================== =======================================
   Target                             Damaged copies
   ================================== =======================================
   ``handoff-check-selftest``         an abstract with the direction of
                                      ``tap_tdo`` turned, a model with
                                      ``tap_tdi`` renamed, a chain definition
                                      with one flop left out, a database with
                                      an M7 wire laid across the bands
   ``handoff-liberty-check-selftest`` the slow model with the rising setup
                                      arc of ``jnt_lp_data[3]`` 1.5 times as
                                      large, the slow model without
                                      ``lbl_valid``, the block's figures
                                      without the arcs of ``lbl_valid``
   ``handoff-sdc-check-selftest``     the slow functional SDC with a ``source`` of
                                      a file in ``constraints/``, with an
                                      environment variable, with ``rst_n``
                                      renamed, and the flow's figures with
                                      the setup TNS at SS moved by 1 ps
   ================================== =======================================

The model self-test also requires the setup arcs of the slow model itself
and the hold arcs of the damaged copy to pass, and the constraint self-test
requires the delivered functional SDC to pass.

8.5 Not checked
---------------

Timing closure, LVS and DRC of the delivered views are left to sign-off.
The model check does not cover the following.

- The load tables are compared at the port's load of 5 fF only, and the
  transition tables not at all.
- The setup and hold figures of the models are single values for an ideal
  input transition. How they change with the slew of the chip's driver is
  neither in the models nor checked.
- A Liberty model cannot hold the ``set_max_delay`` bounds of the resets and
  the clock crossings, nor the case analysis. The reset inputs appear as
  setup arcs that stand for their recovery checks against the capture
  clock, and the integration must apply the bounds itself.
- The models are checked against the flat block without derates, which is
  how they are made. With the derates the block's figures differ, the
  rising setup figure of ``jnt_lp_data[3]`` at SS for example by 17.8 ps.
- Pin capacitances and the models of the other modes are not compared.
