.. ----------------------------------------------------------------------------
.. test.rst -- TAP, MBIST and scan test of the slice
.. ----------------------------------------------------------------------------

=============================================
Beam-search decoder slice: test
=============================================

1 Test access
=============

The slice is tested in two ways. March C- MBIST tests the ten SRAM macros at
core speed and is started and read over an IEEE 1149.1 TAP, with the results
also readable on APB. Scan tests the standard-cell logic of the ``clk`` and
``apb_pclk`` domains through 32 chains with an at-speed capture. The test
ports are listed in the table below.

.. table:: Test ports
   :widths: 16 6 8 14 56

   ============== ===== ====== ============ ==========================================
   Port           Dir   Width  Clock        Function
   ============== ===== ====== ============ ==========================================
   ``tap_tck``    in    1                   test clock, at most 50 MHz
   ``tap_tms``    in    1      ``tap_tck``  test mode select, sampled on the rising
                                            edge
   ``tap_tdi``    in    1      ``tap_tck``  test data in, sampled on the rising edge
   ``tap_tdo``    out   1      ``tap_tck``  test data out, changes on the falling edge
   ``tap_tdo_en`` out   1      ``tap_tck``  high in Shift-IR and Shift-DR, changes on
                                            the falling edge
   ``scan_in``    in    32     ``clk``,     bit k feeds chain k
                               ``apb_pclk``
   ``scan_out``   out   32     ``clk``,     bit k is the output of chain k
                               ``apb_pclk``
   ``scan_en``    in    1      static       1 shifts the chains
   ``scan_mode``  in    1      static       1 in shift and capture
   ============== ===== ====== ============ ==========================================

The other ports, their clocks and the minimum reset lengths are given in the
Beam-search decoder slice interface document, sections 1 and 7. The four
test and functional modes are timed by their own constraints (``func``,
``shift``, ``capture`` and ``mbist``), which sign-off reads.

2 TAP and MBIST
===============

2.1 TAP
-------

The TAP follows IEEE 1149.1 and has no TRST. TMS and TDI are sampled on the
rising edge of TCK, and TDO and its enable change on the falling edge, so a
host samples TDO before the next rising edge. Every register is shifted least
significant bit first, and the codes below are written most significant bit
first, so 1000 enters TDI as 0, 0, 0, 1. The instruction register is 4 bits
wide and captures 0101. Test-Logic-Reset selects IDCODE and clears the MBIST start toggle. The
slice has no pads, so there is no boundary register and no EXTEST or SAMPLE.

The instructions are listed in the table below. Every code that is not listed
selects BYPASS.

.. table:: Instructions and data registers
   :widths: 16 8 8 24 44

   ============== ====== ====== ======================== ===========================
   Instruction    Code   Length Captured at Capture-DR   Update-DR
   ============== ====== ====== ======================== ===========================
   IDCODE         0001   32     0x0B5D5001               none
   MBIST_RUN      1000   1      0                        a 1 starts MBIST
   MBIST_STATUS   1001   12     11 running, 10 done,     none
                                9:0 fail per macro
   BYPASS         1111   1      0                        none
   ============== ====== ====== ======================== ===========================

The IDCODE fields are given in the table below.

.. table:: IDCODE
   :widths: 20 20 60

   ========= ========== ==========================
   Bits      Value      Field
   ========= ========== ==========================
   31:28     0x0        version
   27:12     0xB5D5     part number
   11:1      0x000      manufacturer identity
   0         1          fixed by IEEE 1149.1
   ========= ========== ==========================

2.2 Power-up without TRST
-------------------------

Every TAP flop powers up at an unknown level. Five TCK cycles with TMS high
reach Test-Logic-Reset from any state, so the test controller must give them
after power-up before the first instruction. The MBIST engine arms only once
it has seen the TAP in Test-Logic-Reset after the last release of ``rst_n``,
so a TAP reset must also follow that release. A TAP left in any other state,
or a toggle level from before the reset, never starts a run.

Test-Logic-Reset clears the MBIST start toggle. The engine ignores the change
that this makes, because it arrives while the TAP is seen in reset, so a TAP
reset neither starts a run nor stops one in progress.

2.3 Starting MBIST
------------------

