.. ----------------------------------------------------------------------------
.. specification.rst -- beam-search decoder slice specification
.. ----------------------------------------------------------------------------

==============================================
Beam-search decoder slice: specification
==============================================

1 Design
========

The slice (top module ``bsd_slice``) runs the transducer beam search of one
decoder lane. It expands up to ``BEAM_WIDTH`` live hypotheses per step, scores
1,024 wordpieces plus blank for each hypothesis as the joint-network engine
streams them, keeps the best ``BEAM_WIDTH`` candidates, merges equal prefixes,
collects blank extensions in a finished set and emits the best path as a label
stream. It is built flat in ASAP7 at 937.5 MHz with ten SRAM macros, scan,
MBIST, an IEEE 1149.1 TAP and an APB4 register interface.

``BEAM_WIDTH`` (written B below) is a parameter of ``bsd_slice`` with legal
values 6 to 12 and no override above the top. It sets the held candidate list,
the hypothesis slots and the step sequencing. The macros keep their sizes at
every beam width. The chosen value and the cell counts behind it are recorded
in section 8.1.

The ports and registers are specified in the Beam-search decoder slice
interface document. This document gives the algorithm exactly enough for a
bit-exact reference model, the pipeline, memories, clocking, test and
floorplan.

2 Algorithm
===========

2.1 Numbers
-----------

Scores are 24-bit two's-complement integers. Log-probabilities are 16-bit
two's-complement integers. Every addition of a log-probability to a score, and
every subtraction at a frame change, saturates to the range -2^23 to 2^23-1
(written ``sat24``). Labels are wordpiece numbers 0 to 1023. Blank has no
label number.

2.2 Prefix hash
---------------

Every hypothesis carries a 26-bit hash of its label prefix. The empty prefix
has hash 0, and a child prefix gets

.. code-block:: text

   H(parent, label) = rotl26(parent, 7) XOR {label[5:0], label[9:0], label[9:0]}

where ``rotl26(x, 7) = {x[18:0], x[25:19]}`` and the braces concatenate with
the most significant part first. Hash bits [5:0] index the prediction-state
cache and bits [25:6] are its tag. Two prefixes with equal hashes are treated
as equal prefixes everywhere, which is the usual cost of hashing. The function
is linear over GF(2), so colliding prefixes can be built on purpose for tests.

2.3 Hypothesis
--------------

A hypothesis holds a score, a hash, a trie node (section 2.8), the last label
(``label1``), the label before it (``label2``) and a context length of 0, 1 or
2 that says how many of the two labels are valid. The prediction engine is
stateless with a context of two labels, so these fields are its whole input.

2.4 Utterance and frames
------------------------

An utterance starts with the start event of the APB interface, which carries
the frame count F. The live list then holds one hypothesis: score 0, hash 0,
the trie root, context length 0 and both labels 0. Frames 0 to F-1 are decoded
in order. An utterance with F = 0 decodes no frame and sends only the closing
beat of section 2.11.

A frame runs steps 0 to 3. Step s expands every hypothesis of the live list in
list order, numbered i = 0 to n-1 (n at most B). For hypothesis i the slice
sends its prediction state to the joint engine and receives 65 log-probability
beats of 16 lanes. Lane j of beat k (bits 16j+15 to 16j) for k = 0 to 63 is
the log-probability of label 16k+j. Lane 0 of beat 64 is blank, and the other
lanes of beat 64 are ignored.

* Each label gives a candidate with score ``sat24(S_i + lp)``, parent i and
  that label.
* Blank gives a finished entry with score ``sat24(S_i + lp_blank)`` and the
  prefix, hash, node and context of hypothesis i (section 2.6).

The arrival index of a candidate is the triple (i, k, j) in lexicographic
order.

2.5 Selection and candidate merge
---------------------------------

At the end of step s the selector holds the B candidates with the highest
scores over the whole step. Equal scores are ordered by arrival index, the
earlier first, so the held list equals the first B entries of a stable sort
of all candidates by descending score. The held list is kept in that order,
and "candidate c" below means its position in it.

