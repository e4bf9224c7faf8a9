.. ----------------------------------------------------------------------------
.. model_checking.rst -- Murphi models of the prediction link and cache
.. ----------------------------------------------------------------------------

=====================================================
Prediction link and cache: model checking
=====================================================

1 Design checked
================

The prediction-state cache (``bsd_cache``) looks up one prefix hash at a
time, sends a hit's 2,048-bit state as four 512-bit beats on ``jnt_st``, and
on a miss requests the state on ``prd_req`` and receives it as four credited
fill beats on ``prd_fill``. The miss, fill and credit protocol and the cache
pipeline that reads and writes its tables were model-checked in Murphi
before the RTL was written. Two models were used:

* ``prd_link``, the messages of the prediction link. Each end is a set of
  rules that fire in any order, and a message that a state does not expect
  is an error.
* ``cache_pipe``, the cache cycle by cycle. One rule is one rising edge of
  ``clk``, with every input chosen freely in that cycle, and the register
  behaviour is the one the RTL implements.

Both models are run by ``make model``, which generates the verifier with
Rumur, compiles it with ``cc -O2 -mcx16`` and runs it on four threads. A
verifier that runs longer than five minutes fails the target. The target is
not part of CI.

2 Normal operation as modelled
==============================

2.1 Link
--------

The slice owns four credits, which bound the fill beats that the engine can
have in flight. Every credit is held in the slice (pending), on the wire as a
``prd_fill_credit`` pulse, in the engine's credit counter, on the wire as a
fill beat, or in the fill buffer as an undrained beat. The fill buffer holds
one beat. A miss sends one request. The engine queues it, answers with
exactly four beats in request order, and spends one credit on each beat. The
slice writes each beat into the data macros at its own beat number, returns
one credit for each beat drained, and writes the tag after the fourth beat.
The slice keeps a count of credits that it has sent and that no beat has used
yet (``credit_out``). This count decides the drop rule of section 4.

The link model has no cycle count, so the drain timing is taken from the
RTL. A beat that arrives while another is held first writes the held beat in
the same step, because the RTL writes a held beat at the edge after it
arrived, which is the earliest edge at which the next beat can arrive. The
cycle model proves this timing (section 6, decision 9).

2.2 Cache pipeline
------------------

The cycle model has the tag array and the data arrays. The output of each
macro is defined only in the cycle after a read and is undefined in every
other cycle, as in the kit's fakeram model, which drives ``rd_out`` to X
whenever ``ce_in`` is low. The model contains the lookup handshake, the tag
read and compare, miss allocation, the request register, the fill buffer
and its drain, the tag write, the four reads of a state and the registers
that carry a beat to the west edge. The phases are given in the table
below, with the cycle numbers of the hit path as built (cycle 5 is the
handshake cycle).

=========  ==============================================================
Phase      Work in the cycle
=========  ==============================================================
IDLE       ``lookup_ready`` high; on ``lookup_valid`` the tag read is
           issued from ``lookup_hash[5:0]`` and the hash is registered
           (cycle 5)
COMPARE    tag compared; a hit goes to READ, a miss raises
           ``prd_req_valid`` (cycle 6)
REQUEST    ``prd_req_valid`` held until ``prd_req_ready``
FILL       a fill beat enters the one-beat buffer and is written into the
           data macros in the next cycle, one credit returned per beat
           drained
TAG_WRITE  tag word {1, tag} written, one cycle after the fourth data write
READ       four reads, each issued only while at most two beats are in the
           read pipe (first in cycle 7 on a hit); beat registered beside
           the macros (cycle 8) and at the west edge (cycle 9);
           ``jnt_st_valid`` high from cycle 10
=========  ==============================================================

The read pipe holds a beat in three registers: the side register beside the
macros, one skid register and the output register at the west edge. The
macro output is not one of them. The side register takes every read beat at
the edge after the read, so a read is issued only while at most two beats
are in the pipe, counting the beat of a read issued in the cycle before.
The count is taken from the registered valid bits. ``jnt_st_ready`` reaches
only the skid and output registers, and the side register moves its beat on
when the skid register is empty, so no path runs from ``jnt_st_ready`` to
the macros or to the side register. The place left by a beat accepted at an
edge is taken by a read at the next edge. During a long stall the output,
skid and side registers hold beats 0 to 2, and beat 3 is read once beat 0
has been accepted.

