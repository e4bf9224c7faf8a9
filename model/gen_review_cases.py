#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_review_cases.py -- cases of the forced-commit review findings
# ----------------------------------------------------------------------------

import argparse
import sys
import textwrap
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bsd_model as model
import gen_cases
from bsd_model import Utterance

BEAM_WIDTH = 6

# ============================================================================
# Traced model
# ============================================================================

class TracedTrie(model.Trie):
    """The trie, with the number of nodes that each release frees."""

    def start(self):
        super().start()
        self.phase = "frame"
        self.freed = []

    def release(self, number):
        before = len(self.nodes)
        super().release(number)
        self.freed.append((self.phase, before - len(self.nodes)))


class TracedSlice(model.Slice):
    """The model with a record of every commit pass and every step's misses.

    The frame end releases the finished entries that left the best list
    before the expanded list, as the RTL does, so a cascade that the RTL runs
    at the frame end is seen as one release of the expanded list. The order
    changes no result of the model.
    """

    def __init__(self, beam_width):
        super().__init__(beam_width)
        self.trie = TracedTrie()

    def run_utterance(self, frames, engine):
        self.passes = []
        self.missed = {}
        return super().run_utterance(frames, engine)

    def _expand(self, frame, step, live, finished):
        misses = len(self.result.misses)
        held = super()._expand(frame, step, live, finished)
        self.missed[(frame, step)] = len(self.result.misses) > misses
        return held

    def _run_frame(self, frame, live):
        result = self.result
        finished = model.FinishedSet(self.finished_hash_bits)
        best_finished = 0
        for step in range(model.STEPS):
            held = self._expand(frame, step, live, finished)
            chosen = self._merge(live, held)
            best_finished = finished.best_score()
            if model.frame_ends(step, chosen[0].score, best_finished):
                if chosen[0].score == best_finished:
                    result.stop_on_equal += 1
                result.frame_steps.append(step + 1)
                break
            live = self._advance(live, chosen)

        ranked = finished.ranked()
        taken = ranked[:self.beam_width]
        self.trie.phase = "finished"
        for slot, entry in ranked[self.beam_width:]:
            self.trie.release(entry.node)
        self.trie.phase = "end"
        for hypothesis in live:
            self.trie.release(hypothesis.node)

        next_live = [model.Hypothesis(score=model.sat24(entry.score - best_finished), hash=entry.hash,
                                      node=entry.node, label1=entry.label1, label2=entry.label2,
                                      context_length=entry.context_length)
                     for slot, entry in taken]
        finished.clear()
        result.peak_nodes = max(result.peak_nodes, self.trie.peak_in_use)
        result.min_free_nodes = min(result.min_free_nodes, model.TRIE_NODES - self.trie.peak_in_use)
        self.trie.peak_in_use = self.trie.in_use
        return self._commit(next_live, frame + 1)

    def _commit(self, live, frames_done):
        trie = self.trie
        end_cascade = max([freed for phase, freed in trie.freed if phase == "end"], default=0)
        trie.freed = []
        trie.phase = "commit"
        free_before = trie.free_count
        forced = self.result.forced_commits
        kept = super()._commit(live, frames_done)

        # shared labels below the root that the nodes do not share
        paths = [[trie.nodes[number].label for number in trie.path_below_root(hypothesis.node)]
                 for hypothesis in kept]
        reach = min(model.EMIT_LIMIT, min(len(path) for path in paths))
        shared = 0
        while shared < reach and all(path[shared] == paths[0][shared] for path in paths):
            shared += 1

        self.passes.append(Pass(frames_done=frames_done, free_before=free_before,
                                free_after=trie.free_count,
                                cut=self.result.forced_commits > forced, live=len(live),
                                kept=len(kept), end_cascade=end_cascade,
                                shared_labels=shared if len(kept) > 1 else 0,
                                best_depth=trie.below_root(kept[0].node)))
        trie.freed = []
        trie.phase = "frame"
        return kept


@dataclass
class Pass:
    frames_done:   int
    free_before:   int
    free_after:    int
    cut:           bool
    live:          int
    kept:          int
    end_cascade:   int
    shared_labels: int
    best_depth:    int


def trace(utterances):
    """Passes and missed steps of each utterance, beside the case itself."""
    traced = TracedSlice(BEAM_WIDTH)
    runs = []
    for utterance in utterances:
        if utterance.reset:
            traced.reset()
        traced.run_utterance(utterance.frames, utterance.engine())
        runs.append((traced.passes, traced.missed))
    return runs


def step_hits(missed, frame):
    return (frame, 0) in missed and not missed[(frame, 0)]


# ============================================================================
# Cases
# ============================================================================

@dataclass
class ReviewCase:
    name:      str
    finding:   int
    procedure: str
    purpose:   str
    seeds:     list
    build:     object
    event:     object


PROBE_FRAMES  = 300
FRAMES_AFTER  = 4
CASCADE_MIN   = 120
FINAL_MIN     = 100


def twin_fill(seed, frames, shift=14, backpressure=0):
    return [Utterance(frames=frames, seed=seed, context_mask=0x0C03, shift=shift, blank_bias=0,
                      reset=True, backpressure=backpressure)]


# Finding 22: a long path released at a frame end, before the emission.
def frame_end_release(passes, missed, frames):
    for item in passes:
        if item.end_cascade >= CASCADE_MIN and item.kept >= 5 and not item.cut \
                and step_hits(missed, item.frames_done) and item.frames_done < frames:
            return item.frames_done
    return None


# Finding 26: a forced commit under back-pressure on the label stream.
def cut_made(passes, missed, frames):
    for item in passes:
        if item.cut and item.frames_done < frames:
            return item.frames_done
    return None