MBIST is started by the falling TCK edge in Update-DR of MBIST_RUN with the
bit at 1. Each such update is one start, and a start while a run is in progress is dropped. The
slice first stops accepting functional transfers, with every ready low, and
waits until no transfer or prediction fill is outstanding. A joint state
whose first beat has been offered is finished first, and ``jnt_lp_ready``
stays open until its fourth beat is taken. An utterance in
progress is abandoned. The engine then runs March C- on the ten macros, one
after another, in the order of section 2.6, and destroys their contents,
which it leaves all zero.

When the run ends, the slice is locked. It accepts no functional transfer,
ignores a START written on APB and reads LOCKED = 1 in the APB STATUS
register. Only ``rst_n`` ends the locked state, and it also clears the MBIST
results. Neither ``apb_presetn`` nor a TAP reset does. MBIST_RUN while
locked starts a new run, which leaves the slice locked again. After
``rst_n`` a further run needs a TAP reset first, as in section 2.2.

2.4 MBIST test sequence
-----------------------

The sequence below tests the macros from power-up. It holds ``scan_mode``,
``scan_en``, ``apb_psel`` and the functional valid inputs (``jnt_lp_valid``,
``prd_fill_valid``) at 0 and the ready inputs (``jnt_st_ready``,
``prd_req_ready``, ``lbl_ready``) at 1. It runs ``clk`` at 937.5 MHz,
``apb_pclk`` at 200 MHz and TCK at 50 MHz, and TMS and TDI change while TCK
is low.

1. Power up with ``rst_n`` and ``apb_presetn`` low and TMS high, and give
   five TCK cycles. The TAP is then in Test-Logic-Reset.
2. Release ``apb_presetn`` and ``rst_n``. Both have then been held for more
   than their minimum lengths.
3. Give five more TCK cycles with TMS high, which arm the engine, then one
   with TMS low to reach Run-Test/Idle.
4. Optionally, scan 32 bits of DR and compare them with 0x0B5D5001. IDCODE
   is selected from Test-Logic-Reset.
5. Scan IR with 1000 (MBIST_RUN) and check that it captures 0101.
6. Scan one bit of DR at 1. The run starts at the falling TCK edge in
   Update-DR.
7. Wait 1,000 TCK cycles in Run-Test/Idle (20 us).
8. Scan IR with 1001 (MBIST_STATUS), then scan 12 bits of DR. Running
   (bit 11) must read 0 and done (bit 10) must read 1. Bits 9 to 0 are the
   macro results.
9. Read the APB MBIST register (offset 0x028). Bits 17 and 16 must read 0
   and 1, and bits 9 to 0 must equal those of step 8. STATUS (offset 0x00C)
   reads LOCKED = 1.
10. Hold ``rst_n`` low for 32 ``clk`` cycles to end the locked state, then
    give 16 TCK cycles in Run-Test/Idle. STATUS then reads LOCKED = 0, and
    the MBIST register and MBIST_STATUS read 0.

The wait of step 7 must cover the run time of section 2.5. At a slower
``clk`` it grows in proportion, and 1,000 TCK cycles suffice down to
881 MHz. The TAP's copy of the status crosses into the TCK domain and moves
only while TCK runs. The instruction scan of step 8 gives it the cycles that
it needs after the wait, and the 16 cycles of step 10 after ``rst_n``. A
host can instead read MBIST_STATUS repeatedly until running reads 0 and done
reads 1. The APB copy of the results is at most 64 ``apb_pclk`` cycles
(320 ns) old, which steps 8 and 10 cover.

2.5 Run time
------------

March C- takes 10 operations per word (up w0, up r0 w1, up r1 w0, down r0
w1, down r1 w0, up r0). A write-only or read-only element takes one ``clk``
cycle per word and a read-write element two, and the engine moves from word
to word, element to element and macro to macro without a gap. The cycles per
macro are given in the table below.

.. table:: March C- cycles per macro
   :widths: 30 20 20 30

   ============================ ========= ========== ===============
   Macros                       Words     Count      ``clk`` cycles
   ============================ ========= ========== ===============
   trie, data (256 words)       256       6          15,360
   tag, heap (64 words)         64        3          1,920
   finished set                 32        1          320
   total                        1,760     10         17,600
   ============================ ========= ========== ===============

