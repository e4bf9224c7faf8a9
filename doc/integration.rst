.. ----------------------------------------------------------------------------
.. integration.rst -- rules for the chip that instantiates the slice
.. ----------------------------------------------------------------------------

===============================================
Beam-search decoder slice: integration notes
===============================================

1 Block
=======

The slice is delivered as a flat hard block, ``bsd_slice``, with the views
listed in the Beam-search decoder slice hand-off views document. The server
part places eight slices and the on-device part one. The constraints come
as one file per mode and corner, because the port budgets count from a
register clock pin chosen on each corner's delays: a chip session of
several corners reads each corner's file for that corner (hand-off views
document, section 6).

The run figures in these notes come from the release run, release-e65cc94,
which is signed off (SIGNOFF PASS), where a section names no other run. The
totals of each part follow from the per-slice figures of the later
sections, as given in the table below.

.. include:: tables/integration_totals.rst

The power of the server part is eight times that of a slice, with all eight
running the workload. It was not simulated as a whole.

2 Pins
======

Signal pins sit on M4 on the west edge and on M5 on the north and south
edges, as the interfaces are assigned in the specification, section 5. The
table below is generated from the hand-off LEF of the release run,
release-e65cc94, which ``make handoff`` built at e65cc94, and ``make
pin-table`` makes it again.
The Beam-search decoder slice pin table document lists the rectangle of
every pin.

.. include:: pin_table.rst
   :start-after: .. ports-start
   :end-before: .. ports-end

3 Routing over the block
========================

Signals inside the block route on M2 to M7, and M8 and M9 carry only its
power mesh. The abstract obstructs all layers over the whole block except
three full-height M7 bands, which are left free for the chip's north-south
buses (specification, section 8.3). No power strap or via of the block lies
in a band, and the bands hold 819 of the 2,445 M7 tracks (33.5%). The
bands are listed in the table below, in um from the block origin, with the
tracks that no shape of the block occupies and the nets of the block that
enter them.

.. include:: tables/m7_bands.rst

Wires of the chip in a band must keep the M7 spacing to the obstruction
edges on either side. The obstructions of the abstract end at x = 155.980 um
on all layers, 0.512 um short of the east edge, because no shape of the
block lies beyond it.

4 Power
=======

4.1 Supply pins and mesh
------------------------

The slice has one supply domain, ``VDD`` and ``VSS``. Its grid runs from the
M1 rails and M2 followpins through M5, M6 and M7 straps to a mesh of
horizontal M8 and vertical M9 straps, each 2.0 um wide every 5.4 um per
supply, with the two supplies' straps 2.7 um apart (run full-a8c5647). The
M9 straps are the block's supply pins, listed in the table below, which is
generated from the same LEF as the pin table.

.. include:: pin_table.rst
   :start-after: .. supply-start
   :end-before: .. supply-end

The M9 straps stop 2.421 um inside the south edge and 1.071 um inside the
north edge, and a grid of the chip cannot join them at the block edge. The
chip must feed them from the bumps above M9, onto the straps of each supply.
M8 is obstructed and has no pins.

The sign-off drop assumes bumps on a 50 um pitch with ``VDD`` and ``VSS`` in a
checkerboard, with 20 feed points per supply on the M9 straps under the
pads, at the offset (25, 25) um. That offset is not the worst. The 5 um
sweep in section 4 of the Beam-search decoder slice power and static IR drop
document found (6.5, 4.2) um worse, and that offset is covered only by the
document's scaled estimate of about 1.02%, not by sign-off. The same section
gives the feed points. A chip whose bumps are sparser is not covered by a
measurement.

4.2 Power and drop
------------------

A slice takes 33.41 mW at the workload (TT, ``func`` mode, ``clk`` at
1.066 ns), in run release-e65cc94. The static drop inside the block at that
power is 0.87% (6.06 mV) on ``VDD`` and 0.74% (5.20 mV) on ``VSS`` with
ideal supplies at the feed points. The drop of the chip's grid, bumps and
package adds to it.
The split of the power, the drop limit and the share of the chip's budget
are given in the power and static IR drop document, sections 2, 3 and 7.

5 Clocks
========

The three clock ports are asynchronous to each other, and each drives a tree
of its own inside the block. The port budgets of the specification, section
5, count from the clock pin of the register whose arrival is nearest the
mean of its clock. The engine at the other end of each link must therefore
see its clock edge later than the edge at the slice's clock port by the mean
insertion delay of the table below.

The figures were measured by ``make clock-report`` on the final database of
the release run, release-e65cc94, with its extracted SPEF, the functional constraints with
propagated clocks and no timing derate, and one session per corner with that
corner's cell Liberty and the macro views. The same SPEF serves all three
corners, because the kit has one RC corner. Times are those of the rising edge, in ps
from the clock edge at the port. The sinks are the clock pins of the
registers and of the macros (the clock gates pass the clock on and are not
sinks), and ``clk`` has 12 macro clock pins among its sinks, because each
register file macro has a read and a write clock. Min is the earliest early
arrival over the sinks, max the latest late arrival, mean the mean of each
sink's early and late arrival, and skew is max less min. The two pair columns
give the largest skew that ``report_clock_skew`` finds between the launch
and capture clock pins of one timed path, in setup and in hold checks, as
the launch latency less the capture latency plus the pessimism removal,
without clock uncertainty.

