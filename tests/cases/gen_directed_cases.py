#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_directed_cases.py -- cases with directed log-probability rules
# ----------------------------------------------------------------------------

import argparse
import sys
import textwrap
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import bsd_model as model
import gen_cases
from bsd_model import BLANK, LABELS, LogProbs, Utterance

BEAM_WIDTH = 6

LP_MIN       = -32768
RULE_DEEP    = 1
RULE_RESERVE = 2

# ============================================================================
# Rules
# ============================================================================

# Each rule gives a state's 1,025 log-probabilities from its request word and
# the frame, as the testbench's joint engine does with the same rule number.

def request_fields(request):
    return (request >> 46) & 0x3, (request >> 36) & 0x3FF, (request >> 26) & 0x3FF


class DeepScores:
    """Trailing hypotheses fall 16,383 a frame behind the leader. In the frame
    given as the argument every beat of theirs holds lanes on both sides of
    -2^20, turned so that each pair of a lower and an upper lane is once first
    and second of its half, while the leader holds the candidate list at
    -1,000 and continues the frame for one more step."""

    def __init__(self, frame):
        self.frame = frame

    def log_probs(self, request, frame):
        context_length, label2, label1 = request_fields(request)
        deep = (frame & 0xFF) == self.frame
        values = [LP_MIN] * (LABELS + 1)
        if context_length == 0:
            for label in range(1, 13):
                values[label] = 0
        elif context_length == 1 and label1 == 1:
            values[BLANK] = -2000 if deep else -16384
            if deep:
                for label in range(16, 28):
                    values[label] = -1000
        elif context_length == 1:
            values[BLANK] = -32767
            if deep:
                for label in range(LABELS):
                    beat, lane = label >> 4, label & 15
                    if lane < 8:
                        values[label] = -((lane - beat) & 7)
                    else:
                        values[label] = -(65 + ((lane - 8 - (beat >> 3) + 1) & 7))
        return LogProbs(values)


def chain_label(frame, step, chain):
    """Label of a chain node made in a frame's given continuation. The chain
    number is scrambled with a multiplier that changes with every step, so
    the hashes of parallel chains never cancel out."""
    position = 4 * (frame & 0xFF) + step
    multiplier = 2 * ((37 * position) & 31) + 1
    return 0x200 | (frame & 1) << 8 | (step & 3) << 6 | (((chain + 1) * multiplier) & 63)


def chain_fields(label, frame):
    """(made in this frame, step, chain) of a chain label, or None."""
    if not label & 0x200:
        return None
    current = ((label >> 8) & 1) == (frame & 1)
    step = (label >> 6) & 3
    made = frame if current else frame - 1
    for chain in range(8):
        if chain_label(made, step, chain) == label:
            return current, step, chain
    return None


class NodeReserve:
    """A prefix chain (chain 7) splits into chains 0 to K-2 at a given frame
    and step, and chain 0's first node adds chain K-1 one step later. Spare
    candidates at -32,768 fill the rest of every candidate list. The argument
    is {fork frame[23:16], fork step[15:8], K[7:0]}."""

    def __init__(self, argument):
        self.fork_frame = (argument >> 16) & 0xFF
        self.fork_step = (argument >> 8) & 0xFF
        self.chains = argument & 0xFF

    def log_probs(self, request, frame):
        context_length, label2, label1 = request_fields(request)
        frame &= 0xFF
        values = [LP_MIN] * (LABELS + 1)
        if context_length == 0:
            values[BLANK] = -1
            if frame == 0:
                values[chain_label(0, 0, 7)] = 0
            return LogProbs(values)
        found = chain_fields(label1, frame)
        if found is None:
            return LogProbs(values)
        current, step, chain = found
        next_step = step + 1 if current else 0
        made = frame if current else frame - 1
        forks = (frame, next_step) >= (self.fork_frame, self.fork_step)
        if chain == 7 and forks:
            for other in range(self.chains - 1):
                values[chain_label(frame, next_step, other)] = 0
        elif next_step < 3:
            values[chain_label(frame, next_step, chain)] = 0
            if chain == 0 and made == self.fork_frame and step == self.fork_step:
                values[chain_label(frame, next_step, self.chains - 1)] = 0
        if current and step == 2:
            values[BLANK] = 0
        return LogProbs(values)


@dataclass
class DirectedUtterance(Utterance):
    rule: int = 0

    @property
    def flags(self):
        return super().flags | (self.rule & 0x3) << 2

    def engine(self):
        if self.rule == RULE_DEEP:
            return DeepScores(self.seed)
        return NodeReserve(self.seed)


# ============================================================================
# Traced model
# ============================================================================

