.. ----------------------------------------------------------------------------
.. scan.rst -- scan chains, chain definition and shift test
.. ----------------------------------------------------------------------------

=============================================
Beam-search decoder slice: scan
=============================================

1 Chains
========

Every flop of the ``clk`` and ``apb_pclk`` domains is an ``SDFHx*`` scan flop
in one of 32 chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and
is shifted with ``scan_mode`` and ``scan_en`` high and with ``clk`` and
``apb_pclk`` in phase (Beam-search decoder slice specification, section 6.3).
The flops of the ``tap_tck`` domain and the asynchronous-reset flops of the
two reset synchronizers are not scanned.

.. table:: Scan ports
   :widths: 18 8 8 66

   ============== ===== ====== =================================================
   Port           Dir   Width  Function
   ============== ===== ====== =================================================
   ``scan_in``    in    32     bit k feeds the SI pin of the first flop of chain k
   ``scan_out``   out   32     bit k is driven through a buffer from the last
                               flop of chain k
   ``scan_en``    in    1      SE of every scan flop and test enable of every
                               clock gate
   ``scan_mode``  in    1      read by no logic
   ============== ===== ====== =================================================

.. table:: Chain structure
   :widths: 30 70

   ======================== ===================================================
   Property                 Value
   ======================== ===================================================
   Chains                   32
   Balance                  the longest chain has at most four flops more than
                            the shortest
   Scan flop                ``SDFHx*``, output QN only
   Lockup latch             ``DLLx1_ASAP7_75t_L``, transparent while its clock
                            is low
   Input buffer             ``BUFx2_ASAP7_75t_L`` behind each ``scan_in`` bit
   Output buffer            ``BUFx2_ASAP7_75t_L`` ahead of each ``scan_out`` bit
   Last flop of a chain     never a synchronizer's first stage (a register
                            whose name contains ``sync_stage1``)
   ======================== ===================================================

1.1 Domains and lockup latches
------------------------------

The chains are shared between the two domains so that each chain holds flops
of one domain only. With 7,640 ``clk`` flops and 249 ``apb_pclk`` flops at
``BEAM_WIDTH`` 6, chains 0 to 30 hold the ``clk`` flops (246 or 247 each)
and chain 31 holds the ``apb_pclk`` flops (249). The scan ports of each chain
are constrained against its own clock, so the flow stops when a change of the
design would give another split. Should the domains ever have to share a
chain, the flops are dealt out in domain order, ``clk`` first, and the chain
takes a lockup latch where the domain changes, and the port constraints must
then follow.

The lockup latch is clocked from the clock net of the flop that launches into
it. It opens on the falling edge and holds through the high phase, so the
capturing flop of the other domain takes the bit of the previous cycle even
when its clock arrives late. The latch adds no shift cycle. No lockup latch
follows a synchronizer's first stage.

1.2 Order
---------

Each domain's flops are cut from west to east into regions, one for each
chain or part of a chain, holding as many flops as that part. Inside a region
the chain runs north through the western half, in order of height, and comes
back south through the eastern half, so it begins and ends at the region's
south end near the scan ports. A synchronizer's first stage that would end a
region is swapped with the nearest earlier flop that is not one.

1.3 Inversion
-------------

A scan flop passes its bit on from QN, so every flop inverts. A chain of n
flops delivers at ``scan_out`` the bit applied at ``scan_in`` n cycles
earlier, inverted when n is odd. Lockup latches neither invert nor add a
cycle.

1.4 Stitching
-------------

``flow/scan_stitch.tcl`` runs in the placement step right after global
placement. It reconnects the SI pins that the flop swap tied low, removes the
tie cells that are left without loads, inserts the lockup latches and output
buffers beside the flops that drive them, and writes the chain definition.
Repair steps later add only non-inverting buffers on chain nets, so the
definition stays valid, and the shift simulation of the final netlist confirms
it.

2 Chain definition file
=======================

The definition is a JSON file, ``scan_chains.json`` in the flow's results
folder. Instance names are the flat names of the netlist without escape
characters.