Each held candidate gets its child hash ``H(hash of parent, label)``. A
candidate whose child hash equals that of an earlier candidate in the list is
removed (the earlier one has the higher or equal score). The remaining list
keeps its order and is written C below. Live hypotheses always have distinct
prefixes, so equal child hashes arise only from hash collisions.

2.6 Finished set
----------------

The finished set holds up to 32 entries in slots 0 to 31 and is empty at the
start of every frame. A finished entry from hypothesis i is inserted as soon
as its blank beat arrives, in arrival order:

1. If an entry with the same hash is present, the new entry replaces it in its
   slot when its score is strictly higher, and is discarded otherwise.
2. Otherwise, if a slot is free, the entry takes the lowest free slot.
3. Otherwise the set is full. The weakest entry is the one with the lowest
   score, and among equal scores the one in the highest slot. The new entry
   replaces it in its slot when its score is strictly higher, and is discarded
   otherwise.

The best finished score BF is the highest score in the set. At B = 8 a frame
adds at most 32 entries, so rule 3 applies only at wider beams.

2.7 Stop rule and frame change
------------------------------

After step s, let M be the highest score in C. The frame ends when s = 3, or
when M is not greater than BF. It also ends, as if the stop rule had fired,
when fewer than B nodes are free (N_free of section 2.8, counted before the
nodes of C are allocated). Otherwise every hypothesis of C is expanded in
step s+1, including those below BF. The new live list is C in order, and each
entry gets:

* its candidate's score and child hash,
* a new trie node with the candidate's label, whose parent is the parent
  hypothesis's node,
* ``label1`` = the candidate's label, ``label2`` = the parent's ``label1``,
  context length = min(parent's context length + 1, 2).

At a frame end the candidates of C are dropped and get no node. The next live
list L is the B best finished entries in order of descending score, equal
scores by ascending slot. Every score of L is replaced by ``sat24(score - BF)``,
so the best hypothesis starts the next frame at 0, and the finished set is
cleared. The commit pass of section 2.9 then runs on L. If frame F-1 has
ended, the end of the utterance follows (section 2.10); otherwise frame f+1
starts with L.

2.8 Prefix trie
---------------

The trie holds up to 512 nodes. A node holds its label, its parent node, a
reference count and the exclusive OR of its children's node numbers, which
names the child of a node that has exactly one. One node is the root. At the
start of an utterance the root is the only node and stands for the empty
prefix; later the root is the deepest node whose labels have all been emitted.

References are counted as follows:

* each entry of the live list holds one reference to its node,
* each finished entry holds one reference to its node while it can still be
  among the B best entries (an entry that drops out of the B best can never
  return, so it releases its reference at once),
* each node other than the root holds one reference to its parent.

When the frame continues after step s, the nodes of C are allocated first
(each adds a reference to its parent), and then every hypothesis of the
expanded list releases its reference. A finished entry takes a reference when
it is inserted, and an entry that it replaces releases one. At a frame end
every hypothesis of the expanded list releases its reference, and so does
every finished entry that is not taken into L; entries taken into L keep
theirs. A node whose count falls to zero is freed and releases its reference
on its parent, up the tree, but the root is never freed by a release.

The number of free nodes N_free is 512 minus the number of nodes in use,
the root included. Which node number is allocated is not visible at the ports
and is left to the implementation.

2.9 Commit pass
---------------

The commit pass runs at every frame change, on the new live list L, after all
releases of section 2.8 have been applied. Let r be the root and u_h the
number of labels on hypothesis h's path below the root (its node's distance
from the root). The pass makes at most one forced commit and then the
emission, in that order.

Forced commit. If N_free is below 4 x B and L holds more than one hypothesis,
exactly one of the following is done:

1. If L[0]'s node is the root, or the pass of the previous frame change
   emitted a label, every other hypothesis of L is dropped and this pass
   makes no emission.
2. Otherwise let x be the node one label below the root on the path of L[0],
   the best hypothesis. Every hypothesis of L whose node is neither x nor a
   descendant of x is dropped. The label of x is emitted with the forced flag,
   x becomes the root, the old root is freed, and the forced-commit counter
   counts one.

