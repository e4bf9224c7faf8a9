.. ----------------------------------------------------------------------------
.. design_review.rst -- review findings against the plan
.. ----------------------------------------------------------------------------

==============================================
Beam-search decoder slice: design review
==============================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each finding
below was worked as a concrete case. The table gives the failing case, its
severity, the fix taken into the specification, and the test or run that
covers it. Bench runs are named by their ``+test`` value.

.. table:: Review findings
   :widths: 4 34 8 30 24

   ==== ================================================ ======== =================================== ==========================
   No.  Failing case                                     Severity Fix                                 Covered by
   ==== ================================================ ======== =================================== ==========================
   1    Scores only fall. At full-scale                  high     The best finished score is          ``long_utterance``, scores
        log-probabilities the best path saturates at              subtracted from every carried       checked through the model's
        -2^23 after about 64 frames, then every frame             score at each frame change          state and label traces
        stops after step 0 and no label is emitted.               (specification 2.7).
   2    Trie nodes leak across frames. Eight             high     Forced commit between frames while  ``node_pressure``, label
        hypotheses with distinct first labels and tied            fewer than 4 x B nodes are free     stream and FORCED_COMMITS
        later labels keep 24 nodes a frame and pass 512           (2.9).                              against the model
        nodes in frame 22 at a beam of 8.
   3    Without TRST the TAP powers up random. A stale   high     Start only on an Update-DR toggle   ``mbist`` (random TAP
        MBIST_RUN level starts March C- after ``rst_n``           after Test-Logic-Reset since        state then ``rst_n``;
        in mid-decode and overwrites a state beat.                ``rst_n``, quiesce first, stay      MBIST in mid-traffic;
                                                                  locked until ``rst_n`` (7.2).       traffic refused after)
   4    ``rst_n`` alone in the middle of a fill: the     high     The engine's link end shares        ``reset_core``; Murphi
        engine still sends beats 3 and 4, which land as           ``rst_n``, credits granted after    model of the prediction
        half of the next state, and keeps old credits.            the tag sweep, unexpected beats     link
                                                                  dropped and counted.
   5    A reset of one side during a clock crossing      medium   Each domain clears its end of every ``reset_apb``,
        repeats an APB command or invents a toggle that           crossing from the other domain's    ``reset_core``
        loads a reset value (a frame count of 0).                 synchronized reset (6.2).
   6    The joint link is not pipelined, so each         high     State of i+1 sent while i streams,  ``workload``,
        hypothesis costs 69 cycles and the step                   joint engine holds one state ahead  ``step_overhead_cycles``
        overhead reaches 56 at a beam of 12.                      (3.4).
   7    A register in the MBIST collar makes the         high     The collar registers only the       ``workload``,
        turnaround 11 cycles.                                     engine's side (7.2).                ``turnaround_cycles``;
                                                                                                      placed timing in ``func``
                                                                                                      and ``mbist``
   8    Emitting a shared prefix released nodes that     high     The deepest emitted node stays as   ``node_pressure`` (best
        live hypotheses still referenced, so a later              root; releases only at a zero       hypothesis ends at the
        walk reads a reused node.                                 count (2.8, 2.9).                   emitted prefix, then misses)
   9    Twin hypotheses never merge, so the trie never   high     Covered by the forced commit of     ``node_pressure`` (context
        converges and fills in about 64 labels.                   finding 2.                          mask 0 makes twins)
   10   Dropping each candidate below the best finished  medium   The frame ends only when no         ``stop_rule``
        score narrows the beam.                                   candidate beats the best finished
                                                                  score (2.7).
   11   A bump every 50 um on each rail doubles the      high     Checkerboard array on a 50 um       sign-off ``ir`` with bump
        feed sites of a 50 um alternating array.                  pitch, sources at pad footprints    sources at (25, 25) um,
                                                                  (8.4). Sign-off feeds the offset    which is not the worst
                                                                  (25, 25) um. The worst offset of    offset; the worst only by
                                                                  the 5 um sweep, (6.5, 4.2) um, is   the power report's scaled
                                                                  not signed off.                     estimate (about 1.02%)
   12   Macro power counted twice, 44 mW against a       medium   Sign-off reads macro views with     ``strip_macro_power.py``
        budget of 12.8 mW.                                        their power groups removed.         self test; sign-off
                                                                                                      ``power`` (macros 12.85 mW)
   13   Power via stacks through M7 land on the          medium   Free third of M7 held as            floorplan check script in
        reserved M7 tracks.                                       full-height bands with no power     CI
                                                                  shape (8.3).
   14   Channel C0 at 12 um breaks the rule of a macro   low      C0 at least 14 um wide (8.2).       floorplan check script in
        flush or at least 14 um from the core edge.                                                   CI
   15   Emitted ancestors are never freed: a single      high     The old root and every node above   ``long_utterance``,
        surviving path of 481 emitted labels leaves 31            the new root are freed when the     ``node_pressure``
        nodes free, and the forced commit loops forever.          root advances (2.9).
   16   A core reset leaves old log-probabilities in     high     The joint engine's link end, its    ``reset_core`` (engines
        the joint engine, which misalign every later              held state and log-probability      reset with ``rst_n``)
        hypothesis, since the link has no tag or last.            pipeline, share ``rst_n``
                                                                  (interface 2.2).
   17   The last flag has no beat to carry it when all   medium   Every utterance ends with one       ``stop_rule`` (its last
        labels were already sent, or in a silent                  closing beat, last set and          two utterances)
        utterance.                                                label-present clear (2.10).
   18   A forced commit walks hundreds of trie nodes     medium   The cut reads the branch that each  ``node_pressure`` and
        between frames and breaks the 10-cycle                    hypothesis carries, the dropped     ``forced_commit`` (every
        turnaround.                                               branches are released in cycles     all-hit step); frame unit
                                                                  without another command, and the    cases with 481 nodes in
                                                                  emission follows each node's child  use; see section 2
                                                                  field down from the root (2.9,
                                                                  3.4).
   19   Clock-gate enable faults escape the at-speed     medium   Clock-gate test enable on           capture-mode timing of the
        scan test, because a test enable tied to                  ``scan_en``, so gates follow their  gate enables
        ``scan_mode`` holds every gate open in capture.           functional enables in capture
                                                                  (7.1).
   ==== ================================================ ======== =================================== ==========================