The edges at which the beats of a lookup are accepted are given in the table
below. With ``jnt_st_ready`` high the cycle numbers are those of the hit path
above. In a stall, ``jnt_st_ready`` is low while the named beat waits in the
output register, and edge E is the first edge at which it is high again.

==============================  ==========================================
Condition                       Beats accepted
==============================  ==========================================
``jnt_st_ready`` high           0 to 3 at cycles 10, 11, 12 and 14
Stall on beat 0                 0 to 3 at E, E+1, E+2 and E+4
Stall on beat 1                 1 to 3 at E, E+1 and E+2
Stall on beat 2                 2 and 3 at E and E+1
Stall on beat 3                 3 at E
==============================  ==========================================

The stalls in the model are those of the contract: ``jnt_st_ready`` low,
``prd_req_ready`` low, fill beats not yet arrived, and quiesce. The model has
no bypass, so a fill beat reaches the data macros only through the buffer
and a state leaves only through a read of the data macros.

3 Reset, quiesce and MBIST as modelled
======================================

In the link model ``rst_n`` can be asserted in any state, and it reaches both
ends at once because assertion is asynchronous. Each end then leaves reset
through its own synchronizer, in either order. Each link register is reset
with the end that drives it. After reset the slice sweeps the tag array and
only then sends its four credits.

In the cycle model ``rst`` can be asserted in any cycle and clears the
control registers and the engine's end of the link. The macros keep their
contents. The tag array powers up with any contents, and the sweep writes
every word invalid before the first lookup is accepted.

``quiesce_request`` can rise in any cycle. The cache accepts no new lookup
and drops a lookup whose state has not begun, after finishing its fill. A
state whose first beat has been offered is sent to its fourth beat. The
joint engine holds one whole state and streams it only while the ingress is
not held, and the hold is lifted while a state is open, as in the RTL. The
cache raises ``quiesce_idle`` when it is in IDLE, the sweep is done, the
fill buffer is empty and every credit has been sent back. From that state an MBIST run may leave the tags and data with any
contents, including valid tags over data that no fill wrote.

4 Checks
========

The checks are given in the table below. An assertion fires inside the
cycle or message that breaks it, and an invariant is checked in every
reachable state. The liveness checks require that from every reachable
state the named state can still be reached.

=====================================================  ==========  ==========
Check                                                  Model       Kind
=====================================================  ==========  ==========
Fill buffer never overflows                            pipe        invariant
Written beat belongs to the outstanding miss (order)   link        assertion
Written beat lands at its own beat number              both        assertion
No beat from before a reset is written after it        link        assertion
No fill write with no miss outstanding (ownership)     both        assertion
No credit reaches an engine in reset                   link        assertion
Engine credit counter never exceeds four               both        assertion
No fill beat reaches a slice in reset or sweeping      link        assertion
Credits conserved outside reset (sum is four)          both        invariant
Slice credit count matches the engine                  link        invariant
No beat dropped on a conforming link                   link        invariant
At most one fill in flight                             link        invariant
Every miss completes                                   link        liveness
Beats leave in order 0 to 3                            pipe        assertion
Each beat is the state of the lookup hash (data)       pipe        assertion
Tag never marked valid over a partial fill             pipe        assertion
Macro output used only in the cycle after its read     pipe        assertion
Side register never overwritten                        pipe        assertion
Skid register never overwritten                        pipe        assertion
At most three beats in the read pipe                   pipe        invariant
Valid tag always covers a whole state                  pipe        invariant
Quiesce idle means nothing outstanding                 pipe        invariant
No state half sent at quiesce idle                     pipe        invariant
No state cut short                                     pipe        assertion
No state beat withdrawn before its handshake           pipe        assertion
Every lookup completes                                 pipe        liveness
Quiesce completes                                      pipe        liveness
=====================================================  ==========  ==========