A dropped hypothesis is removed from L (the others keep their order) and
releases its reference, so every node that only dropped hypotheses held is
freed. The best hypothesis is never dropped, so the next frame's first
expansion can start before the pass ends (section 3.3), and which hypotheses
are dropped depends only on the root, L and the previous pass as they stand
when the pass begins (section 3.4).

Emission. Let t = min(16, min over L of u_h), with u_h counted from the root
that the forced commit left. Let c be the deepest node at most t labels below
the root that is an ancestor of, or equal to, the node of every hypothesis of
L, and g its number of labels below the root. If g > 0, the labels of the g
nodes from the root's child down to c are emitted in order (shallowest
first), c becomes the root, and the old root and the g-1 nodes between it and
c are freed. At most 16 labels are emitted this way in one pass.

Emission and cuts are decided on nodes, not on prefixes. A hypothesis can
extend a prefix again that another hypothesis already extended in an earlier
frame, and the trie then holds two nodes for the same labels. The emission
stops at the node where such paths part, and the shared labels are emitted
once one of the two nodes is freed.

Node reserve. A step continues only while at least B nodes are free, the most
that one continuation allocates, so no allocation finds the trie full and a
shortage only ends a frame early. The forced commit begins at 4 x B so that a
frame normally finds its 3 x B allocations free, and it frees every branch
but the best one's, or every path but L[0]'s. A live list of one hypothesis
has its path emitted at 16 labels a pass against at most 3 labels a frame
added, so the trie never stays full.

2.10 End of the utterance
-------------------------

After the commit pass of the last frame change, the labels on the path of
L[0] below the root are emitted in order with the final flag, followed by the
closing beat. Every utterance, the empty one included, ends with exactly one
closing beat, which has the last flag set and the label-present flag clear, so
a receiver always sees the end. All nodes are then free. The prediction-state
cache keeps its contents from one utterance to the next.

The other hypotheses of L are not released one by one. The trie walks L[0]'s
path up once and then down, about four cycles a label, and is cleared as the
closing beat is queued. The slice accepts the next start event once the
closing beat has been accepted, and the next utterance's first step is
counted from that event (section 3.5).

2.11 Label stream
-----------------

Every emitted label and the closing beat are one word on the label stream, in
emission order, with the fields of the table below.

.. table:: Label stream word
   :widths: 12 16 72

   ========= =============== =================================================
   Bits      Field           Value
   ========= =============== =================================================
   31        last            1 on the closing beat only
   30        present         1 when bits 9:0 hold a label
   29        forced          1 for a label emitted by a forced commit
   28        final           1 for a label emitted at the end of the utterance,
                             0 on the closing beat
   27:16     frame           frames completed when the word was made (F for
                             final labels and the closing beat), low 12 bits
   15:10     reserved        0
   9:0       label           wordpiece number, 0 on the closing beat
   ========= =============== =================================================

Because every emitted label lies on the path of every surviving hypothesis,
the words without the last flag always spell a prefix of the final best
hypothesis.

3 Units and pipeline
====================

3.1 Units
---------

The units and their jobs are listed in the table below. Each is one module
file under ``rtl/``. Macros, clock gates and synchronizers sit behind
wrappers.

.. table:: Units
   :widths: 26 18 56

   ============================== ================== ===========================================
   Unit                           Module             Job
   ============================== ================== ===========================================
   Selector                       ``bsd_select``     16 candidates a cycle into the held list
   Ingress and score adders       ``bsd_ingress``    beat register, 16 saturating adders, label
                                                     numbering, blank split
   Prediction-state cache         ``bsd_cache``      tag lookup, miss requests, credited fill
                                                     buffer, state beats to the joint engine
   Prefix trie                    ``bsd_trie``       node allocation and release, reference
                                                     counts, commit pass, label stream
   Frame controller               ``bsd_frame``      step and frame sequencing, live list,
                                                     working heap, finished set, stop rule
   APB4 registers                 ``bsd_apb``        control, status, counters, MBIST result
   TAP                            ``bsd_tap``        IEEE 1149.1 controller without TRST
   MBIST                          ``bsd_mbist``      March C- engine, one collar per wrapper
   ============================== ================== ===========================================

3.2 Selector
------------