.. include:: tables/clock_insertion.rst

The late arrivals at the register clock pins of ``clk`` alone (flops and
the lockup latch, without clock gates and macros) spread over 43.8, 44.5 and
48.9 ps at SS, TT and FF (259.9 to 303.8 ps at SS), and every macro clock
pin of ``clk`` lies within 17.1 ps of the registers' mean late arrival (the
read clock of ``u_heap_mem0`` at SS, 17.1 ps early).

The constraints drive each input port through a ``BUFx4``, and its delay is
counted into the arrivals above. The drive column of the table below gives
it, as the arrival at the nearest load of the port, so that a chip which
times from the output of its driver can take it off. The table also
gives the worst transition at a sink, and at a register clock pin alone.

.. include:: tables/clock_drive.rst

Sign-off judges the clock pin slew on register clock pins at TT against
60 ps and read 38.4 ps, the figure of the registers column at TT. The macro
clock pins are driven by a buffer of their own at the pins and are not
above the register figure.

6 Resets
========

The joint engine's end of the joint link, including its held state and its
log-probability pipeline, must be reset by the same ``rst_n`` as the slice.
The link carries no tag or last signal, so a joint engine that keeps beats
across a slice reset misaligns every later hypothesis.

The prediction engine's end of the prediction link, its credit counter and
its fill pipe, must also be reset by ``rst_n``. After reset it holds no
credit until the slice returns the four initial credits.

``rst_n`` and ``apb_presetn`` must be held for the minimum lengths of the
interface document, section 7, with their clocks running. A chip that shares
one ``rst_n`` among several slices must also reset the engines of all of
them with it.

7 Registers
===========

Each slice is an APB4 slave with a 12-bit byte address. The chip gives it a
window of 4 KB and drives its ``apb_psel`` for that window. The window is
laid out as in the table below, and the registers are specified in the
interface document, section 5.

.. table:: APB window of one slice
   :widths: 24 76

   ================= ==========================================================
   Offset            Contents
   ================= ==========================================================
   0x000 to 0x02C    twelve 32-bit registers, ID first and SCRATCH last
   0x030 to 0xFFC    unmapped, the access answers ``apb_pslverr`` = 1
   not word-aligned  unmapped, the access answers ``apb_pslverr`` = 1
   ================= ==========================================================

``apb_pready`` is low while the slice's APB logic is in reset and while a
START waits for the start crossing (interface, section 5), so the chip must
take it from the selected slice. The read data and the error response are
registered and are 0 outside the access phase of a transfer to the slice. The chip can therefore combine the ``apb_prdata`` and
``apb_pslverr`` of several slices by OR. The ID register of all slices reads
the same value (0xB5D50106 at ``BEAM_WIDTH`` 6), and software tells the
slices apart by their windows.

8 TAP
=====

The TAP has no TRST. The chip's test controller must drive five TCK cycles
with TMS high after power-up, before the first instruction. MBIST cannot
start until the TAP has passed through Test-Logic-Reset after the last
``rst_n`` release, so a TAP left in any other state never starts it.

Several slices can share one TAP chain, with ``tap_tck`` and
``tap_tms`` common and each ``tap_tdo`` driving the next slice's
``tap_tdi``. Five TCK cycles with TMS high then reset all TAPs of the chain
at once. The IDCODE is fixed at 0x0B5D5001, and no port or parameter sets
any of its fields. The slices of a chain therefore return the same IDCODE
and are told apart only by their position in it. The lengths that a chain of n
slices presents are given in the table below.

.. table:: TAP chain of n slices
   :widths: 40 20 40

   ============================== ========= =====================================
   Register                       Bits      Eight slices
   ============================== ========= =====================================
   instruction                    4 n       32
   IDCODE, after Test-Logic-Reset 32 n      256, eight times 0x0B5D5001
   BYPASS                         n         8
   ============================== ========= =====================================

To address one slice, the others are loaded with BYPASS (1111). TDO changes
on the falling edge of TCK and TDI is sampled on the rising edge, which gives
each hop from one slice to the next half a TCK period. The hop is timed at
the chip with the timing models of the slices.

9 Test
======

Scan uses 32 chains between ``scan_in`` and ``scan_out``, shifted at 100 MHz
with ``scan_mode`` and ``scan_en`` high and ``clk`` and ``apb_pclk`` in
phase. Chains 0 to 29 hold ``clk`` flops, chain 30 runs from ``clk`` into
``apb_pclk`` through a lockup latch, and chain 31 holds ``apb_pclk`` flops
(test document, section 3.1); each scan port is timed against the clock of
its end of the chain. Capture
runs at the functional clock with ``scan_mode`` high and ``scan_en`` low. The
chain definition is delivered with the netlist.