2 Open items
============

Finding 18 is answered by the forced commit of specification section 2.9
and its implementation in section 3.4, and stays open with the findings of
the review in section 3. A frame change now makes at most one cut,
before the emission. The frame controller chooses the dropped hypotheses from
the branch that every hypothesis carries, the trie releases the dropped
branches in cycles in which it has no other command, and the emission follows
the child field of each node down from the root instead of walking the best
path up. The results are given in the table below.

.. table:: Forced commit before and after the change
   :widths: 52 24 24

   ================================================== ============ ===========
   Measurement                                        Before       After
   ================================================== ============ ===========
   frame unit case, 481 nodes: second lookup of the   1,420 cycles 85 to 91
   frame after the forced commit                                   cycles
   same case: second lookup of the frame before it    87 cycles    13 or 14
                                                                   cycles
   ``node_pressure``: first step after the forced     1,187 cycles 15 cycles
   commit, two misses
   ``node_pressure`` and ``forced_commit``: worst     not run      15 cycles
   overhead of an all-hit step
   ``workload``: step overhead, turnaround            18, 10       18, 10
   ================================================== ============ ===========

Three limits remain. A cut that follows, within one frame, a move of the root
to a node with more than one child waits for the branch walks of that frame,
up to the path length of the live list. In the test cases no cut follows a
move of the root at the frame change before it. When the best hypothesis sits
at the root, the other hypotheses are released in order with the frame's
commands, so a long dropped path can delay the next step's allocations. The
reserve of 4 x B nodes holds only while every cut leaves 3 x B nodes free
(specification, section 2.9).

3 Review of the forced-commit change
====================================

The changed specification (sections 2.8, 2.9, 3.4 and the trie word) was
reviewed against the requirements alone, without the RTL or the model, by
working concrete cases at a beam width of 6. The findings are listed in the
table below. None of them has been answered in the specification yet, so
finding 18 stays open until they are. Section 3.1 gives what the model and
the RTL show for each.

.. table:: Findings on the forced-commit change
   :widths: 5 47 9 39

   ==== =============================================== ======== ======================================
   No.  Finding                                         Severity Proposed answer
   ==== =============================================== ======== ======================================
   20   The node reserve fails in a reachable case:      high     Give node shortage a defined outcome
        one hypothesis at the root, the best branch               (keep only L[0], or end the frame as
        split into two chains of about 240 nodes, no              if the stop rule fired), and redo the
        cut while N_free is 24, then a cut that frees             reserve argument, also for a live list
        only the old root leaves 10 nodes, and the                of one hypothesis.
        next frame finds no free node.
   21   A cut right after the root moves to a node       high     Bound the walk in the algorithm, or
        with several children waits for the branch                choose a cut that needs no branches.
        walks, about 400 cycles of step overhead in
        the case worked, against the limit of 40.
   22   The one-child test of the emission holds only    high     State the test, make the emission
        once the frame-end releases have settled; the             wait for the releases with a stated
        text does not account for that wait, which                rate and worst case, or let a pass
        can reach hundreds of cycles after a frame                without a cut run behind the next
        end that frees long paths.                                step.
   23   Releases of dropped branches that run later      high     Stop the releases at the branch nodes
        can cascade into the old root after it was                and free the old root exactly once.
        freed, or into a node that was allocated again.
   24   With the best hypothesis at the root, the        medium   Write the root word at once and
        dropped chains are released in order with the             release the chains in the background.
        frame's commands, with no bound on the delay.
   25   Releases pending at the free-node test can       medium   Give the release rate and the priority
        delay hypothesis 1 or the pass, and an                    of walks, releases and the pass, and
        allocation from an empty pool must wait.                  derive the bound.
   26   A full label queue at a cut lies outside the     medium   Add the label stream's readiness to
        conditions of the throughput figures, and the             the conditions, and give the queue
        limit of four hypotheses is not derived.                  depth.
   27   The last frame's final emission and the ready    medium   Release all hypotheses but L[0]
        point for the next utterance are not given.               first, then walk down, and bound the
                                                                  next utterance's first step.
   28   Twin hypotheses can make two nodes for one       low      Say that nodes, not prefixes, decide
        prefix, so emission and cuts work on nodes.               emission and cuts, and test the case.
   ==== =============================================== ======== ======================================