A beat's 16 candidates pass through the score-add stage, two stages that sort
each half-beat of 8 (lower lane first on equal scores), and one stage that
merges the two sorted halves into the best B of 16 (the lower half first on
equal scores). The held list is then updated in one cycle by a rank merge:
every held entry is compared with every new entry in parallel (B x B
comparators), the rank of each entry follows from the comparison vector
because both lists are sorted, held entries rank before new entries of equal
score, and each slot selects its entry with a one-hot mux. The loop holds one
comparator level, so a beat is absorbed every cycle and the log-probability
stream never stalls for the selector.

3.3 Turnaround
--------------

The turnaround is the number of clock edges from the edge that accepts the
last log-probability beat of a step (beat 64 of its last hypothesis) to the
first edge at which ``jnt_st_valid`` is sampled high for the first hypothesis
of the next step, whether that step continues the frame or starts the next
one. It is at most 10 when the lookup hits and ``jnt_st_ready`` is high. The
budget is given in the table below, counted in edges after the one that
accepts beat 64. The last label candidates arrive one beat earlier, in beat 63.

.. table:: Turnaround budget
   :widths: 12 88

   ======= =======================================================================
   Edge    Registered at that edge
   ======= =======================================================================
   0       beat 64 in the beat register (beat 63 one edge earlier)
   1       blank score added
   2       best finished score includes the last blank
   3       beat 63's candidates sorted in halves and merged to the best B
   4       rank merge done, held list final
   5       stop rule evaluated and the best next hypothesis chosen (held list
           slot 0, or the best finished entry at a frame end), its hash
           computed and the tag macro's address taken: the lookup handshake
   6       tag compared
   7       data read address taken by the data macros (hit), or miss request
           registered
   8       read data registered beside the data macros
   9       state beat registered at the west edge, ``jnt_st_valid`` high
   10      first edge at which ``jnt_st_valid`` is sampled high
   ======= =======================================================================

The best next hypothesis can never be lost in a candidate merge or dropped by
a forced commit, so its lookup starts before either ends. The next frame's
first hypothesis is the best finished entry, which is held in registers for
the same reason. The memory accesses in the table pass through one 2:1 collar
mux and no collar register (section 7.2).

3.4 Joint link pipelining
-------------------------

The slice sends hypothesis i+1's four state beats while hypothesis i's
log-probabilities stream. The joint engine holds one state ahead and starts
hypothesis i+1's beats in the cycle after hypothesis i's beat 64. The slice
decides the order of hypotheses 1 to n-1 of a step while hypothesis 0 streams:
the candidate merge of section 2.5, and at a frame start the sort of the
finished set and the choice of the dropped hypotheses, must end before
hypothesis 1's lookup. If they take longer, hypothesis 1 waits and the step
grows.

The choice of the dropped hypotheses reads registers only. Every live
hypothesis and every entry of the best list carries its branch, the node one
label below the root on its path. A candidate takes its parent's branch, or
its own new node when the parent is the root. Every move of the root, also to
a node with one child, makes every branch unknown, and each is found again by
a walk up the trie, one node every two cycles, which uses the cycles in which
the trie has no command to serve and carries over from a hypothesis to its
candidates and its finished entry. A pass right after a root move keeps only
L[0] (section 2.9) and needs no branch, so a cut comes at least two frames
after the last move. A cut whose walks are still not done waits for them,
which delays hypothesis 1 by up to the remaining walk length.

The free-node tests need no count to settle, because pending releases can
only raise N_free. The forced commit is decided as soon as 4 x B nodes are
free, and a step continues as soon as B are free. Otherwise each waits until
no release is pending.

Releases at a frame end and those of dropped hypotheses are deferred. The
trie runs them only in cycles in which it has no command, no refill of its
free-node pool below half and no walk to serve. A release cascade frees one
node a cycle, or one every two cycles while the pool of 32 free nodes is
full, because a freed node is then written into the free list in the node
memory. An allocation that finds the pool empty waits for a refill from the
free list, which comes before every command. A cut's dropped hypotheses hang
from the old root, away from every live path. The old root keeps the
references of its other children and points to itself, and the last release
to reach it frees it, so it is freed exactly once and no release climbs past
it.