class TracedSlice(model.Slice):
    """The model with the scores of every frame's live list, each
    continuation's free-node count and every forced commit."""

    def run_utterance(self, frames, engine):
        self.frame_scores = []
        self.continuations = []
        self.cuts = []
        return super().run_utterance(frames, engine)

    def _run_frame(self, frame, live):
        self.frame = frame
        self.frame_scores.append([hypothesis.score for hypothesis in live])
        return super()._run_frame(frame, live)

    def _expand(self, frame, step, live, finished):
        self.step = step
        return super()._expand(frame, step, live, finished)

    def _advance(self, live, chosen):
        self.continuations.append((self.frame, self.step, self.trie.free_count, len(chosen)))
        return super()._advance(live, chosen)

    def _commit(self, live, frames_done):
        forced = self.result.forced_commits
        kept = super()._commit(live, frames_done)
        if self.result.forced_commits > forced:
            self.cuts.append(frames_done)
        return kept


def trace(utterance):
    traced = TracedSlice(BEAM_WIDTH)
    traced.reset()
    result = traced.run_utterance(utterance.frames, utterance.engine())
    return traced, result


# ============================================================================
# Cases
# ============================================================================

DEEP_FRAME   = 64
DEEP_BOUNDARY = -(1 << 20)

# Fork frames and steps to try, with K = BEAM_WIDTH - 1 chains
RESERVE_FORKS = [(0, 2), (0, 1), (1, 0), (1, 1), (1, 2), (2, 0), (2, 1), (2, 2)]
RESERVE_PROBE = 80


def deep_scores():
    utterance = DirectedUtterance(frames=DEEP_FRAME + 1, seed=DEEP_FRAME, shift=15,
                                  reset=True, rule=RULE_DEEP)
    traced, result = trace(utterance)
    problems = []
    if result.frame_steps != [2] + [1] * (DEEP_FRAME - 1) + [2]:
        problems.append(f"frames take {result.frame_steps} steps, expected 2, then 1 and 2 last")
    trailing = traced.frame_scores[DEEP_FRAME][1:]
    if len(set(trailing)) != 1 or not trailing[0] - 7 >= DEEP_BOUNDARY > trailing[0] - 65:
        problems.append(f"trailing scores {trailing} in frame {DEEP_FRAME} do not straddle "
                        f"{DEEP_BOUNDARY}")
    if result.saturations:
        problems.append("a score saturates")
    return utterance, problems


def reserve_critical(traced):
    """The continuation after the first cut that finds B or B + 1 free
    nodes and allocates B, or None."""
    if not traced.cuts:
        return None
    frame = traced.cuts[0]
    for item in traced.continuations:
        if item[0] == frame and item[1] <= 1 and item[2] in (BEAM_WIDTH, BEAM_WIDTH + 1) \
                and item[3] == BEAM_WIDTH:
            return item
    return None


def node_reserve():
    problems = ["no fork gives the continuation"]
    for fork_frame, fork_step in RESERVE_FORKS:
        argument = fork_frame << 16 | fork_step << 8 | (BEAM_WIDTH - 1)
        probe = DirectedUtterance(frames=RESERVE_PROBE, seed=argument, shift=15, reset=True,
                                  rule=RULE_RESERVE)
        traced, result = trace(probe)
        critical = reserve_critical(traced)
        if critical is None or result.merged:
            continue
        utterance = DirectedUtterance(frames=critical[0] + 2, seed=argument, shift=15,
                                      reset=True, rule=RULE_RESERVE)
        traced, result = trace(utterance)
        if reserve_critical(traced) == critical:
            return utterance, []
    return None, problems


@dataclass
class DirectedCase:
    name:    str
    host:    str
    purpose: str
    build:   object


CASES = [
    DirectedCase("deep_scores", "stop_rule",
                 f"five hypotheses that fall 16,383 further behind the best one in every "
                 f"frame, until in frame {DEEP_FRAME} their candidates lie on both sides of "
                 f"-2^20, in lane orders that bring every pair of a lower and an upper lane to "
                 f"the front of its half. The best hypothesis holds the candidate list at "
                 f"-1,000 in that frame, which continues for one step, and every other frame "
                 f"after the first ends after step 0.",
                 deep_scores),
    DirectedCase("node_reserve", "backpressure",
                 "five chains under one fork, grown until a forced commit cuts the prefix "
                 "above the fork, after which a step continues with exactly B or B + 1 free "
                 "nodes and allocates B, with no release pending.",
                 node_reserve),
]


# ============================================================================
# Output
# ============================================================================

README_TITLE = "Directed cases"
NEXT_TITLE   = "Review cases"


def fill(text, **options):
    return textwrap.fill(text, width=78, break_on_hyphens=False, **options)