Because reset is allowed in any state, a reset would satisfy every liveness
check. Each path may therefore assert reset at most twice, and the liveness
checks are effective in the states where no reset is left. Every
configuration reachable with a reset left is also reachable with none left,
since a reset from the start state changes nothing.

Cover properties show that the models reach a fill beat arriving while
another is held and an engine out of credits (link), and a hit, all three
read registers full, a read returning while the side register sends, a tag
write, a partial fill, a fill beat arriving in the cycle in which the held
beat drains, a reset over a partial fill, MBIST while quiesced and the
refill of a valid slot, a fill finishing under quiesce and a state owed to
an engine holding one state under quiesce (pipe).

5 Sizes and what is left out
============================

Both models are cut to the smallest size at which requests collide. The
sizes are given in the table below.

=================  ==================================  ==========================
Item               Design                              Model
=================  ==================================  ==========================
Slots              64                                  2
Tags on one slot   2^20                                2 (four hashes)
Beats in a state   4                                   4
Fill buffer        1 beat, 4 credits                   1 beat, 4 credits
Miss identifiers   none (one miss at a time)           3, reused (link)
Engine queue       engine's own                        2 requests (link)
Resets on a path   any                                 2
Data word          512 bits                            hash and beat number
=================  ==================================  ==========================

Four beats are kept in the cycle model. With two beats the read pipe never
holds more than two beats, so the stall in which all three registers are
full and the read of beat 3 waits would not be reached.

The models leave out the following:

* Wire timing. The link model fires messages in any order and has no cycle
  count, so the sweep length is replaced by the assumption that the sweep
  ends after the engine has left reset (section 6, decision 3), and the
  drain timing is taken from the cycle model (section 6, decision 9).
* The release skew in the cycle model, where both ends leave reset in the
  same cycle. The link model covers the skew.
* Engine faults. The engine in both models obeys the protocol, so the drop
  rule fires in neither (section 6, decision 10). The unit bench injects the
  faults instead.
* The labels, context length and header of a lookup, the request field
  layout, ``lookup_done``, the counters and the scan, clock-gate and MBIST
  collar logic.

6 Findings and decisions
========================

The decisions below were taken while writing the models and are built into
the RTL.

1. A beat that arrives with no credit outstanding (``credit_out`` zero) is
   dropped and counted, and no credit is returned for it, since none was
   used. Returning one would give the engine a fifth credit.
2. A beat that arrives with a credit but with no miss outstanding, or beyond
   the fourth beat, is dropped and counted, and its credit goes to the
   pending count. A drain and a drop can both add a credit in one cycle,
   and one credit pulse leaves per cycle.
3. After reset the four credits wait in the pending count until the tag
   sweep ends, 64 cycles after release. A credit sent while the engine is
   still in reset is lost. The sweep outlasts the one-cycle release skew of
   two synchronizers on one clock by far. The link model failed without
   this assumption (section 7).
4. A miss is outstanding only from the request handshake on. A beat that
   arrives while ``prd_req_valid`` waits for ``prd_req_ready`` is dropped.
5. The old tag of a slot is not invalidated when a miss is allocated, so it
   stays valid while the fill overwrites the slot's data. Nothing reads the
   slot in that time, because one lookup runs at a time and every reset is
   followed by the sweep. The tag invariant excludes the slot under fill
   for this reason.
6. The tag is written in the cycle after the fourth data write, and the
   state is then read exactly as on a hit. The model failed when the tag
   was written with the first beat (section 7).
7. Quiesce is latched until ``rst``. If the cache resumed when
   ``quiesce_request`` fell, a tag left valid by MBIST would return data
   that no fill wrote. The model failed in this way (section 7).