The emission walks down from the root, following the child that the
exclusive OR of a node with one child names, so it costs two cycles a label
however long the paths are. A node with a count of one that no hypothesis
holds has exactly one child only once every release of the frame change has
been applied. A pass without a cut therefore sends its emission to the trie
only when no deferred release is pending. That wait is at most two cycles
for every node freed and one more for every deferred release, plus the
cycles of the commands and walks served meanwhile. The next frame's
hypotheses stream during that wait. A cut's emission does not wait, because
its dropped hypotheses lie outside the new root's subtree.

The emission waits for room in the 16-word label queue and serves no other
command meanwhile. Once the emission is sent, at most four hypotheses of the
step are issued, and at most four have a blank still to come, so their eight
finished-set reference updates fit in the reference queue (4) and the
command queue behind the emission (7). The next step's end waits for the
pass, which reads the live list.

3.5 Throughput figures
----------------------

A step's length is counted from the acceptance of the previous step's last
log-probability beat (or the start event, for the first step of an utterance)
to the acceptance of its own last beat. Its overhead is that length less 65
cycles per expanded hypothesis. With a joint engine that adds no delay of its
own (every ready high, log-probabilities starting in the cycle after the
fourth state beat or after the previous hypothesis's beat 64, whichever is
later), the label stream ready and every lookup a hit, the overhead is at
most 40 cycles and the turnaround at most 10. At a frame change the overhead
figure also needs the deferred releases to end while the first step's
hypotheses stream (section 3.4), and the turnaround needs at least B free
nodes at a step end. The testbench prints the worst values over such steps
as ``FIGURE step_overhead_cycles N`` and ``FIGURE turnaround_cycles N``.

4 Memories
==========

All ten macros are ASAP7 platform macros, each in its own wrapper with its
MBIST collar. They are listed in the table below.

.. table:: Memories
   :widths: 20 20 14 46

   ======================== ======================== ========== ====================================
   Instance (wrapper)       Macro                    Words x    Contents
                                                     bits
   ======================== ======================== ========== ====================================
   ``u_trie_mem0``, ``1``   ``fakeram7_256x34``      256 x 34   nodes 0-255 and 256-511
   ``u_tag_mem``            ``fakeram7_64x21``       64 x 21    valid bit 20, tag hash[25:6]
   ``u_data_mem0`` to ``3`` ``fakeram_256x128``      256 x 128  64 states, address {slot, beat},
                                                                macro k holds beat bits 128k+127:128k
   ``u_heap_mem0``, ``1``   ``fakeregfile_64x64``    64 x 64    hypothesis records, bank = frame
                                                                index bit 0
   ``u_finished_mem``       ``fakeram_32x46``        32 x 46    finished entries of the frame
   ======================== ======================== ========== ====================================

The word layouts are given in the table below.

.. table:: Word layouts
   :widths: 22 78

   ================ ==========================================================
   Memory           Fields, most significant first
   ================ ==========================================================
   trie node        children[8:0] (33:25), reference count[5:0] (24:19),
                    parent[8:0] (18:10), label[9:0] (9:0)
   tag              valid (20), tag = hash[25:6] (19:0)
   heap record      reserved[6:0] (63:57), context length[1:0] (56:55),
                    label2[9:0] (54:45), label1[9:0] (44:35), node[8:0]
                    (34:26), hash[25:0] (25:0)
   finished entry   hash[15:0] (45:30), heap address[5:0] (29:24),
                    score[23:0] (23:0)
   ================ ==========================================================

The fakeram views are typical-only (218 ps clock to output, 50 ps setup and
hold), so every macro carries a 10% timing derate. The shipped fakeregfile
model has ports that do not match its LEF, so the project keeps its own model
in ``models/``. Every macro powers up with random contents: the cache clears
its tag valid bits after reset, the trie allocates from a high-water mark
before it reuses freed nodes, and the finished set fills its slots in order
from slot 0 and keeps its fill count in a register, so no other contents are
read before they are written.

5 Interfaces
============

The interfaces and their edges are listed in the table below. Every port name
begins with its interface's prefix.