# Finding 27: an utterance that ends with a long final emission.
def long_final(passes, missed, frames):
    if passes and passes[-1].frames_done == frames and passes[-1].best_depth >= FINAL_MIN:
        return frames
    return None


# Finding 28: hypotheses that share labels below the root on separate nodes.
def split_prefix(passes, missed, frames):
    for item in passes:
        if item.shared_labels > 0 and item.frames_done < frames:
            return item.frames_done
    return None


CASES = [
    ReviewCase("review_frame_end_release", 22, "node_pressure",
               f"twin prefixes in which a frame end releases a path of at least {CASCADE_MIN} "
               "nodes before the emission, with five or more hypotheses and every lookup a "
               "hit in the next step, so the step overhead limit holds only if the releases "
               "run behind the next step.",
               [0x600, 0x601, 0x602, 0x603],
               lambda seed, frames: twin_fill(seed, frames), frame_end_release),
    ReviewCase("review_cut_label_stall", 26, "backpressure",
               "the forced commit of ``forced_commit`` with back-pressure level 192 on every "
               "ready, so the label stream and both engines are slow around the cut.",
               [0x1139],
               lambda seed, frames: twin_fill(seed, frames, backpressure=192), cut_made),
    ReviewCase("review_final_emission", 27, "node_pressure",
               f"twin prefixes that end the utterance with the best hypothesis at least "
               f"{FINAL_MIN} labels below the root, so the final emission is long.",
               [0x1139, 0x600],
               lambda seed, frames: twin_fill(seed, frames), long_final),
    ReviewCase("review_split_prefix", 28, "node_pressure",
               "a commit pass after which every hypothesis shares the first label below the "
               "root on nodes of its own, so the emission stops at the root.",
               [0x702, 0x703, 0x704],
               lambda seed, frames: twin_fill(seed, frames, shift=15), split_prefix),
]


def utterance_frames(spec, seed):
    """Frames of the case, or None when the seed does not meet the purpose."""
    probe = spec.build(seed, PROBE_FRAMES)
    passes, missed = trace(probe)[0]
    if spec.event is long_final:
        # end the utterance at the pass that leaves the best hypothesis deepest
        deepest = max(passes, key=lambda item: item.best_depth)
        if deepest.best_depth < FINAL_MIN:
            return None
        return deepest.frames_done
    frame = spec.event(passes, missed, PROBE_FRAMES)
    return None if frame is None else frame + FRAMES_AFTER


def generate(spec):
    for seed in spec.seeds:
        frames = utterance_frames(spec, seed)
        if frames is None:
            continue
        utterances = spec.build(seed, frames)
        passes, missed = trace(utterances)[0]
        if spec.event(passes, missed, frames) is None:
            continue
        return model.run_case(utterances, BEAM_WIDTH), passes
    return None, []


# ============================================================================
# Output
# ============================================================================

README_TITLE = "Review cases"


def readme_section(lines):
    rule = "=" * len(README_TITLE)
    intro = ("The cases below are generated by ``model/gen_review_cases.py`` for the review of "
             "the forced commit (design review, section 3). They are not in the sign-off bench's "
             "list of runs. ``tests/run_case.sh NAME PROCEDURE`` runs one on the RTL under the "
             "testbench procedure named in the table.")
    text = [README_TITLE, rule, "", textwrap.fill(intro, width=78), "",
            ".. table:: Review cases", "",
            "   ========================  =======  =============  ======  =====",
            "   Case                      Finding  Procedure      Frames  Seed",
            "   ========================  =======  =============  ======  ====="]
    for name, finding, procedure, frames, seed, purpose in lines:
        text.append(f"   {name:24s}  {finding:<7d}  {procedure:13s}  {frames:<6d}  0x{seed:x}")
    text.append("   ========================  =======  =============  ======  =====")
    text.append("")
    for name, finding, procedure, frames, seed, purpose in lines:
        text.append(textwrap.fill(f"* ``{name}``: {purpose}", width=78,
                                            subsequent_indent="  "))
    return "\n".join(text) + "\n"


def update_readme(path, section):
    text = path.read_text() if path.exists() else ""
    marker = f"\n{README_TITLE}\n{'=' * len(README_TITLE)}\n"
    if marker in text:
        text = text[:text.index(marker)]
    path.write_text(text.rstrip("\n") + "\n\n" + section)


def main():
    parser = argparse.ArgumentParser(description="Write the cases of the forced-commit review.")
    parser.add_argument("--out", type=Path, default=Path("tests/cases"), help="output folder")
    parser.add_argument("--only", nargs="*", help="case names to generate")
    arguments = parser.parse_args()

    failed = []
    lines = []
    for spec in CASES:
        if arguments.only and spec.name not in arguments.only:
            continue
        case, passes = generate(spec)
        if case is None:
            print(f"{spec.name:26s} purpose not met with seeds "
                  + " ".join(f"0x{seed:x}" for seed in spec.seeds))
            failed.append(spec.name)
            continue
        gen_cases.write_case(arguments.out / spec.name, case)
        utterance = case.utterances[0]
        lines.append((spec.name, spec.finding, spec.procedure, utterance.frames, utterance.seed,
                      spec.purpose))
        row = gen_cases.summary(case)
        cuts = [item.frames_done for item in passes if item.cut]
        print(f"{spec.name:26s} seed 0x{utterance.seed:x} frames {row['frames']:4d} "
              f"states {len(case.states):5d} labels {row['labels']:4d} forced {row['forced']} "
              f"cuts after frames {cuts}", flush=True)

    if not arguments.only and lines:
        update_readme(arguments.out / "README.rst", readme_section(lines))

    if failed:
        print(f"purpose not met: {' '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