Each slice has 66 scan ports: 32 ``scan_in``, 32 ``scan_out``, ``scan_en``
and ``scan_mode``. Its chains hold 245 to 246 flops, 7,848 in all, with one
lockup latch on chain 30 (run release-e65cc94). The block has no
compression. The server part thus presents 256 chains, which
the chip brings out, concatenates or compresses. The constraints of each
scan port leave 40% of the shift period (4 ns at 100 MHz) outside the block
(specification, section 5), and the wiring of the chip must meet it.

10 Estimates
============

The kit's macro views are typical only. Every figure that passes through a
macro at SS or FF therefore rests on typical macro timing and pin
capacitance, which the constraints widen by 10% each way. Such figures are
estimates, as listed below:

- the setup and hold slack on paths to and from the macros at SS and FF
- the arcs to and from macro pins in the slow and fast timing models
- the ``clk`` max, skew and worst transition at SS and FF in section 5, which
  are those of a macro clock pin

The constraints widen the macros' setup and hold times by 10% as well as
their arcs. To bound what real SRAM corner views could change, ``make
macro-whatif`` times the macro paths once more with the macro arcs and checks
scaled by the kit's own corner ratios in place of the 10%. The ratios are
those of the LVT flops DFFHQNx1 and SDFHx1 between the SS, TT and FF Liberty
at a 20 ps clock and data slew and a 2.88 fF load, the table points nearest
the design's median clock pin slew (18.1 ps) and flop load (2.78 fF) at TT.
The slow corner takes the larger ratio of the two flops and the fast corner
the smaller delay ratio and the larger hold ratio, because each makes its
check harder. The ratios are given in the table below.

.. table:: Kit corner ratios applied to the macros
   :widths: 14 22 22 22 20

   ======= ================== ================== ================== ==================
   Corner  Clock to output    Setup              Hold               Constraints
   ======= ================== ================== ================== ==================
   SS      1.418 (309.0 ps)   1.740 (87.0 ps)    not timed          1.10 (239.8 ps,
                                                                    55.0 ps)
   FF      0.745 (162.5 ps)   not timed          0.969 (48.4 ps)    0.90 and 1.10
                                                                    (196.2 ps, 55.0 ps)
   ======= ================== ================== ================== ==================

The figures in parentheses are those of ``fakeram_256x128`` (218 ps read
delay, 50 ps setup and hold at TT). On the extracted final database of run
release-ade7d35, the what-if leaves two paths failing setup at SS, both from
bit 21 of ``u_trie_mem1``'s read word, which is bit 2 of the node count,
into ``u_trie_mem0``. No hold path fails at FF. The worst paths are given in
the table below, in ps.

.. table:: Worst macro paths under the what-if, release-ade7d35, extracted
   :widths: 10 34 34 8 8 6

   ========== ==================================== ==================================== ======= ======= ======
   Check      Start                                End                                  Own     What-if Fails
   ========== ==================================== ==================================== ======= ======= ======
   SS setup   ``u_trie_mem1.u_macro/rd_out[21]``   ``u_trie_mem0.u_macro/ce_in``        81.9    -19.3   yes
   SS setup   ``u_trie_mem1.u_macro/rd_out[21]``   ``u_trie_mem0.u_macro/addr_in[7]``   86.7    -14.5   yes
   SS setup   ``u_trie_mem0.u_macro/rd_out[22]``   ``u_trie_mem1.u_macro/addr_in[7]``   102.9   1.7     no
   FF hold    ``u_finished_mem.u_macro/``          ``u_heap_mem1.u_macro/raddr_in[3]``  169.7   142.5   no
              ``rd_out[27]``
   FF hold    ``u_data_mem0.u_collar.g_one_port.`` ``u_data_mem0.u_macro/ce_in``        12.3    18.8    no
              ``test_enable``
   ========== ==================================== ==================================== ======= ======= ======

No hold path fails at FF under the what-if, because the kit flop's FF hold
ratio (0.969) is below the constraints' 1.10. The failing trie paths run
from one trie macro's read data through the node count to the other's chip
enable and address in one cycle. A register at the trie macro outputs would
remove them, at one more cycle per trie step, which is an RTL change; no
layout change was tried for them. These figures estimate the exposure and
do not replace the sign-off figures.

Sign-off reads the macros without their power groups and counts each at its
budget (specification, section 8.4). The macro power, the 33.41 mW of the
slice and the static drop are therefore estimates as well. The activity
comes from a simulation without cell delays, which leaves glitch power out.

The following was not measured:

- the insertion delay from the output of a clock driver of the chip, which
  differs from the figures of section 5 by that driver and its wire
- the macro clock pins' transition against any limit
- the server part as a whole, in simulation, timing or power
- a chain of several TAPs, or several slices on one APB bus
- the sign-off drop with the bumps at an offset other than the kept one
  (the flow's analysis ranks every offset, power and IR drop report,
  section 4)