Around the March steps come six cycles of start and four of drain. The start
is two synchronizer cycles for the toggle, one more flop, one cycle to accept
the start and two to quiesce when no transfer is outstanding (the quiesce
request and the units' halted flags are registers). The drain lets the last
read pass the collar and the macro into the fail bits. Done therefore rises
17,610 ``clk`` cycles after the falling TCK edge in Update-DR of MBIST_RUN, which is
18.78 us at 937.5 MHz. A synchronizer that takes a cycle longer to resolve
adds one cycle. The gate-level run of section 4.2 measured exactly 6 cycles
to the collar select, 17,604 cycles with the collars selected and 17,610
cycles to done.

2.6 Results
-----------

A fail bit is 1 when at least one read of its macro returned a word that
differs from the expected one. Done and the fail bits are cleared by the
next start and by ``rst_n``. Fail bit k is bit k of MBIST_STATUS on the TAP and bit k of the
MBIST register on APB. Done is bit 10 of MBIST_STATUS and bit 16 of the
register, and running is bit 11 and bit 17. The fail bits are given in the
table below, in MBIST order, with the wrapper instance of each macro (the
macro itself is ``u_macro`` inside it, for example ``u_data_mem2.u_macro``).

.. table:: Fail bits in MBIST order
   :widths: 12 30 32 26

   ======= ==================== ======================= ==============
   Bit     Instance             Macro                   Words x bits
   ======= ==================== ======================= ==============
   0       ``u_trie_mem0``      ``fakeram7_256x34``     256 x 34
   1       ``u_trie_mem1``      ``fakeram7_256x34``     256 x 34
   2       ``u_tag_mem``        ``fakeram7_64x21``      64 x 21
   3       ``u_data_mem0``      ``fakeram_256x128``     256 x 128
   4       ``u_data_mem1``      ``fakeram_256x128``     256 x 128
   5       ``u_data_mem2``      ``fakeram_256x128``     256 x 128
   6       ``u_data_mem3``      ``fakeram_256x128``     256 x 128
   7       ``u_heap_mem0``      ``fakeregfile_64x64``   64 x 64
   8       ``u_heap_mem1``      ``fakeregfile_64x64``   64 x 64
   9       ``u_finished_mem``   ``fakeram_32x46``       32 x 46
   ======= ==================== ======================= ==============

3 Scan
======

3.1 Chains
----------

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The ``apb_pclk`` domain
holds more flops than one balanced chain, so the flops are dealt out in
domain order: chains 0 to 29 hold ``clk`` flops, chain 30 runs from ``clk``
flops through one lockup latch into ``apb_pclk`` flops, and chain 31 holds
``apb_pclk`` flops. Each scan input is timed against the clock of its chain's
first flop and each scan output against that of its last, so
``scan_out[30]`` and ``scan_out[31]`` belong to ``apb_pclk``. The
chain properties are given in the table below.

.. table:: Chain structure
   :widths: 30 70

   ======================== ===================================================
   Property                 Value
   ======================== ===================================================
   Chains                   32
   Balance                  the longest chain has at most four flops more than
                            the shortest
   Scan flop                ``SDFHx*``, output QN only, so every flop inverts
   Lockup latch             ``DLLx1_ASAP7_75t_L`` where a chain changes domain,
                            transparent while its clock is low (one, in
                            chain 30)
   Input buffer             ``BUFx2_ASAP7_75t_L`` behind each ``scan_in`` bit
   Output buffer            ``BUFx2_ASAP7_75t_L`` ahead of each ``scan_out`` bit
   Last flop of a chain     never a synchronizer's first stage
   Clock gates              ``scan_en`` is their test enable, so they are open
                            during shift and follow their functional enables in
                            capture
   ======================== ===================================================

The chain definition of the release run, release-e65cc94, has 7,848 scan
flops in chains of 245 and 246, with the one lockup latch on chain 30. The
lengths of the delivered netlist come
from its chain definition; a chain of odd length is inverting. The definition changes
with every netlist, so a test program takes its lengths from the delivered
file.

After the n-th rising edge of its clock in shift, a chain of n flops gives
at ``scan_out`` the bit that ``scan_in`` carried before the first edge,
inverted when n is odd. Lockup latches neither invert nor add a cycle.

3.2 What is not scanned
-----------------------

The flops not in any chain are listed in the table below. In run
full-a8c5647 they were 101 of the 7,990 flops.

.. table:: Flops outside the chains
   :widths: 28 10 62

   ============================ ======= ==============================================
   Flops                        Count   Reason
   ============================ ======= ==============================================
   TAP (``u_tap``, ``tap_tck``  97      the TAP gives test access and runs on the test
   domain)                              controller's clock, and it must keep its
                                        state while the chains shift
   reset synchronizers          4       the only flops with an asynchronous reset,
   (``u_core_reset``,                   which no ASAP7 scan flop has
   ``u_apb_reset``)
   ============================ ======= ==============================================

The first stages of the clock-crossing synchronizers are scanned, and no
chain ends on one. The ten macros are not in the chains and are tested by
MBIST, so a pattern generator must treat their read data as unknown in
capture.

During scan the TAP stays in Test-Logic-Reset with TCK low. Its outputs into
the scanned logic are then constant: the Test-Logic-Reset flag at 1 and the
MBIST start toggle at 0, so MBIST cannot start, and the two handshake
flags of the TAP's status crossing at levels that a pattern generator must
treat as unknown. ``rst_n`` and ``apb_presetn`` stay high, so the reset
synchronizers give 1 after two edges of their clocks and the logic behind
them sees no reset in capture. Faults that only a reset can show are left to
functional test.

3.3 Chain definition file
-------------------------

The definition is a JSON file, ``scan_chains.json``. The flow writes it in
its results folder, and it is delivered beside the netlist as
``build/handoff/scan_chains.json``, with each cell taken from the delivered
netlist. Instance names are the flat names of the netlist without escape
characters. The top-level keys are given in the table below.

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

The keys of each chain are given in the table below.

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

The keys of each element are given in the table below.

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

3.4 Pin states per mode
-----------------------

The pin states of each mode are given in the table below. ``scan_mode`` is
a strap that no logic of the slice reads. It is held as shown so that the
tester matches the constraints of each mode.

.. table:: Pin states per mode
   :widths: 16 17 21 25 21

   ================= ============== ================ =================== ================
   Pin               ``func``       ``shift``        ``capture``         ``mbist``
   ================= ============== ================ =================== ================
   ``scan_mode``     0              1                1                   0
   ``scan_en``       0              1                0                   0
   ``rst_n``,        functional     1                1                   1 after the
   ``apb_presetn``                                                       power-up of
                                                                         section 2.4
   ``clk``           937.5 MHz      100 MHz, in      two pulses          937.5 MHz
                                    phase with       1.066667 ns apart,
                                    ``apb_pclk``     or low
   ``apb_pclk``      200 MHz        100 MHz          low, or two pulses  200 MHz
                                                     5 ns apart
   ``tap_tck``       at most        low              low                 at most
                     50 MHz                                              50 MHz
   ``tap_tms``       functional     1                1                   as section 2.4
   other inputs      functional     from the pattern from the pattern    idle
   ================= ============== ================ =================== ================

Before the first shift the TAP is put in Test-Logic-Reset by five TCK cycles
with TMS high, and ``rst_n`` and ``apb_presetn`` are released.

3.5 Shift
---------

``clk`` and ``apb_pclk`` are driven from one tester clock at 100 MHz, rising
together. Every chain moves one flop on each rising edge. ``scan_in`` may
change from the rising edge up to 4 ns after it, and ``scan_out`` is valid
from 6 ns after a rising edge until the next rising edge, where the tester
strobes it. Shorter chains take their first bits as padding, so a load or
unload takes as many cycles as the longest chain, and the unload of one
pattern overlaps the load of the next.

3.6 At-speed capture
--------------------

Capture is launched from a functional edge (launch on capture). After the
last shift edge both clocks stay low, ``scan_en`` falls to 0 and
``scan_mode`` stays at 1. The ``clk`` domain is then captured in the steps
below, with ``apb_pclk`` held low throughout, so that the ``apb_pclk`` flops
of chains 30 and 31 keep their loaded state and drive the crossings into the
``clk`` domain with constant values.

1. The first ``clk`` rising edge (launch) loads every ``clk`` flop from its
   functional input, which launches the transitions.
2. The second ``clk`` rising edge (capture) follows 1.066667 ns later and
   takes the response at speed.
3. Both clocks stay low, ``scan_en`` returns to 1 and the chains are
   unloaded.

``scan_en`` changes only while both clocks are low, at least one shift period
away from the neighbouring edges. The shift mode's constraints time exactly
this: ``scan_en`` may change up to 4 ns after a shift edge, the scan ports'
budget, and must settle at all 7,848 scan flops and seven clock gates before
the next edge, with its hold checked at the same edge. ``make scan-enable``
gives its insertion delay at SS, TT and FF and the shortest gap from the
last shift edge to the launch edge that this timing allows. On the final
database of run release-e65cc94 it gave the figures in the table below. The
insertion delay is counted from the input pin of the port's first buffer to
the ``SE`` pins of the 7,848 scan flops and seven clock gates, and the gap
is the shift period less the setup slack, so it includes the 4 ns budget.

.. table:: ``scan_en`` in shift mode, release-e65cc94

   ======= =============== =============== ============= ============ ===========
   Corner  Insertion min   Insertion max   Setup slack   Hold slack   Gap
           (ps)            (ps)            (ps)          (ps)         (ns)
   ======= =============== =============== ============= ============ ===========
   SS      182.3           2,541.7         3,269.0       125.0        6.73
   TT      129.4           1,829.2         4,023.4       75.8         5.98
   FF      100.5           1,496.6         4,387.4       44.6         5.61
   ======= =============== =============== ============= ============ ===========

The tester must therefore leave at least 6.8 ns from the last shift edge to
the launch edge, less than one shift period. The latest pin is the ``SE``
of ``u_cache.data_wdata[115]``. The flow leaves the setup of ``scan_en``
to this check, so its tree is built for slew and hold only. The ``apb_pclk`` domain is captured in the
same way with two ``apb_pclk`` edges 5 ns apart and ``clk`` held low. Paths
between the two domains cross through synchronizers or held words and are not
tested at speed.

3.7 Chain construction
----------------------

The flow swaps the flops for ``SDFHx*`` scan flops at floorplan and stitches
the chains right after global placement (``flow/scan_stitch.tcl``). Each
domain's flops are cut from west to east into regions, one for each chain or
part of a chain. Inside a region the chain runs north through the western
half, in order of height, and comes back south through the eastern half, so
it begins and ends at the south edge near the scan ports. A synchronizer's
first stage that would end a region is swapped with the nearest earlier flop
that is not one. The stitching reconnects the SI pins that the swap tied low,
removes the tie cells left without loads, inserts the port buffers and any
lockup latches, and writes the chain definition. Later repair adds only
non-inverting buffers on chain nets, so the definition stays valid.

Where a chain changes domain, a lockup latch, clocked from the net of the
flop that launches into it, is inserted. It opens on the falling edge and
holds through the high phase, so the capturing flop takes the bit of the
previous cycle even when its clock arrives late. The stitching stops on any
layout other than that of section 3.1, which the port constraints assume.

4 Verification runs
===================

4.1 Shift simulation
--------------------

``scripts/scan_shift_sim.py`` checks a gate-level netlist against a chain
definition in Icarus with four-state cell models. The kit ships Verilog models
of the RVT cells only, so run-time copies renamed to the LVT and SLVT names
are used, with 20 ps on the output of every flop and latch so that zero-delay
clock buffers cannot race the data.

With ``scan_mode``, ``scan_en``, ``rst_n`` and ``apb_presetn`` high and
every other input low, both clocks run in phase at 10 ns and TCK at 20 ns.
Every chain receives its own pseudo-random sequence for twice the longest
chain plus 16 cycles, starting from an unknown state. One nanosecond after
each falling edge the bench compares, for every element whose position has
been filled, the element's output pin and the ``scan_out`` bit with the value
that the definition predicts. The run fails
on the conditions in the table below.

.. table:: Shift simulation failures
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

Its self-test runs three defective copies of the definition (two flops of
chain 0 swapped, one flop of chain 1 left out, the inversion of the first flop
of chain 2 flipped) and a copy of the netlist with the SI pin of a flop in the
middle of chain 3 left open, which must fail on chain 3 alone.

4.2 MBIST sequence simulation
-----------------------------

``scripts/mbist_sim.py`` (``make mbist-sim``) runs the sequence of section
2.4 on a gate-level netlist in Icarus, with the cell models of section 4.1,
the kit's macro models with plain writes and the project's register file
model. Every flop and macro word starts unknown and nothing is forced, so the
power-up of section 2.2 is exercised as it is. The script makes two runs. The
first must read every fail bit 0, and the second, with one cell (word 21,
bit 5) of one macro stuck at 1 in its model, must read exactly that macro's
bit at 1 on both the TAP and APB. Both runs must read IDCODE, the IR capture,
done, running, LOCKED and the cleared state after ``rst_n`` as section 2.4
gives them, and must take the cycle counts of section 2.5, which the bench
measures on the collar select. ``make mbist-sim-selftest`` adds a copy of the
netlist whose mismatch flops of the stuck macro and the next macro drive each
other's net, and requires the check to fail on it with the next macro's bit
set.

The runs on the final netlist of the release run are given in the table
below.

.. include:: tables/gate_level.rst

5 Mutation results
==================

Sign-off measures the testbench by mutation. It draws mutants of the RTL,
each a single change to one signal (a bit stuck at 0 or 1, or inverted), 30
from the whole design and 20 from its control logic, and runs the testbench
on every mutant. A mutant that passes every run survives. The draw depends
on the RTL, and the numbers below are those of the RTL since a377fd2.

With the bench of the release run the check catches 28 of 30 and 19 of 20
(run release-e65cc94), and the survivors are 7, 30 and 101. Mutant 6 is
caught by one check alone, that of MBIST_RUN with beat 0 of a state offered
in the ``mbist`` run, and mutants 28 and 31 only by the directed cases
``deep_scores`` and ``node_reserve``. Mutant 6 and the three survivors are
given in the table below, with the reason that the other runs do not see
them and what accounts for each.

.. table:: Survivors of the draw of the current RTL
   :widths: 6 24 24 28 26

   ====== ======================== ======================== ============================ ==========================
   Mutant Place                    Change                   Why no run saw it            Accounted for by
   ====== ======================== ======================== ============================ ==========================
   6      ``bsd_slice.sv``         the term that lifts the  the runs met MBIST_RUN only  the ``mbist`` run's check
          line 236,                hold (``locked`` or not  while a fill was outstanding of MBIST_RUN with beat 0
          ``u_ingress.hold``       ``state_open``) stuck at and no state had begun,      of a state offered to a
                                   1, so the ingress hold   where the hold does not      joint engine that holds
                                   is never lifted during   matter                       one state; it hangs on the
                                   the MBIST quiesce                                     mutant (MBIST running
                                                                                         19,653 ``clk`` after the
                                                                                         edge)
   7      ``bsd_cdc_word.sv``      bit 0 of the count is    the word can cross one TCK   nothing, so it stays a
          line 116,                read as 1 in its         cycle sooner after a reset,  listed survivor
          ``settle_count`` of      increment, so the TAP's  within the 16 TCK cycles
          ``u_tap.u_status_cdc``   status word arms after   that section 2.4 gives a
                                   two TCK cycles instead   host before it reads
                                   of three
   30     ``bsd_cache.sv``         bit 4 of the tag address every tag word is written    a proof of equivalence,
          line 176,                inverted outside the     and read at the same moved   ``make mutant-proofs``
          ``u_cache.tag_addr``     sweep, for the tag write address, and the sweep after (section 5.1, harness
                                   (``hash[5:0]``) and the  reset clears all 64 words    ``mutant29``)
                                   lookup
                                   (``lookup_hash[5:0]``)
                                   alike
   101    ``bsd_frame.sv``         ``blank_accept``         a blank is never accepted in a proof of equivalence,
          line 639,                inverted as the load     two cycles running, and in   ``make mutant-proofs``
          ``u_frame.stage_hash``   condition of             the cycle before one         (section 5.1)
                                   ``stage_hash`` alone, so ``blank_index`` and its
                                   it loads in every cycle  ``live_hash`` already hold
                                   without an accepted      their final values, so the
                                   blank and holds in the   hash held is the one the
                                   cycle of one             original loads
   ====== ======================== ======================== ============================ ==========================

Both directed cases are described in the Testbench cases notes, section
Directed cases. ``deep_scores`` lets five hypotheses fall 16,383 further
behind the best one in every frame, so that in frame 64 their candidates lie
on both sides of -2^20, which mutant 28 (equality bit 20 of
``u_select.cross_above`` stuck at 1) orders wrongly. In ``node_reserve`` a
step continues after a forced commit with exactly B or B + 1 free nodes and
allocates B, so an allocation waits while the pool holds two nodes, which
mutant 31 (bit 1 of ``u_trie.pool_count`` stuck at 0) reads as empty.

5.1 Equivalence proofs
----------------------

``make mutant-proofs`` (``formal/mutants.mk``) proves mutants 30 and 101
equivalent with SymbiYosys, in functional mode (``scan_en`` low) and with
``BEAM_WIDTH`` = 6. ``formal/mutants/mutate.py`` writes each mutated copy
from the committed RTL by the text changes of ``formal/mutants/mutations.txt``
and stops when a text to change is not found exactly once. Each proof has a
negative control, a mutant that changes the outputs, which the same harness
must fail. A proof passes only on PASS and a control only on FAIL, and a
time-out (25 minutes in sby, 30 in make), an UNKNOWN or an ERROR fails the
target. The results are written to ``build/formal/mutants``, and the runs go
one after another with at most two solver processes at a time. The target is
not part of CI.

Mutant 30 is checked in ``formal/mutants/mutant29.sv`` (the draw before
a377fd2 numbered it 29), which holds the
original cache and the mutant with the same inputs. Each copy has its own tag
macro with plain writes, as in the testbench's kit model, and a free word on
a read without enable. The copies power up with the same register state,
since the mutant changes only a mux, and their macros start with unrelated
contents. The harness asserts that every output is equal, except that the
mutant's tag address is the original's with bit 4 inverted outside the sweep.
The data macros are one free read word shared by both copies, which is sound
because their addresses and write data are among the compared outputs.
k-induction closes with three invariants: the register states are equal, the
sweep has cleared both macros below its index, and after the sweep every word
of the mutant's macro equals the original's word at the address with bit 4
inverted. MBIST is not modelled. It needs the cache quiesced, destroys the
tags and leaves the slice locked until ``rst_n``, whose sweep clears them.

Mutant 101 is checked in ``formal/mutants/mutant101.sv``, which holds the
ingress and the mutated frame controller, with every other input of the frame
free. A register beside them takes ``stage_hash`` by the original rule, and
the harness asserts that it equals the mutant's ``stage_hash`` whenever
``stage_valid`` is high. ``stage_hash`` is read only then (the finished-set
write and ``place_hash``), and no other register differs, so the outputs of
the two frame controllers are equal. ``halt`` is tied low, because it is
``quiesce_request`` or ``locked``, which only ``rst_n`` clears, and no blank
is accepted while it is high. The proof covers both halves of the argument.
The ingress never gives blanks in two cycles running and keeps
``blank_index`` in the cycle before one. The frame controller never writes
the ``live_hash`` of that hypothesis in the cycle before its blank, because
every hypothesis in flight is counted in ``issued_count`` until its
``hypothesis_done``, so no step ends while one is on its way, and its record
was copied into the live list before it was issued.

The controls are given in the table below.

.. table:: Negative controls
   :widths: 14 52 34

   ============ ================================================= =================================
   Control      Change                                            Result
   ============ ================================================= =================================
   29           the sweep clears only the even tag words, so odd  FAIL on the tag address compare
                words keep their tags through a reset             at step 3
   101          the blank's ``stage_hash`` is taken from the      FAIL on the blank's hash check at
                neighbouring slot (``blank_live ^ 1``)            step 143, the first blank after
                                                                  reset
   ============ ================================================= =================================

A control for mutant 30 that inverts bit 4 of the lookup address alone was
also tried. Its counterexample needs the 64-cycle sweep, a miss and a fill,
147 steps in all, and the solver did not finish the check at step 150 in
18 minutes, so the sweep control is the one in the target.

The results of ``make mutant-proofs`` on the RTL of 6eccfce, which holds
the reset and quiesce changes, are given in the table below. Steps count
both edges of ``clk``, as the harnesses run with multiclock on.

.. table:: Proof results
   :widths: 24 30 22 24

   ==================== ============================== ============== ================
   Run                  Engine                         Result         Time
   ==================== ============================== ============== ================
   mutant 30 proof      k-induction, depth 4, yices    PASS           115 s
   mutant 30 control    BMC, depth 8, yices            FAIL, step 3   45 s
   mutant 101 proof     k-induction, depth 6, yices    PASS           2 s
   mutant 101 control   BMC, steps 140 to 160, yices   FAIL, step 143 121 s
   ==================== ============================== ============== ================

The whole target took about 5 minutes of wall-clock time beside a flow run.
On the RTL of release 1.0 the proof of this mutant took 142 to 207 s and the
control of mutant 101 203 to 269 s over three runs.