.. table:: Top-level keys
   :widths: 20 80

   ============ ===============================================================
   Key          Value
   ============ ===============================================================
   ``format``   ``"bsd_slice scan chains 1"``
   ``design``   ``"bsd_slice"``
   ``shift``    port values during shift, ``{"scan_mode": 1, "scan_en": 1}``
   ``chains``   one entry per chain, in chain order
   ============ ===============================================================

.. table:: Chain keys
   :widths: 20 80

   ============= ==============================================================
   Key           Value
   ============= ==============================================================
   ``chain``     chain number k
   ``scan_in``   input port bit, ``"scan_in[k]"``
   ``scan_out``  output port bit, ``"scan_out[k]"``
   ``length``    number of flops, which is the number of shift cycles
   ``lockups``   number of lockup latches
   ``inverting`` true when ``scan_out`` carries the inverse of the shifted bit
   ``elements``  flops and lockup latches from ``scan_in`` to ``scan_out``
   ============= ==============================================================

.. table:: Element keys
   :widths: 20 80

   ============= ==============================================================
   Key           Value
   ============= ==============================================================
   ``instance``  instance name
   ``cell``      library cell
   ``kind``      ``"flop"`` or ``"lockup"``
   ``clock``     clock port of the domain, ``"clk"`` or ``"apb_pclk"``. A
                 lockup latch carries the domain of its launching flop.
   ``input``     pin that takes the chain (``SI`` or ``D``)
   ``output``    pin that passes it on (``QN`` or ``Q``)
   ``inverts``   true when the output is the inverse of the stored bit
   ============= ==============================================================

3 Shift simulation
==================

``scripts/scan_shift_sim.py`` checks a gate-level netlist against a chain
definition in Icarus with four-state cell models. It takes the netlist
directly, or writes it from a database first:

.. code-block:: text

   python3 scripts/scan_shift_sim.py --odb RESULTS/6_final.odb \
       --chains RESULTS/scan_chains.json --self-test

The kit ships Verilog models of the RVT cells only. Run-time copies renamed to
the LVT and SLVT names are written into the work folder, with 20 ps on the
output of every flop and latch so that zero-delay clock buffers cannot race
the data. Memory macros use the kit's models with plain writes, and the
register file uses the project's model.

With ``scan_mode`` and ``scan_en`` high and every other input low (resets
released), both clocks run in phase at 10 ns. Every chain receives its own
pseudo-random sequence for twice the longest chain plus 16 cycles, starting
from an unknown state. One nanosecond after each falling edge the bench
compares, for every element whose position has been filled, the element's
output pin and the ``scan_out`` bit with the value that the definition
predicts from the order and inversions. The run fails on the conditions in
the table below.

.. table:: Failures
   :widths: 36 64

   ================================== =========================================
   Condition                          Cause shown
   ================================== =========================================
   any compared value differs         elements out of order, a wrong inversion,
                                      a chain longer or shorter than listed
   any compared value unknown         a break in the chain, a clock that does
                                      not reach a flop
   a scan flop in no chain            netlist and definition disagree
   ``scan_out`` bits not all listed   a chain missing from the definition
   ``length`` or ``inverting`` wrong  a definition that contradicts itself
   ================================== =========================================

``--self-test`` runs three defective copies of the definition after the real
one: two flops of chain 0 swapped, one flop of chain 1 left out, and the
inversion of the first flop of chain 2 flipped. A fourth run takes the real
definition with a copy of the netlist in which the SI pin of a flop in the
middle of chain 3 is left open, and must fail on chain 3 alone. The script
fails if the real run fails or any defect passes.

The other checks on the final netlist and layout are run by ``make checks``
(``mk/checks.mk``): ``scripts/mbist_sim.py`` runs March C- from the TAP and
reads each macro's result on the TAP and on APB, ``scripts/reset_x_sim.py``
checks that no control output is unknown after reset, and
``scripts/layout_figures.tcl`` gives the figures that sign-off does not
measure. ``make checks-selftest`` runs the self-test of each. In four-state
simulation the TAP's MBIST start toggle, which has no reset, stays unknown,
so ``mbist_sim.py`` forces its D pin to a level for one TCK edge once the TAP
state is known, standing in for the level that it takes at power-up.