The review found these to hold: the trie word fits the macro and a six-bit
reference count suffices, a frame allocates at most 3 x B nodes, the
free-node test reaches the model's decision because pending releases only
raise N_free, L[0] is never dropped, so the turnaround of 10 edges stands
with a hit, both kinds of cut and the emission are exact apart from the
order in finding 23, and the emitted words always spell a prefix of the
final best path.

3.1 Findings against the model and the RTL
------------------------------------------

The findings were checked against the reference model and the RTL at a beam
width of 6. A search over 1,408 model utterances of 200 to 400 frames (label
masks, score shifts and blank biases varied) gave 269 forced commits. Cases
that reach a finding are generated by ``model/gen_review_cases.py`` into
``tests/cases/`` and run on the RTL by ``make review-cases``, which builds the
testbench with assertions and binds ``tests/commit_monitor.sv`` into the trie
and frame units. The monitor tracks every node's use, the waits of the commit
pass, and the idle cycles of the joint link. It was shown to fail when one
allocation is dropped from its view (``+monitor_selftest``). The results are
given in the table below.

.. table:: Findings checked against the model and the RTL
   :widths: 6 16 78

   ==== ============== ===========================================================
   No.  Result         What was run or read
   ==== ============== ===========================================================
   20   not reached    No model run ran short of nodes. The fewest free nodes
                       after a cut was 178. The case needs every dropped
                       hypothesis held within about 10 labels of the root by
                       blank alone for 33 frames or more. By reading the RTL, an
                       allocation from an empty pool waits for ever, so the
                       step would hang where the model stops.
   21   not reached    Every cut came 39 frames or more after a root move. The
                       RTL forgets its branches on every root move, also on a
                       move to a node with one child, which the specification
                       does not say.
   22   confirmed      ``review_frame_end_release``: a frame end releases a path
                       of 156 nodes, which holds the trie for 314 cycles, and the
                       all-hit step that follows takes 139 cycles of overhead
                       against the limit of 40. Labels match the model.
   23   not in the RTL No double free, release into a free node or allocation of
                       a node in use in six monitored runs with 2 to 4 deferred
                       releases. The old root keeps its count and points to
                       itself until the last dropped branch reaches it.
   24   not reached    No cut with the best hypothesis at the root occurred.
   25   seen, small    At the three cuts run on the RTL the decision waited 8 to
                       18 cycles for releases and the next step's overhead was
                       15 cycles.
   26   not reached    ``review_cut_label_stall`` passes at back-pressure level
                       192, but the label queue was never full at the cut.
   27   measured       ``review_final_emission`` passes. The closing beat came
                       444 cycles after the last step for 102 final labels,
                       about 4.3 cycles a label.
   28   confirmed      ``review_split_prefix`` passes on the RTL, which matches
                       the model. After the pass every hypothesis shares its
                       first label on a node of its own, so emission stops at
                       the root.
   ==== ============== ===========================================================

Finding 22 was a miss of the step overhead limit on the RTL. The answers
written from these runs are the following. Frame-end releases run in idle
trie cycles as a cut's dropped branches do, and the commit pass waits for
them (about 70 lines in the trie and frame units). A step continues only
while at least as many nodes are free as it can allocate, and the frame
otherwise ends as if the stop rule had fired (finding 20, about 10 lines). A
forced commit right after a root move keeps only L[0] (finding 21). Findings
23, 25 to 28 need text in the specification only. The answers are in the
specification, model and RTL since 458982b. There the bench passes 17 of 17
runs (step overhead 18, turnaround 10), ``make review-cases`` passes 4 of 4
with 15 cycles of step overhead in ``review_frame_end_release``, and the
model tests pass 54 of 54. Their added ``clk`` registers lengthen the scan
chains to 245 and 246 flops; the stitching deals the flops out in domain
order, so chain 30 still crosses into ``apb_pclk`` as its constraints assume.
The sign-off bench is built without assertions, so the RTL's own assertions
are checked only by ``make review-cases`` and the unit benches.
