.. ----------------------------------------------------------------------------
.. interface.rst -- ports, registers and transfer rules
.. ----------------------------------------------------------------------------

=============================================
Beam-search decoder slice: interface
=============================================

1 Ports
=======

The slice has the ports in the table below. A cycle is a ``clk`` cycle unless
another clock is named, and a transfer on a valid/ready interface takes place
in every cycle in which both are high at the rising clock edge.

.. table:: Ports
   :widths: 22 6 8 14 50

   ====================== ===== ====== ============ =====================================
   Port                   Dir   Width  Clock        Function
   ====================== ===== ====== ============ =====================================
   ``clk``                in    1                   core clock, 937.5 MHz
   ``rst_n``              in    1      async        core reset, active low
   ``jnt_lp_valid``       in    1      ``clk``      log-probability beat valid
   ``jnt_lp_ready``       out   1      ``clk``      slice accepts a beat
   ``jnt_lp_data``        in    256    ``clk``      16 lanes of 16-bit log-probabilities
   ``jnt_st_valid``       out   1      ``clk``      state beat valid
   ``jnt_st_ready``       in    1      ``clk``      joint engine accepts a state beat
   ``jnt_st_data``        out   512    ``clk``      prediction-state beat
   ``jnt_st_hdr``         out   16     ``clk``      state beat header
   ``prd_req_valid``      out   1      ``clk``      miss request valid
   ``prd_req_ready``      in    1      ``clk``      prediction engine accepts the request
   ``prd_req_data``       out   48     ``clk``      miss request
   ``prd_fill_valid``     in    1      ``clk``      fill beat valid (credited, no ready)
   ``prd_fill_data``      in    512    ``clk``      fill beat
   ``prd_fill_credit``    out   1      ``clk``      one-cycle pulse returns one credit
   ``lbl_valid``          out   1      ``clk``      label word valid
   ``lbl_ready``          in    1      ``clk``      receiver accepts the word
   ``lbl_data``           out   32     ``clk``      label word
   ``apb_pclk``           in    1                   APB clock, 200 MHz
   ``apb_presetn``        in    1      async        APB reset, active low
   ``apb_paddr``          in    12     ``apb_pclk`` byte address
   ``apb_psel``           in    1      ``apb_pclk`` select
   ``apb_penable``        in    1      ``apb_pclk`` access phase
   ``apb_pwrite``         in    1      ``apb_pclk`` write
   ``apb_pwdata``         in    32     ``apb_pclk`` write data
   ``apb_pstrb``          in    4      ``apb_pclk`` byte strobes
   ``apb_pprot``          in    3      ``apb_pclk`` ignored
   ``apb_prdata``         out   32     ``apb_pclk`` read data
   ``apb_pready``         out   1      ``apb_pclk`` ready, wait states in section 5
   ``apb_pslverr``        out   1      ``apb_pclk`` error response
   ``tap_tck``            in    1                   test clock, 50 MHz
   ``tap_tms``            in    1      ``tap_tck``  test mode select
   ``tap_tdi``            in    1      ``tap_tck``  test data in
   ``tap_tdo``            out   1      ``tap_tck``  test data out, falling edge
   ``tap_tdo_en``         out   1      ``tap_tck``  TDO drive enable
   ``scan_in[30:0]``      in    31     ``clk``      scan chain inputs
   ``scan_in[31]``        in    1      ``apb_pclk`` scan chain input
   ``scan_out[29:0]``     out   30     ``clk``      scan chain outputs
   ``scan_out[31:30]``    out   2      ``apb_pclk`` scan chain outputs
   ``scan_en``            in    1      static       scan shift enable
   ``scan_mode``          in    1      static       scan test mode
   ====================== ===== ====== ============ =====================================

2 Joint link
============

2.1 State output
----------------

For every hypothesis that it expands, the slice sends four 512-bit beats of
the prediction state, beat 0 first, with the header of the table below. Beats
of different hypotheses never interleave, and hypotheses are sent in the order
of the algorithm (specification, section 2.4). ``jnt_st_valid`` may stay high
while ``jnt_st_ready`` is low, and then data and header hold.

.. table:: State header
   :widths: 14 20 66

   ======== ============= ===============================================
   Bits     Field         Value
   ======== ============= ===============================================
   15:12    hypothesis    index i in the live list
   11:10    step          step s, 0 to 3
   9:8      beat          0 to 3
   7:0      frame         frame index, low 8 bits
   ======== ============= ===============================================

2.2 Log-probability input
-------------------------

For every state it has received, the joint engine returns 65 beats in the
same order of hypotheses (specification, section 2.4). The link carries no
tag or last signal, so both ends count beats, and the joint engine's end
(its held state and its log-probability pipeline) must be reset by the same
``rst_n`` as the slice. ``jnt_lp_ready`` is high while at least one beat is
owed for a state that the slice has sent completely and the slice is neither
in reset nor quiesced, starting in the second cycle after the fourth beat of
that state is accepted. The one-cycle lag is counted in the turnaround and
step-overhead figures, and it costs nothing for every hypothesis but the
first of a step, whose state is sent while the one before it streams. It is forced low from the asynchronous assertion of
``rst_n``. The selector absorbs a beat every cycle, so ``jnt_lp_ready`` never
drops in the middle of a hypothesis for a reason of the slice's own.