.. table:: Interfaces
   :widths: 20 12 10 16 42

   ==================== ============= ======= ============ ========================
   Interface            Prefix        Edge    Clock        Budget
   ==================== ============= ======= ============ ========================
   Log-prob input       ``jnt_lp_``   west    ``clk``      427 ps
   State output         ``jnt_st_``   west    ``clk``      427 ps
   Miss request         ``prd_req_``  north   ``clk``      480 ps
   Fill                 ``prd_fill_`` north   ``clk``      480 ps
   Label stream         ``lbl_``      south   ``clk``      587 ps
   APB4                 ``apb_``      south   ``apb_pclk`` 2.5 ns
   TAP                  ``tap_``      south   ``tap_tck``  8 ns
   Scan                 ``scan_``     south   ``clk``,     40% of the period
                                              ``apb_pclk``
   ==================== ============= ======= ============ ========================

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The three clocks are asynchronous to each other. SDC clock names equal their
ports. They are listed in the table below.

.. table:: Clocks
   :widths: 16 16 26 42

   ============== ============== ========================= ==========================
   Clock          Port           Period                    Domain
   ============== ============== ========================= ==========================
   ``clk``        ``clk``        1.066667 ns (937.5 MHz)   datapath, cache, trie,
                                                           frame, MBIST
   ``apb_pclk``   ``apb_pclk``   5 ns                      APB registers
   ``tap_tck``    ``tap_tck``    20 ns                     TAP
   ============== ============== ========================= ==========================

The core clock is an eighth of the 7,500 MT/s memory rate that paces the
encoder engines.

6.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the ``apb_pclk``
domain. Each is asserted asynchronously and released through a two-flop
synchronizer, and the logic behind the synchronizer uses synchronous reset,
because no ASAP7 scan flop has an asynchronous reset. The TAP has no reset
pin: five TCK cycles with TMS high reach Test-Logic-Reset.

A reset of one domain leaves the others running. Every crossing is a
synchronized handshake or a held word qualified by a synchronized flag, and
each domain clears its end of every crossing from the other domain's
synchronized reset, so a reset of either side alone neither repeats nor
invents a transfer. No port accepts a transfer while its domain is in reset:
``jnt_lp_ready`` is forced low from the asynchronous assertion of ``rst_n``
on, and the other ready, valid and credit outputs of the domain are low while
it is in reset, ``apb_pready`` until the APB logic has left its reset. The minimum reset lengths and the state that survives a reset
of the other domain are given in the interface document.

6.3 Modes
---------

The four modes are listed in the table below. Each has its own SDC, read by
sign-off under these names.

.. table:: Modes
   :widths: 12 12 12 34 30

   =========== ============= =========== ================================ ========================
   Mode        ``scan_mode`` ``scan_en`` Clocks                           Timed
   =========== ============= =========== ================================ ========================
   ``func``    0             0           ``clk`` 1.066667, ``apb_pclk``   all functional paths
                                         5, ``tap_tck`` 20 ns
   ``shift``   1             1           ``clk`` and ``apb_pclk`` 10 ns   chains and lockup
                                         in phase, ``tap_tck`` 20 ns      latches
   ``capture`` 1             0           as ``func``                      every functional path at
                                                                          speed, test muxes too
   ``mbist``   0             0           as ``func``, collar select held  MBIST engine and collars
                                         at 1                             at speed
   =========== ============= =========== ================================ ========================

6.4 Clock tree
--------------

The core clock reaches about 7,650 register clock pins, a third of them
behind the seven clock gates, and the twelve clock pins of the ten macros.
Its skew budget follows from the period. Of the 1,066.7 ps at the slow
corner, 32 ps are clock uncertainty and about 85 ps the clock-to-output and
setup time of a scan register, and 5% of the period, 53 ps, is left to skew,
the same share that the port registers are allowed against the mean
arrival. The targets, at every corner with extracted parasitics, are given
in the table below.

.. table:: Clock tree targets
   :widths: 40 22 38

   ======================================== ============== ===================================
   Figure                                   Target         Reason
   ======================================== ============== ===================================
   skew between any two register clock      53 ps          5% of the period
   pins of ``clk``
   macro clock pin against the mean         within 27 ps   a macro and any register stay
   register arrival                                        inside the 53 ps
   register clock-pin slew at TT            60 ps          sign-off limit
   register on a port path against the      53 ps          port budgets count from the mean
   mean arrival
   ======================================== ============== ===================================