8. The data macro output is never used as storage. A read is issued only
   while at most two beats are in the read pipe, and the side register takes
   the beat at the edge after the read. The count is taken from the
   registered valid bits of the read and of the side, skid and output
   registers, and one 512-bit skid register at the west edge keeps
   ``jnt_st_ready`` away from the side register and the macros. The first
   read pipe issued the four reads without condition and, during a stall,
   kept beat 3 in the macro output. The first cycle model let that output
   hold its last read and passed, but the kit's fakeram model drives
   ``rd_out`` to X in every cycle with ``ce_in`` low, and the top-level
   back-pressure run received beat 3 of state header 0x1700 as zeros. With
   the output undefined outside the cycle after a read, the cycle model
   fails on the first read pipe (section 7). The count costs one cycle
   before beat 3 when no stall occurs and after a stall on beat 0 (section
   2.2). Sending the four beats on consecutive edges would need a read
   issued in the cycle in which beat 0 is accepted, which puts
   ``jnt_st_ready`` on the macro enable. Beat 0 is not delayed, so the
   turnaround stays at 10 edges. In the top-level workload run the step
   overhead rose by one cycle and the run by 98 cycles (0.2%).
9. The drain never stalls, because the data macros are idle during a fill
   (one lookup at a time). A beat taken into the fill buffer is written into
   the data macros at the next edge without condition, and a beat arriving
   at that edge is taken at the same edge. The fill buffer is therefore one
   512-bit register, and the cycle model proves that it never overflows. A
   dropped beat never enters the buffer, so a drop in the cycle of a drain
   or of the tag write cannot fill it. A one-cycle stall of the drain on the
   first beat overflows the register (section 7), while a stall on the
   fourth beat does not, since no beat of the fill follows it. The four
   credits are kept, because they bound the engine's beats in flight, and
   the credit rules of the prediction link are unchanged. The buffer first
   had four entries, of which the cycle model never used more than one. This
   was found when a cover of a full buffer was not reached. Cutting the
   buffer to one beat removed 1,536 data flops, six pointer and count flops
   and three clock gates.
10. On a link whose engine shares ``rst_n`` and obeys the protocol no beat is
    ever dropped. The drop rule only guards against a faulty engine.
11. ``quiesce_idle`` also waits until every credit has been sent back, so
    the engine holds all four credits when MBIST starts.

7 Seeded faults and counterexamples
===================================

To show that the checks can fail, each fault below was seeded in a scratch
copy of a model outside the repository and checked. Each copy failed, and
the trace was read. The results are given in the table below.

=============================================  ==================================  ========
Fault seeded                                   First check to fail                 States
=============================================  ==================================  ========
Engine end not reset by ``rst_n``              credits conserved outside reset     53
Same, credit and drop checks removed           fill beat reaches a slice in reset  200
Same, with that error removed                  engine credit counter overflow      943
Sweep may end before the engine leaves reset   credit reaches an engine in reset   25
Quiesce follows ``quiesce_request`` level      beat is not the state of the hash   4,697
No skid register                               side register overwritten           1,181
No tag sweep after reset                       valid tag covers a whole state      1
Tag written with the first drained beat        tag marked valid over a partial     128
                                               fill
First read pipe, beat 3 held in the macro      at most three beats in the read     516
                                               pipe
Same, that invariant removed                   macro output used after its read    4,679
                                               cycle
Read issued with three beats in the pipe       at most three beats in the read     1,659
                                               pipe
Same, that invariant removed                   side register overwritten           2,853
Drain stalls one cycle on the first beat       fill buffer never overflows         132
Drain stalls one cycle on the fourth beat      none (passes)                       433,338
Link drain in any order (one-beat buffer)      fill buffer overflow                236
=============================================  ==================================  ========

The four read pipe rows and the row without the skid register were run on
the cycle model as it now stands. The other rows of the cycle model were run
on its first version, in which each macro output held its last read, and
their state counts belong to that version.

The traces, in short:

* Engine not reset. The engine holds one credit, ``rst_n`` is asserted, and
  the slice grants four more, so the engine holds five. With the credit
  and drop checks removed, the engine sends the rest of an old fill into
  the slice's reset and sweep.
* Early grant. The slice leaves reset and ends its sweep while the engine is
  still in reset, and the first credit pulse is lost.
* Quiesce level. Quiesce is requested and reaches idle, MBIST leaves slot 1
  valid for a hash that was never filled, ``quiesce_request`` falls, and the
  next lookup of that hash hits and sends beats that no fill wrote.