3 Prediction link
=================

3.1 Miss request
----------------

On a cache miss the slice sends one request, held until ``prd_req_ready``.
At most one miss is outstanding.

.. table:: Miss request
   :widths: 14 26 60

   ======== ================ ========================================
   Bits     Field            Value
   ======== ================ ========================================
   47:46    context length   0, 1 or 2 valid labels
   45:36    label2           label before the last
   35:26    label1           last label
   25:0     hash             prefix hash
   ======== ================ ========================================

3.2 Fill and credits
--------------------

The prediction engine answers every request with four fill beats, beat 0
first, in request order. Fill beats are credited and have no ready. The slice
owns four credits: the engine starts with none after reset and gains one for
every ``prd_fill_credit`` pulse. After ``rst_n`` is released and the tag
valid bits are cleared, the slice returns all four credits as four pulses in
consecutive cycles. It returns one credit for each beat drained from its fill
buffer into the data macros. A miss is outstanding from the edge after
its request handshake until its fourth beat. A beat that arrives while no
miss is outstanding (also while the request still waits for
``prd_req_ready`` and at the edge of the handshake itself), or beyond the
fourth beat, is dropped, counted in FILL_DROPS, and its credit is
still returned. A beat that arrives while the engine holds no credit is a
protocol error of the engine: it is dropped and counted, and no credit is
returned for it, since none was used. The four initial credits are sampled
high at the rising ``clk`` edges 68 to 71 after release, counting the first
edge at which ``rst_n`` is sampled high as edge 1. Before MBIST starts, every credit has been
returned to the engine. The engine's credit counter and
fill pipe must be reset by the same ``rst_n`` as the slice, so a reset in the
middle of a fill leaves no old beat to land in the next state, and the slot
being filled stays invalid.

4 Label stream
==============

Label words (specification, section 2.11) are sent in emission order on a
valid/ready interface, buffered in a 16-word queue. When the queue is full the
commit pass waits, and a receiver that holds ``lbl_ready`` low therefore
stalls the decoding at the next frame change.

5 Registers
===========

The APB4 slave completes every access without wait states, with two
exceptions. ``apb_pready`` is low from the assertion of ``apb_presetn`` until
the third rising ``apb_pclk`` edge after its release, and an access caught in
that time completes at the fourth edge, reads and writes acting as usual. A
START written while the start crossing is arming again after a reset of
either domain is held with wait states until the crossing takes it. With
``apb_pclk`` at 200 MHz and ``clk`` at 937.5 MHz, the crossing arms at most
six ``clk`` cycles after its APB side leaves reset, and its synchronizer
brings that back in at most four ``apb_pclk`` edges. A START whose setup
phase ends at the first rising ``apb_pclk`` edge after the release of
``apb_presetn`` or later is therefore held for at most six wait states, and
one set up earlier completes at the eighth edge after the release at the
latest. A START after the release of ``rst_n`` is held for at most three
wait states. Edges are counted from the first edge that takes a release;
a release inside a synchronizer's recovery window can be taken one edge
late. An access to an unmapped offset, a write to a read-only
register, or a START written while the core is in reset (from the assertion
of ``rst_n`` until the second ``apb_pclk`` edge after its release) gives
``apb_pslverr`` = 1 and changes nothing. Writes honour ``apb_pstrb``, and
``apb_pprot`` is ignored. The registers are listed in the table below.

.. table:: Registers
   :widths: 10 18 8 64

   ======= ================= ====== ==============================================
   Offset  Name              Access Fields
   ======= ================= ====== ==============================================
   0x000   ID                RO     31:16 = 0xB5D5, 15:8 version = 0x01,
                                    7:0 ``BEAM_WIDTH``
   0x004   CTRL              WO     bit 0 START: writing 1 with ``apb_pstrb[0]``
                                    sends one start event with the FRAMES
                                    value of the write; reads 0
   0x008   FRAMES            RW     15:0 frames of the next utterance, reset 0
   0x00C   STATUS            RO     bit 0 BUSY, bit 1 DONE, bit 2 LOCKED,
                                    bit 3 START_PENDING, bit 4 CORE_IN_RESET
   0x010   FRAME_INDEX       RO     15:0 frames completed in the current or
                                    last utterance
   0x014   FORCED_COMMITS    RO     15:0 forced commits since the last start,
                                    saturating
   0x018   FILL_DROPS        RO     15:0 fill beats dropped since reset,
                                    saturating
   0x01C   CACHE_MISSES      RO     31:0 misses since reset
   0x020   LABELS_SENT       RO     31:0 label words accepted since the last
                                    start, closing beats included
   0x024   FREE_NODES        RO     9:0 free trie nodes (512 when idle)
   0x028   MBIST             RO     9:0 fail per macro in MBIST order,
                                    16 done, 17 running
   0x02C   SCRATCH           RW     31:0, reset 0
   ======= ================= ====== ==============================================