A clock gate stands at the top of its branch, so it is clocked early by
design, and its enable is timed against the gate's own clock pin. Gate pins
are therefore not counted in the skew. Each macro gets a pair of buffers: one beside a driver of the
register tree at the level whose arrival brings the macro nearest the mean
register arrival, and one at the macro's pins (25 fF each), so that the
long wire to the macro never loads a net of the register tree. A macro
clocked late pays twice: its inputs need about 50 ps of hold, which grows by
the lateness in delay cells on the write paths, and its read data leaves late.

Sinks are clustered by at most 16 registers within 24 um. There is about one
register for every 3 um2 of standard-cell area, so 16 registers fill a dense
area of about 7 um square, and in sparse areas the diameter bounds the
leaf: 16 clock pins of 0.46 fF and about 50 um of wire keep a BUFx8 leaf
driver near 30 ps of slew at the slow corner. The trunk uses BUFx12f with a
BUFx16f root, and the upper half of the tree levels is routed with a
non-default rule of double spacing. Clock nets route on M4 to M7, away from
the pin layers.

A branch point that falls on a macro is legalized at the macro's edge, far
from the registers it serves. After the tree is built, a tree buffer whose
loads lie more than 30 um away across a macro is moved to the centroid of
its loads, so the long wire is driven once by the buffer above it instead of
fanning out to every leaf.

7 Test
======

The test sequences, the pin states of each test mode and the chain
definition file are given in the Beam-search decoder slice test document.

7.1 Scan
--------

Scan covers every flop of the ``clk`` and ``apb_pclk`` domains in 32 chains
balanced within four flops, ordered by placement, with a lockup latch
(``DLLx1``) wherever a chain crosses between the two domains. The TAP domain
is not scanned, since it controls test, and the flops of the reset
synchronizers are not scanned, since they are the only flops with an
asynchronous reset. No chain ends on a synchronizer's first stage. Scan ports
stand in the RTL with the outputs tied low, and the flow swaps flops for
``SDFHx*`` scan flops and stitches the chains.

Clock gates take ``scan_en`` as their test enable. They are open during shift
and follow their functional enables during capture, so a fault on a gate's
enable is observed by the at-speed capture.

7.2 MBIST
---------

The MBIST engine runs March C- (10N) on the ten macros one after another, in
the order trie 0, trie 1, tag, data 0 to 3, heap 0, heap 1, finished set, at
core speed through their collars. A collar registers only the engine's side,
so the functional path gains one 2:1 mux and no cycle. The per-macro fail bits
are readable on both the TAP and APB.

MBIST destroys the macros' contents and never starts by accident. The engine
accepts a start only as a new event, a change of a toggle that the falling
TCK edge in Update-DR of MBIST_RUN makes, and only after a synchronized flag
has shown that the TAP passed through Test-Logic-Reset since ``rst_n`` was
last released. Test-Logic-Reset clears the toggle on a falling edge, half a
TCK period after the flag rises, and the engine ignores any change of the
toggle while the flag shows the TAP in that state, so a TAP reset neither
starts nor stops a run. Inside the engine the toggle passes one flop more
than the flag, which keeps that order when their two synchronizers resolve a
``clk`` cycle apart. A start first drops every ready and waits until no
transfer or fill is outstanding. A joint state whose first beat has been
offered is sent to its end first, with ``jnt_lp_ready`` open meanwhile. After MBIST the functional logic stays idle,
with every ready low, until the next ``rst_n``.

8 Floorplan and power
=====================

8.1 Outline
-----------

The slice is delivered with ``BEAM_WIDTH`` = 6, the width whose cell count
comes nearest the planned 49,000 instances. The trial synthesis of
2026-12-22 gave 63,952 cells at a width of 6, 71,843 at 8 and 92,351 at 12,
buffers and ties included and macros excluded.