* No skid. The skid register is removed and the side register sends when
  the output register is free, so ``jnt_st_ready`` reaches the side
  register. Beats 0 and 1 fill the output and side registers while
  ``jnt_st_ready`` is low, and the read of beat 2, allowed by the count of
  two, returns into the full side register.
* First read pipe. After a miss, ``jnt_st_ready`` stays low while the four
  reads issue, so beats 0 to 2 fill the output, skid and side registers and
  beat 3 waits in the macro output. ``jnt_st_ready`` is high for one edge,
  no read is issued in the next cycle, and the side register then takes
  beat 3 from an output that is no longer defined. This is the loss seen in
  the top-level back-pressure run.
* Read with three beats in the pipe. Beats 0 to 2 fill the output, skid and
  side registers under a stall, and beat 3 returns into the full side
  register.
* Drain stall. The engine sends beats 0 and 1 in consecutive cycles. Beat 0
  is held for a second cycle, and beat 1 is taken over it.
* Link drain in any order. With the drain free to fire at any later step,
  the engine's second beat arrives before the first is drained. The
  overflow assertion was added to the scratch copy for this run.

8 Bench cases
=============

Each counterexample of section 7 and each decision of section 6 that a port
can show is a directed case of the cache unit bench, listed in the table
below. Cycle counts are given from edge R, the first rising edge of ``clk``
at which ``rst`` is sampled low, and from edge H, the edge that completes the
lookup handshake. In every case the bench also checks that each data write
carries the fill beat sampled at the edge before. The data memory stand-in
drives a random word on its output in every cycle with ``ce`` low, as the
kit's model drives X, so a beat taken from the output after its read cycle
arrives wrong. The unit bench runs every case and passes.