BUSY is 1 from the start event until the closing beat has been accepted,
or until an MBIST start abandons the utterance.
DONE is set when the closing beat is accepted and cleared by the next start
event. LOCKED is set when an MBIST run ends and stays until ``rst_n``. While
the run goes, running reads 1 in the MBIST register, BUSY reads 0, LOCKED
keeps the value it had at the start, and the core ignores a START. The core fields are copied into the APB domain
continuously as a held word, so a read returns a value at most 64
``apb_pclk`` cycles old. CORE_IN_RESET reads 1 from the assertion of
``rst_n`` until the first word sent by the core after its reset has arrived,
about 16 ``apb_pclk`` cycles after the release, and the other core fields
read 0 meanwhile. Once it reads 0, the fields are those of the core after its
reset. An APB reset alone leaves the copy as it is.

6 TAP
=====

The TAP follows IEEE 1149.1 without TRST. Its instruction register is 4 bits
wide, captures 0101, is updated on the falling TCK edge in Update-IR and
holds IDCODE in Test-Logic-Reset, which also clears the MBIST start toggle. The slice has no pads, so there is no boundary
register and no EXTEST or SAMPLE. The instructions are listed in the table
below, and every other code selects BYPASS.

.. table:: TAP instructions
   :widths: 18 10 72

   ============== ====== ====================================================
   Instruction    Code   Data register
   ============== ====== ====================================================
   IDCODE         0001   32 bits, 0x0B5D5001
   MBIST_RUN      1000   1 bit; the falling TCK edge in Update-DR with the
                         bit at 1 sends the MBIST start event
   MBIST_STATUS   1001   12 bits captured at Capture-DR: 11 running, 10 done,
                         9:0 fail per macro
   BYPASS         1111   1 bit
   ============== ====== ====================================================

7 Resets
========

The resets and what each one does are given in the table below. The minimum
length is counted while the named clocks run.

.. table:: Resets
   :widths: 16 40 44

   ================ ========================================= ==========================================
   Reset            Clears                                    Minimum length
   ================ ========================================= ==========================================
   ``rst_n``        the ``clk`` domain: decoding, cache tag   32 ``clk`` cycles, which covers the 20
                    valid bits (swept in 64 cycles after      that the APB side needs to see it
                    release), credits, counters, MBIST
                    results and the lock after MBIST
   ``apb_presetn``  the ``apb_pclk`` domain: FRAMES,          4 ``apb_pclk`` cycles and 8 ``clk``
                    SCRATCH, the APB ends of the crossings    cycles
                    except the held status copy
   TAP              the ``tap_tck`` domain: the instruction   five ``tap_tck`` cycles with TMS high
                    (IDCODE is selected) and the MBIST start
                    toggle. An MBIST run in progress
                    continues.
   ================ ========================================= ==========================================

A reset of one domain alone leaves the other domains running. During a core
reset the APB registers FRAMES and SCRATCH keep their values, STATUS reads
CORE_IN_RESET = 1, the other core fields read 0, a START is refused with
``apb_pslverr`` = 1 (section 5), and a pending start event is cancelled. During an APB
reset an utterance in progress continues, the status copy keeps the core's
values, and a start event already taken by the core is not repeated. The
TAP's MBIST_STATUS reads 0 from a core reset until the first word sent after
it arrives. Each domain clears its end of
every crossing from the other domain's synchronized reset.

8 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is given
in the table below.

.. table:: Meeting requests
   :widths: 36 64

   ======================================= ===========================================================
   Case                                    Outcome
   ======================================= ===========================================================
   fill and read of one cache slot         cannot overlap: one lookup is in progress at a time, its
                                           fill is written and its tag set before its state is read
   two lookups on one slot                 the later lookup sees the tag written by the earlier fill,
                                           which replaced the slot's previous state
   FRAMES written during decoding          takes effect at the next start event
   START while BUSY or LOCKED, or while    the core ignores the event
   MBIST runs
   START while START_PENDING               ignored on the APB side
   START while the core is in reset         refused, ``apb_pslverr`` = 1
   START while the start crossing arms      held with wait states until the crossing takes it
   after a reset
   MBIST_RUN during decoding               the slice stops accepting new transfers, finishes those
                                           outstanding, then runs MBIST; the utterance is abandoned;
                                           LOCKED is set when the run ends and stays until ``rst_n``.
                                           A lookup whose state has not begun is dropped (its fill is
                                           still finished). A state whose first beat has been offered
                                           is sent to its fourth beat, and ``jnt_lp_ready`` stays
                                           open until then, so that an engine holding one state can
                                           take it.
   MBIST_RUN while running                 ignored
   MBIST_RUN while LOCKED                  a new run starts; the functional logic
                                           stays locked until ``rst_n``
   fill beat with no miss outstanding      dropped, counted, credit returned
   ``rst_n`` during a start crossing       the start is cancelled and never taken later
   ``apb_presetn`` during a start crossing the start is taken once or not at all
   ``rst_n`` during a fill                 the slot stays invalid; the engine, reset with the slice,
                                           sends nothing more of that fill
   ======================================= ===========================================================
