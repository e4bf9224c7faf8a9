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
        feed sites of a 50 um alternating array.                  pitch, worst offset kept, sources   sources (0.87% at the
                                                                  at pad footprints (8.4).            worst of eight offsets)
   12   Macro power counted twice, 44 mW against a       medium   Sign-off reads macro views with     ``strip_macro_power.py``
        budget of 12.8 mW.                                        their power groups removed.         self test; sign-off
                                                                                                      ``power`` (macros 12.84 mW)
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
   17   The last flag has no beat to carry it when all   medium   Every utterance ends with one       ``empty_utterance``
        labels were already sent, or in a silent                  closing beat, last set and
        utterance.                                                label-present clear (2.10).
   18   A forced commit walks hundreds of trie nodes     medium   The best hypothesis is never        ``node_pressure``; open
        between frames and breaks the 10-cycle                    dropped, so its lookup starts at    item, see section 2
        turnaround.                                               once and the walk runs during its
                                                                  65 beats; the next hypothesis
                                                                  waits for the walk.
   19   Clock-gate enable faults escape the at-speed     medium   Clock-gate test enable on           capture-mode timing of the
        scan test, because a test enable tied to                  ``scan_en``, so gates follow their  gate enables
        ``scan_mode`` holds every gate open in capture.           functional enables in capture
                                                                  (7.1).
   ==== ================================================ ======== =================================== ==========================

2 Open items
============

A forced commit with long unsent paths (finding 18) still delays the second
hypothesis of that frame by the length of the walk, about the total path
length of the dropped hypotheses. In the frame controller's unit case with
481 nodes in use this is several hundred cycles, far past the 40-cycle step
overhead in that frame. The turnaround is not affected, and the sustained
workload, which never forces a commit, measures 18 cycles of overhead.