The outline is a rectangle whose west edge is 1.3 times its north edge. The
core area is the synthesized netlist's standard-cell area plus 6,966 um2 of
macros, divided by 0.47, and is fixed at RTL freeze.

8.2 Placement
-------------

The floorplan follows the data flow. The four data macros stand along the
north edge at its west end as two back-to-back pairs (data 0 R0 with pins
west, data 1 MY with pins east, data 2 R0, data 3 MY), so every pin edge faces
a routing channel. Channel C0, between data 0 and the west core edge, is at
least 14 um wide and holds data 0's read registers and the state output
registers. The read data is registered in the channels and carried to the
upper west edge on M5 to M7 over the macros, whose obstructions stop at M4.
Fills come straight down from the north edge into the same channels. The tag
macro sits at the east end of the band beside the cache control. The selector
and ingress sit in the south-west next to the log-probability pins, the trie
macros at the centre, and the heap and finished set in the north-east by the
frame controller. Every macro lies flush against the core edge or at least
14 um from it, so no short row loses its taps.

8.3 Routing layers
------------------

Signals route on M2 to M7. A third of the M7 tracks is kept free for the
chip's north-south buses as at least three full-height vertical bands, clear
of the cache channels, held by routing obstructions in the block and in its
LEF. No power strap or via stack lands in a band. M8 and M9 carry only power.

8.4 Power grid and drop
-----------------------

The grid uses M1 rails, M2 followpins, M5 and M6 straps and an M8 and M9 mesh
fed from bumps. The bump model is an array on a 50 um pitch with VDD and VSS
alternating in a checkerboard, so each rail's nearest bumps are 70.7 um apart
on the diagonal and 100 um apart along an axis. The static drop limit is 3%
per rail at 1.25 times the peak workload's power, which is 2.4% at the
workload's own power because static drop is linear in current. Each 256x128
macro counts at 2.0 mW and every other macro at 0.8 mW, and sign-off reads
macro views with their own power groups removed so that these budgets are the
whole macro power.

9 Verification
==============

9.1 Reference model
-------------------

``model/bsd_model.py`` implements sections 2 and 4 bit for bit, including the
cache's hit and miss sequence, and writes the expected port traces of each
test case under ``tests/cases/``. It is timing-free: it gives the order and
contents of state headers and requests, miss requests and label words, and the
final counters.

9.2 Test engines
----------------

The testbench's prediction and joint engines compute their data with the
functions below, which the reference model shares. ``mix32`` is the integer
hash

.. code-block:: text

   mix32(x): x ^= x >> 16; x *= 0x7feb352d; x ^= x >> 15;
             x *= 0x846ca68b; x ^= x >> 16        (all modulo 2^32)

A miss request R (48 bits) is answered with four 512-bit beats. Words 0 and 1
of beat 0 carry R (word 0 = R[31:0], word 1 = R[47:32] zero-extended). Every
other 32-bit word w of beat b is

.. code-block:: text

   mix32(R[31:0] XOR mix32(R[47:32] XOR ((16*b + w) << 16)))

The joint engine reads R from the state it receives and checks every other
word. The log-probability of label l (0 to 1023, and 1024 for blank) for a
state R in the frame whose header carries f = hdr[7:0] is

.. code-block:: text

   key  = {clen, label2, label1} of R, AND a per-test context mask
   v    = mix32(mix32(seed XOR f) XOR mix32(key) XOR mix32(l OR 0x80000000))
   lp   = -min(32767, FLOOR + (v >> (32 - SHIFT)))                for labels
   lp   = -min(32767, FLOOR + (v >> (32 - SHIFT + BLANK_BIAS)))   for blank

with a per-test seed, SHIFT (1 to 15), BLANK_BIAS (0 to SHIFT) and FLOOR (a
multiple of 32 from 0 to 32,736). A shift by 32 gives 0, so blank is exactly
-FLOOR when BLANK_BIAS equals SHIFT. A small SHIFT makes
many equal scores, SHIFT 15 or a FLOOR near 32,000 gives full-scale
log-probabilities, BLANK_BIAS
equal to SHIFT makes blank dominate every frame, and a context mask of zero
gives every hypothesis the same distribution, which keeps twin prefixes apart
and fills the trie.