def readme_section(lines):
    rule = "=" * len(README_TITLE)
    intro = ("The cases below are generated by ``tests/cases/gen_directed_cases.py``. Their "
             "joint engine follows a directed rule instead of the hash formula, chosen by flag "
             "bits 3:2 (1 deep scores, 2 node reserve), and the seed word is the rule's "
             "argument. Each runs after the case of a host run, which names it with "
             "``+then=``.")
    deep = ("Deep scores gives the empty prefix 0 for labels 1 to 12, the prefix ending in "
            "label 1 a blank of -16,384, the other one-label prefixes a blank of -32,767 and "
            "every two-label prefix -32,768 throughout. In the frame that the argument gives, "
            "the prefix ending in label 1 has labels 16 to 27 at -1,000 and a blank of "
            "-2,000, and the other one-label prefixes have the label log-probabilities below. "
            "Every other log-probability is -32,768.")
    deep_formula = ["lp(16k + j) = -((j - k) mod 8)                   for j < 8",
                    "            = -(65 + ((j - 8 - k/8 + 1) mod 8))  for j >= 8"]
    reserve = ("Node reserve builds chains of the labels below, with f the frame, s the "
               "continuation within the frame (0 to 2) and c the chain. The multiplier m "
               "changes at every step, so the hashes of parallel chains never cancel out. "
               "The empty prefix has a blank of -1 and starts chain 7 in frame 0. A chain "
               "node gives 0 to the next label of its chain, and a node made by the last "
               "continuation of the current frame has a blank of 0. Chain 7 splits into "
               "chains 0 to K-2 at the fork, and chain 0's first node adds chain K-1 one step "
               "later. The argument holds the fork frame, the fork step and K in bytes 2, 1 "
               "and 0. Every other log-probability is -32,768.")
    reserve_formula = ["label(f, s, c) = 0x200 | (f mod 2) << 8 | s << 6 | ((c + 1) m mod 64)",
                       "m              = 2 ((37 (4f + s)) mod 32) + 1"]
    text = [README_TITLE, rule, "", fill(intro), "",
            fill(deep), "", ".. code-block:: text", ""]
    text += ["   " + line for line in deep_formula]
    text += ["", fill(reserve), "", ".. code-block:: text", ""]
    text += ["   " + line for line in reserve_formula]
    text += ["", "The directed cases and their host runs are listed in the table below.", "",
             ".. table:: Directed cases", "",
             "   ============  ============  ======  ==========",
             "   Case          Host run      Frames  Argument",
             "   ============  ============  ======  =========="]
    for name, host, frames, argument, purpose in lines:
        text.append(f"   {name:12s}  {host:12s}  {frames:<6d}  0x{argument:x}")
    text.append("   ============  ============  ======  ==========")
    text.append("")
    for name, host, frames, argument, purpose in lines:
        text.append(fill(f"* ``{name}``: {purpose}", subsequent_indent="  "))
    return "\n".join(text) + "\n"


def update_readme(path, section):
    """Puts the section ahead of the review cases, whose generator rewrites
    everything from its own title on."""
    text = path.read_text() if path.exists() else ""
    own = f"\n{README_TITLE}\n{'=' * len(README_TITLE)}\n"
    following = f"\n{NEXT_TITLE}\n{'=' * len(NEXT_TITLE)}\n"
    tail = ""
    if following in text:
        tail = text[text.index(following):]
        text = text[:text.index(following)]
    if own in text:
        text = text[:text.index(own)]
    path.write_text(text.rstrip("\n") + "\n\n" + section + tail)


def main():
    parser = argparse.ArgumentParser(description="Write the cases with directed log-probabilities.")
    parser.add_argument("--out", type=Path, default=Path("tests/cases"), help="output folder")
    parser.add_argument("--only", nargs="*", help="case names to generate")
    arguments = parser.parse_args()

    failed = []
    lines = []
    for spec in CASES:
        if arguments.only and spec.name not in arguments.only:
            continue
        utterance, problems = spec.build()
        if problems:
            for problem in problems:
                print(f"{spec.name:14s} purpose not met: {problem}")
            failed.append(spec.name)
            continue
        case = model.run_case([utterance], BEAM_WIDTH)
        gen_cases.write_case(arguments.out / spec.name, case)
        lines.append((spec.name, spec.host, utterance.frames, utterance.seed, spec.purpose))
        row = gen_cases.summary(case)
        print(f"{spec.name:14s} frames {row['frames']:4d}  hypotheses {row['hypotheses']:5d}  "
              f"misses {row['misses']:4d}  labels {row['labels']:4d}  forced {row['forced']}  "
              f"cycles {row['cycles']:7d}  argument 0x{utterance.seed:x}", flush=True)

    if not arguments.only and lines:
        update_readme(arguments.out / "README.rst", readme_section(lines))

    if failed:
        print(f"purpose not met: {' '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