+----------------------------+----------------------------------------------+--------------------------------------------------+
| Case                       | Stimulus                                     | Expected outcome                                 |
+============================+==============================================+==================================================+
| Power-up tags (no tag      | Every tag word set to {1, tag of hash A} and | ``lookup_ready`` rises after edge R+63, every    |
| sweep)                     | random data before reset, then lookup A.     | tag word is invalid, and lookup A misses and     |
|                            |                                              | sends the filled state.                          |
+----------------------------+----------------------------------------------+--------------------------------------------------+
| Credit grant after reset   | Release ``rst`` and count                    | Exactly four pulses, set at edges R+64 to R+67,  |
| (early grant)              | ``prd_fill_credit``.                         | and none before the sweep ends.                  |
+----------------------------+----------------------------------------------+--------------------------------------------------+
| Hit timing                 | Lookup of a cached hash with                 | ``jnt_st_valid`` set at edge H+4, beats accepted |
|                            | ``jnt_st_ready`` high.                       | at H+5, H+6, H+7 and H+9, ``lookup_done`` high   |
|                            |                                              | after H+9.                                       |
+----------------------------+----------------------------------------------+--------------------------------------------------+
| Stall over a whole fill    | Miss with ``jnt_st_ready`` low for 40        | Four beats delivered in order, none lost or      |
| (no skid)                  | cycles, a hit with it low for 30 cycles,     | repeated, a stalled beat unchanged.              |
|                            | then low for 1 to 4 cycles at each beat.     |                                                  |
+----------------------------+----------------------------------------------+--------------------------------------------------+
| Stall at each beat (first  | ``jnt_st_ready`` low for 1, 3 and 8 edges    | Every beat correct and in order, and the beats   |
| read pipe)                 | while beat 0, 1, 2 or 3 waits in the output  | after the stall accepted at the edges given in   |
|                            | register, on a miss and on the hit that      | section 2.2.                                     |
|                            | follows.                                     |                                                  |
+----------------------------+----------------------------------------------+--------------------------------------------------+
| Request stall              | ``prd_req_ready`` low for 25 cycles.         | ``prd_req_valid`` and ``prd_req_data`` held      |
|                            |                                              | unchanged until taken.                           |
+----------------------------+----------------------------------------------+--------------------------------------------------+
| Beat before the request is | Rogue beat while ``prd_req_ready`` is low.   | Dropped, counted and its credit returned. The    |
| taken (decision 4)         |                                              | fill then completes normally.                    |
+----------------------------+----------------------------------------------+--------------------------------------------------+
| Beat with no miss          | Three rogue beats while idle.                | Dropped, counted and credits returned. The       |
| outstanding                |                                              | engine holds four credits.                       |
+----------------------------+----------------------------------------------+--------------------------------------------------+
| Fifth beat of a fill       | Engine sends five beats for one request.     | Fifth beat dropped and counted, the state and a  |
|                            |                                              | later hit are correct.                           |
+----------------------------+----------------------------------------------+--------------------------------------------------+
| Back-to-back fill          | Miss with the engine holding four credits    | Each beat written into the data macros at the    |
| (decision 9)               | and sending its beats on four consecutive    | edge after it arrived, no beat dropped, the      |
|                            | edges.                                       | stored state and a later hit correct.            |
+----------------------------+----------------------------------------------+--------------------------------------------------+
| Drop in the cycle of a     | Fifth beat of a fill at the edge of the      | Fifth beat dropped and counted, four data        |
| drain (decision 2)         | fourth drain, then, in a second miss, at the | writes, five credits returned, the stored state  |
|                            | edge of the tag write.                       | and a later hit correct.                         |
+----------------------------+----------------------------------------------+--------------------------------------------------+
| Beat with no credit        | Two beats during the sweep, before the       | Dropped and counted with no credit, and the      |
| (decision 1)               | grant.                                       | grant is exactly four pulses.                    |
+----------------------------+----------------------------------------------+--------------------------------------------------+
| Drop count saturation      | 65,600 rogue beats.                          | ``fill_drop_count`` stops at 65,535 and is       |
|                            |                                              | cleared by ``rst``.                              |
+----------------------------+----------------------------------------------+--------------------------------------------------+
| Reset in mid-fill (tag     | ``rst`` for 1 to 3 cycles, 1 to 24 cycles    | Engine holds four credits after the grant, no    |
| written with the first     | after the handshake of a miss, engine reset  | beat is dropped, and the next lookup of the hash |
| beat)                      | with it.                                     | misses and sends the filled state.               |
+----------------------------+----------------------------------------------+--------------------------------------------------+
| Reset in sweep and grant   | Second ``rst`` 60 to 69 cycles after a       | Exactly four credit pulses after the last        |
|                            | release.                                     | release.                                         |
+----------------------------+----------------------------------------------+--------------------------------------------------+
| Engine outlives reset      | Engine end not reset, ``rst`` after the      | Three old beats dropped and counted with no      |
| (engine not reset)         | first fill beat, engine resumes during the   | credit, the engine back to four credits, and the |
|                            | sweep.                                       | next lookup misses and sends the state.          |
+----------------------------+----------------------------------------------+--------------------------------------------------+
| Quiesce and MBIST (quiesce | Quiesce during a pending miss, then tags set | The miss completes, ``quiesce_idle`` rises, no   |
| level)                     | valid for the hash, ``quiesce_request``      | lookup is accepted for 50 cycles, and after      |
|                            | lowered and a lookup offered.                | ``rst`` the hash misses.                         |
+----------------------------+----------------------------------------------+--------------------------------------------------+

9 Results
=========

The models were run with Rumur 2025.02.02 on four threads. The results are
given in the table below.

===========  ========  ==========  =========  ==================================
Model        States    Rules       Time       Result
===========  ========  ==========  =========  ==================================
prd_link     1,234     3,303       under 1 s  no error, liveness proved
cache_pipe   161,048   497,248     19 s       no error, liveness proved (2 s for
                                              the states, 17 s for liveness)
===========  ========  ==========  =========  ==================================

The first failures met while writing the models were the model's own: a
read of an undefined fill buffer entry when the buffer was shifted, and the
unreached cover of a full buffer in the cycle model, which led to decision
9. The correct models found no fault in the protocol as specified. The
faults of section 7 show what the checks catch. The first version of the
cycle model let each macro output hold its last read and passed with
427,034 states, although the read pipe that it modelled loses beat 3 under
a stall when the output does not hold (section 6, decision 8). Leaving the outputs undefined outside the
cycle after a read also cut the state count to the one above.
