#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py -- expected traces of the testbench cases
# ----------------------------------------------------------------------------

import argparse
import sys
import textwrap
from collections import Counter
from dataclasses import dataclass
from functools import partial
from pathlib import Path
from unittest import mock

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bsd_model as model
from bsd_model import Utterance

# ============================================================================
# Cycle estimate
# ============================================================================

# Rough figures for sizing the cases. The testbench measures the real ones.
HYPOTHESIS_CYCLES = 70
STEP_CYCLES       = 40
MISS_CYCLES       = 24
UTTERANCE_CYCLES  = 150
RESET_CYCLES      = 120


def estimate_cycles(utterance, result):
    cycles = HYPOTHESIS_CYCLES * result.hypotheses + STEP_CYCLES * result.steps \
        + MISS_CYCLES * len(result.misses) + UTTERANCE_CYCLES
    if utterance.reset:
        cycles += RESET_CYCLES
    if utterance.backpressure:
        cycles = cycles * 256 // (256 - utterance.backpressure)
    return cycles


# ============================================================================
# Traced model
# ============================================================================

class TracedSlice(model.Slice):
    """The model, with the live-list positions that each commit pass drops."""

    def _commit(self, live, frames_done):
        kept = super()._commit(live, frames_done)
        survivors = {id(hypothesis) for hypothesis in kept}
        dropped = [position for position, hypothesis in enumerate(live)
                   if id(hypothesis) not in survivors]
        if dropped:
            self.result.__dict__.setdefault("dropped_positions", []).append(dropped)
        return kept


def run_traced(utterances, beam_width):
    with mock.patch.object(model, "Slice", TracedSlice):
        return model.run_case(utterances, beam_width)


def dropped_positions(result):
    return [position for dropped in getattr(result, "dropped_positions", [])
            for position in dropped]


# ============================================================================
# Held list of the selector
# ============================================================================

def held_moves(values, beam_width):
    """Beat-by-beat held list of a step that expands one hypothesis of score 0.

    Each beat's best B candidates (lower lane first on equal scores) are merged
    into the held list, held entries ahead of new ones of equal score. Returns
    every move of a held entry as (position, places, beat, label), and the
    final list as (score, label) pairs.
    """
    held = []
    moves = []
    for beat in range(64):
        lanes = [(values[16 * beat + lane], 16 * beat + lane) for lane in range(16)]
        fresh = sorted(lanes, key=lambda item: -item[0])[:beam_width]
        for position, (score, label) in enumerate(held):
            places = sum(1 for other, _ in fresh if other > score)
            if places:
                moves.append((position, places, beat, label))
        held = sorted(held + fresh, key=lambda item: -item[0])[:beam_width]
    return moves, held


def last_place_moves(values, beam_width):
    """Moves from position 1 to the last place that hold to the end of the step
    and that a later candidate at most 7 below would take over if the moved
    score were 8 lower."""
    moves, held = held_moves(values, beam_width)
    found = []
    for position, places, beat, label in moves:
        if position != 1 or places != beam_width - 2 or held[-1][1] != label:
            continue
        score = values[label]
        later = values[16 * (beat + 1):64 * 16]
        if any(score - 8 < other <= score for other in later):
            found.append((beat, label))
    return found


# ============================================================================
# Purpose checks
# ============================================================================

def common_problems(case):
    problems = []
    for number, result in enumerate(case.results):
        if result.saturations:
            problems.append(f"utterance {number}: a score saturated")

    # The finished entry stores hash[15:0] only, so the case must not depend on
    # whether rule 1 compares 16 or 26 hash bits.
    if any(result.hash_aliases for result in case.results):
        narrow = model.run_case(case.utterances, case.beam_width, finished_hash_bits=16)
        if (narrow.states, narrow.misses, narrow.labels, narrow.expect_words()) != \
                (case.states, case.misses, case.labels, case.expect_words()):
            problems.append("result depends on the hash width of the finished set")
    return problems


def steps_seen(result):
    return Counter(result.frame_steps)


def check_workload(case):
    second = case.results[1]
    counts = steps_seen(second)
    problems = []
    if second.misses:
        problems.append(f"second utterance has {len(second.misses)} misses")
    if sum(count for steps, count in counts.items() if steps > 1) < 2:
        problems.append("fewer than two frames continue past step 0")
    if counts[1] < 10:
        problems.append("fewer than ten blank-dominated frames")
    if second.hypotheses < 250:
        problems.append("fewer than 250 hypotheses a pass")
    return problems


def check_misses(case):
    problems = []
    if sum(len(result.misses) for result in case.results) < 500:
        problems.append("fewer than 500 misses")
    hits = sum(result.hypotheses - len(result.misses) for result in case.results)
    if hits < 50:
        problems.append("fewer than 50 hits")
    return problems


def check_decodes(case):
    problems = []
    for number, result in enumerate(case.results):
        if len(result.labels) < 3:
            problems.append(f"utterance {number} emits fewer than two labels")
    return problems


def check_backpressure(case):
    problems = check_decodes(case)
    counts = steps_seen(case.results[0])
    if len(counts) < 3:
        problems.append("fewer than three different step counts")
    return problems


def check_reset_core(case):
    problems = check_decodes(case)
    aborted = case.results[0]
    if aborted.frames < 6:
        problems.append("aborted utterance too short to reset in mid-traffic")
    if aborted.states.count(0) != 1 or aborted.misses.count(0) != 1:
        problems.append("word 0 recurs in the aborted utterance")
    return problems


def check_node_pressure(case):
    problems = []
    if min(result.min_free_nodes for result in case.results) >= model.FORCE_FREE * case.beam_width:
        problems.append("the trie never runs short of free nodes")
    if sum(result.forced_commits for result in case.results) == 0:
        problems.append("no forced commit")
    if sum(result.root_best_misses for result in case.results) == 0:
        problems.append("no best hypothesis at the emitted prefix that misses")
    if not any(4 in dropped_positions(result) for result in case.results):
        problems.append("no forced commit drops the hypothesis in position 4")
    return problems


def check_ties(case):
    result = case.results[0]
    problems = check_decodes(case)
    if result.tied_candidates < 5 * result.steps:
        problems.append("fewer than five tied held candidates a step")
    if result.stop_on_equal == 0:
        problems.append("no frame stops on an equal score")
    if case.beam_width in LAST_PLACE_SEEDS:
        moved = case.utterances[1]
        values = moved.engine().log_probs(0, 0).values
        if not last_place_moves(values, case.beam_width):
            problems.append("no held entry moves from position 1 to the last place and stays")
        if case.results[1].frame_steps[0] < 2:
            problems.append("the first step of the second utterance ends its frame")
    return problems


def check_stop_rule(case):
    problems = []
    counts = Counter()
    for result in case.results:
        counts.update(steps_seen(result))
    for steps in range(1, 5):
        if counts[steps] == 0:
            problems.append(f"no frame stops after {steps} steps")
    if sum(result.below_best for result in case.results) == 0:
        problems.append("no expanded candidate at or below the best finished score")
    return problems


def check_empty(case):
    closing = [model.closing_word(0)], [model.closing_word(1)]
    if (case.results[-2].labels, case.results[-1].labels) != closing:
        return ["the last two label streams are not closing beats alone"]
    return []


def check_stop_rule_and_empty(case):
    return check_stop_rule(case) + check_empty(case)


# ============================================================================
# Cases
# ============================================================================

def build_workload(attempt):
    seed = 0x51DA + attempt
    return [Utterance(frames=48, seed=seed, shift=15, blank_bias=12, reset=True),
            Utterance(frames=48, seed=seed, shift=15, blank_bias=12)]


def build_misses(attempt, beam_width=8):
    # Give narrow beams more frames, because the misses of a frame scale with B.
    frames = max(6, (48 + beam_width - 1) // beam_width)
    seed = 0x6200 + 4 * attempt
    return [Utterance(frames=frames, seed=seed, shift=15, blank_bias=0, reset=True),
            Utterance(frames=frames, seed=seed, shift=15, blank_bias=0),
            Utterance(frames=frames, seed=seed + 1, shift=15, blank_bias=4, reset=True),
            Utterance(frames=frames, seed=seed + 2, shift=13, blank_bias=2)]


def build_backpressure(attempt):
    return [Utterance(frames=12, seed=0x7300 + attempt, shift=15, blank_bias=9, reset=True,
                      backpressure=96)]


def build_apb_tap(attempt):
    return [Utterance(frames=3, seed=0x8400 + attempt, shift=15, blank_bias=8, reset=True)]


def build_mbist(attempt):
    return [Utterance(frames=3, seed=0x9500 + attempt, shift=15, blank_bias=8, reset=True)]


def build_reset_core(attempt):
    seed = 0xA600 + 2 * attempt
    return [Utterance(frames=8, seed=seed, shift=15, blank_bias=6, reset=True, abort=True),
            Utterance(frames=4, seed=seed + 1, shift=15, blank_bias=8, reset=True)]


def build_reset_apb(attempt):
    return [Utterance(frames=8, seed=0xB700 + attempt, shift=15, blank_bias=8, reset=True)]


@dataclass
class NodePressure:
    frames:            int
    seed:              int
    context_mask:      int
    shift:             int
    blank_bias:        int
    second_seed:       int
    second_blank_bias: int


# Twins (equal scores and equal masked context, different prefixes) never
# merge, so every kept label step adds one node for each twin. A beam of 6 holds
# too few twins for the B = 8 settings, so each width has its own entry, found
# with the model. Other widths use the B = 8 entry and are checked like the rest.
NODE_PRESSURE = {
    6: NodePressure(frames=92, seed=0x167, context_mask=0x0C03, shift=14, blank_bias=0,
                    second_seed=0xC82E, second_blank_bias=6),
    8: NodePressure(frames=64, seed=0x27, context_mask=0x0007, shift=14, blank_bias=4,
                    second_seed=0xC811, second_blank_bias=10),
}


def build_node_pressure(attempt, beam_width=8):
    pressure = NODE_PRESSURE.get(beam_width, NODE_PRESSURE[8])
    return [Utterance(frames=pressure.frames, seed=pressure.seed,
                      context_mask=pressure.context_mask, shift=pressure.shift,
                      blank_bias=pressure.blank_bias, reset=True),
            Utterance(frames=10, seed=pressure.second_seed + attempt, shift=15,
                      blank_bias=pressure.second_blank_bias)]


def first_forced_commit(case):
    """Utterance and frame after which the first forced commit comes, or None."""
    for number, result in enumerate(case.results):
        for word in result.labels:
            if (word >> 29) & 1:
                return number, ((word >> 16) & 0xFFF) - 1
    return None


# Seeds whose first step moves held entry 1 to the last place in one beat,
# found by a search over the first step. Moves by B - 2 places in one beat are
# rare, so each width needs its own seed, and widths without one omit the
# utterance.
LAST_PLACE_SEEDS = {
    6: 0x4AF505,
}


def build_ties(attempt, beam_width=8):
    utterances = [Utterance(frames=36, seed=0xD900 + attempt, shift=2, blank_bias=0, reset=True)]
    if beam_width in LAST_PLACE_SEEDS:
        utterances.append(Utterance(frames=3, seed=LAST_PLACE_SEEDS[beam_width], shift=12,
                                    blank_bias=0))
    return utterances


def build_stop_rule(attempt):
    return [Utterance(frames=20, seed=0xEA00 + attempt, shift=15, blank_bias=10, reset=True)]


def build_empty(attempt):
    return [Utterance(frames=0, seed=0xFB00),
            Utterance(frames=1, seed=0xFB00, shift=15, blank_bias=15)]


# The sign-off bench allows twelve runs, so the empty utterances follow the
# stop-rule utterance in one case.
def build_stop_rule_and_empty(attempt):
    return build_stop_rule(attempt) + build_empty(attempt)


@dataclass
class CaseSpec:
    name:    str
    purpose: str
    build:   object
    check:   object
    tries:   int = 40


# ============================================================================
# Long utterance
# ============================================================================

LONG_SEED   = 0x825
LONG_MARGIN = 32
LONG_PROBE  = 400

# Every log-probability lies between -32,000 and -32,767 (the floor plus up to
# 2,047, clipped), so the best score falls by at least 32,000 a frame and would
# saturate near frame 262 without renormalization, in about 220,000 cycles.
LONG_FLOOR      = 1000
LONG_SHIFT      = 11
LONG_BLANK_BIAS = 10


class LongUtterance:
    """Frames past the point where scores saturate without renormalization."""

    def __init__(self, beam_width):
        self.beam_width = beam_width
        self.probes = {}

    def probe(self, seed):
        if seed not in self.probes:
            utterance = Utterance(frames=LONG_PROBE, seed=seed, context_mask=0, shift=LONG_SHIFT,
                                  blank_bias=LONG_BLANK_BIAS, reset=True, floor=LONG_FLOOR)
            case = model.run_case([utterance], self.beam_width, renormalize=False)
            self.probes[seed] = case.results[0]
        return self.probes[seed]

    def build(self, attempt):
        seed = LONG_SEED + 0x100 * attempt
        saturation = self.probe(seed).saturation_frame
        frames = saturation + LONG_MARGIN if saturation >= 0 else LONG_PROBE
        return [Utterance(frames=frames, seed=seed, context_mask=0, shift=LONG_SHIFT,
                          blank_bias=LONG_BLANK_BIAS, reset=True, floor=LONG_FLOOR)]

    def check(self, case):
        probe = self.probe(case.utterances[0].seed)
        if probe.saturation_frame < 0:
            return ["scores do not saturate without renormalization"]
        problems = []
        if case.results[0].frames <= probe.saturation_frame:
            problems.append("utterance not longer than the saturation point")
        if probe.states[:len(case.states)] == case.states:
            problems.append("states do not depend on renormalization")
        return problems

    def note(self, case):
        saturation = self.probe(case.utterances[0].seed).saturation_frame
        return (f"Without the per-frame renormalization, a score of ``long_utterance`` "
                f"would first saturate in frame {saturation}, so the case runs "
                f"{case.results[0].frames} frames.")


# ============================================================================
# Forced commit
# ============================================================================

def forced_commit_case(beam_width=8):
    """A forced commit that drops long unsent paths, then the steps after it."""

    # Twin prefixes fill the trie as in node_pressure. Each seed was found with
    # the model, and other widths try the B = 8 seed and the three after it.
    seeds         = {6: 0x1139, 8: 0x2065}
    context_mask  = 0x0C03
    shift         = 14
    probe_frames  = 160
    frames_after  = 4
    released_min  = 200

    class Recorder(model.Slice):
        def _commit(self, live, frames_done):
            in_use = self.trie.in_use
            labels = len(self.result.labels)
            forced = self.result.forced_commits
            kept = super()._commit(live, frames_done)
            if self.result.forced_commits > forced:
                emitted = len(self.result.labels) - labels
                released = in_use - self.trie.in_use - emitted
                self.result.__dict__.setdefault("forced_passes", []).append(
                    (frames_done, in_use, released, len(kept)))
            return kept

    def passes(utterances):
        with mock.patch.object(model, "Slice", Recorder):
            result = model.run_case(utterances, beam_width).results[0]
        return getattr(result, "forced_passes", [])

    def utterance(attempt, frames):
        return Utterance(frames=frames, seed=seeds.get(beam_width, seeds[8]) + attempt,
                         context_mask=context_mask, shift=shift, blank_bias=0, reset=True)

    # Cut the utterance a few frames after its first forced commit.
    def build(attempt):
        found = passes([utterance(attempt, probe_frames)])
        frames = found[0][0] + frames_after if found else probe_frames
        return [utterance(attempt, frames)]

    # The cache is direct-mapped on hash[5:0] and empty after the reset, so
    # replaying the states gives every lookup's hit or miss.
    def missed_steps(result):
        slots = [None] * model.CACHE_SLOTS
        frame = -1
        missed = set()
        for word in result.states:
            header = word >> 48
            if header >> 10 == 0:
                frame += 1
            hash_value = word & model.HASH_MASK
            slot = hash_value % model.CACHE_SLOTS
            if slots[slot] != hash_value:
                missed.add((frame, (header >> 10) & 0x3))
            slots[slot] = hash_value
        return missed

    def check(case):
        result = case.results[0]
        found = [item for item in passes(case.utterances) if item[0] < result.frames]
        if not found:
            return ["no forced commit before the last frame"]
        missed = missed_steps(result)
        reports = []
        for frames_done, in_use, released, kept in found:
            problems = []
            if released < released_min:
                problems.append(f"the dropped paths release {released} of {in_use} nodes in use, "
                                f"fewer than {released_min}")
            if kept < 2:
                problems.append("no hypothesis 1 after the forced commit")
            if (frames_done, 0) in missed:
                problems.append(f"a lookup of frame {frames_done} step 0 misses")
            if result.frames - frames_done < frames_after:
                problems.append(f"fewer than {frames_after} frames follow the forced commit")
            if not problems:
                return []
            reports.append(problems)
        return reports[0]

    purpose = ("a forced commit while the trie holds hundreds of nodes, whose dropped "
               f"hypotheses release at least {released_min} nodes of unsent path and leave "
               "hypothesis 1 live, with every lookup of the next step a hit, then "
               f"{frames_after} more frames. The testbench measures the overhead of every "
               "step without a miss and holds each to the limit.")
    return CaseSpec("forced_commit", purpose, build, check, tries=4)


# ============================================================================
# Search and output
# ============================================================================

def search(spec, beam_width):
    problems = []
    for attempt in range(spec.tries):
        utterances = spec.build(attempt)
        case = run_traced(utterances, beam_width)
        problems = common_problems(case) + spec.check(case)
        if not problems:
            return case, []
    return case, problems


def write_hex(path, words, digits):
    with open(path, "w") as stream:
        for word in words:
            stream.write(f"{word:0{digits}x}\n")


def write_case(folder, case):
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "params.hex", case.param_words(), 8)
    write_hex(folder / "states.hex", case.states, 16)
    write_hex(folder / "misses.hex", [word & ((1 << 48) - 1) for word in case.misses], 16)
    write_hex(folder / "labels.hex", case.labels, 8)
    write_hex(folder / "expect.hex", case.expect_words(), 8)


def summary(case):
    results = case.results
    return {
        "utterances": len(results),
        "frames":     sum(result.frames for result in results),
        "steps":      sum(result.steps for result in results),
        "hypotheses": sum(result.hypotheses for result in results),
        "misses":     sum(len(result.misses) for result in results),
        "labels":     sum(len(result.labels) for result in results),
        "forced":     sum(result.forced_commits for result in results),
        "cycles":     sum(estimate_cycles(utterance, result)
                          for utterance, result in zip(case.utterances, results)),
        "merged":     sum(result.merged for result in results),
        "aliased":    sum(result.cache_aliases for result in results),
        "narrow":     sum(result.hash_aliases for result in results),
    }


COLUMNS = [("Case", "name"), ("Utterances", "utterances"), ("Frames", "frames"),
           ("Steps", "steps"), ("Hypotheses", "hypotheses"), ("Misses", "misses"),
           ("Labels", "labels"), ("Forced", "forced"), ("Cycles (est.)", "cycles")]


def rst_table(rows, columns):
    cells = [[title for title, key in columns]]
    for row in rows:
        cells.append([str(row[key]) for title, key in columns])
    widths = [max(len(line[index]) for line in cells) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(cells[0], widths)), rule]
    for line in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)))
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


def parameter_table(cases):
    rows = []
    for name, case in cases:
        for number, utterance in enumerate(case.utterances):
            flags = []
            if utterance.reset:
                flags.append("reset")
            if utterance.abort:
                flags.append("abort")
            if utterance.backpressure:
                flags.append(f"back-pressure {utterance.backpressure}")
            rows.append({"name": name if number == 0 else "", "number": str(number),
                         "frames": str(utterance.frames), "seed": f"0x{utterance.seed:x}",
                         "mask": f"0x{utterance.context_mask:06x}",
                         "shift": str(utterance.shift), "bias": str(utterance.blank_bias),
                         "flags": ", ".join(flags) or "none"})
    columns = [("Case", "name"), ("Utterance", "number"), ("F", "frames"), ("Seed", "seed"),
               ("Context mask", "mask"), ("SHIFT", "shift"), ("BLANK_BIAS", "bias"),
               ("Flags", "flags")]
    return rst_table(rows, columns)


README_TEXT = """\
.. ----------------------------------------------------------------------------
.. README.rst -- generated testbench cases
.. ----------------------------------------------------------------------------

==========================
Testbench cases
==========================

The files in this folder are generated by the reference model and are not
edited by hand. They are regenerated from the repository root with

.. code-block:: text

   python3 model/gen_cases.py --beam {beam} --out tests/cases

which also writes this file. The cases were generated for ``BEAM_WIDTH`` =
{beam}. For each case the generator tries a fixed list of seeds until the case
meets its purpose, and it exits with an error when a purpose is not met.

Files
=====

Each case is a folder named after its ``+test=`` argument. The files hold one
hexadecimal value a line for ``$readmemh``. The 48-bit request word R is
{{clen[1:0], label2[9:0], label1[9:0], hash[25:0]}}, as on ``prd_req_data``.

.. table:: Case files
   :widths: 16 10 74

   ============= ====== ========================================================
   File          Width  Contents
   ============= ====== ========================================================
   params.hex    32     word 0 the number of utterances U, word 1 the
                        ``BEAM_WIDTH`` of the case, then four words for each
                        utterance u from word 2+4u: frames F, seed,
                        {{FLOOR / 32 [9:0], context mask [21:0]}} and
                        {{flags[15:0], SHIFT[7:0], BLANK_BIAS[7:0]}}
   states.hex    64     every state sent, in order over all utterances, as
                        {{header with beat 0, R}}
   misses.hex    64     every miss request in order, as {{16'h0, R}}
   labels.hex    32     every label-stream word in order, closing beats included
   expect.hex    32     the numbers of states, misses and labels, then
                        FRAME_INDEX, FORCED_COMMITS and LABELS_SENT after each
                        utterance's closing beat, then CACHE_MISSES at the end
   ============= ====== ========================================================

Flag bit 0 asks the testbench to pulse ``rst_n`` before the utterance, so the
cache starts empty and CACHE_MISSES counts from there. Flag bit 1 asks it to
abort the utterance with an ``rst_n`` pulse in mid-traffic. The files still
hold the whole utterance, and only a prefix of it is compared. Flag bits 15:8
give the back-pressure level (probability in 256ths that each ready of the
testbench is held low in a cycle, and that an engine inserts a gap). The
first utterance of every case has flag bit 0 set.

After a reset, the first state of an utterance and its first miss are both
word 0 (frame 0, step 0, hypothesis 0, empty prefix). In ``reset_core`` these
words occur nowhere else in the aborted utterance, so they mark where the next
utterance begins in ``states.hex`` and ``misses.hex``. In ``labels.hex`` every
utterance ends with its closing beat.

A lookup can hit on a slot filled by another prefix with the same hash. The
state sent then carries the R of that fill, which is what ``states.hex`` holds
and what the joint engine computes its log-probabilities from.

Cases
=====

{purposes}

The sizes of the cases are given in the table below. The cycle figures are
estimates for sizing the runs (70 cycles a hypothesis, 40 a step, 24 a miss,
scaled up by the back-pressure), not measurements.

.. table:: Case sizes

{summary}

.. table:: Utterance parameters

{parameters}
"""


CASE_PURPOSES = {
    "workload":        "the same utterance twice, so every lookup of the second one hits, with "
                       "frames that continue past step 0 and blank-dominated frames. The "
                       "second utterance is where step overhead, turnaround and activity "
                       "are measured.",
    "misses":          "many misses and fills over four utterances, with the cache cleared by "
                       "reset before the first and the third.",
    "backpressure":    "a decoding utterance with back-pressure level 96 on every ready.",
    "apb_tap":         "a short utterance around which the testbench runs register and TAP "
                       "accesses.",
    "mbist":           "a short utterance before MBIST, after which starts are refused.",
    "reset_core":      "an utterance aborted by ``rst_n`` in mid-traffic, then a complete one.",
    "reset_apb":       "a short utterance around which the APB domain is reset.",
    "long_utterance":  "full-scale log-probabilities over more frames than it takes the "
                       "scores to saturate without renormalization.",
    "node_pressure":   "twin prefixes that fill the trie until forced commits happen, one of "
                       "which drops the hypothesis in position 4 of the live list, then an "
                       "utterance in which the best hypothesis ends at the emitted prefix and "
                       "misses.",
    "ties":            "SHIFT 2, so most scores are equal and every tie rule decides. The "
                       "testbench holds ``lbl_ready`` low in this utterance until the full "
                       "label queue stops the decoding. Where "
                       "the width has a seed for it, a second utterance follows whose first "
                       "step moves held entry 1 to the last place in one beat and keeps it "
                       "there, with a later candidate less than 8 below it, so a moved score "
                       "that is 8 too low changes the held list.",
    "stop_rule":       "frames stopping after 1, 2, 3 and 4 steps, with candidates on both "
                       "sides of the best finished score, then an utterance of F = 0 and "
                       "one of F = 1 with a blank-dominated frame, which send only closing "
                       "beats.",
}


def case_specs(long_utterance, beam_width=8):
    return [
        CaseSpec("workload",        CASE_PURPOSES["workload"],        build_workload,
                 check_workload, tries=120),
        CaseSpec("misses",          CASE_PURPOSES["misses"],
                 partial(build_misses, beam_width=beam_width), check_misses),
        CaseSpec("backpressure",    CASE_PURPOSES["backpressure"],    build_backpressure,
                 check_backpressure),
        CaseSpec("apb_tap",         CASE_PURPOSES["apb_tap"],         build_apb_tap, check_decodes),
        CaseSpec("mbist",           CASE_PURPOSES["mbist"],           build_mbist, check_decodes),
        CaseSpec("reset_core",      CASE_PURPOSES["reset_core"],      build_reset_core,
                 check_reset_core),
        CaseSpec("reset_apb",       CASE_PURPOSES["reset_apb"],       build_reset_apb, check_decodes),
        CaseSpec("long_utterance",  CASE_PURPOSES["long_utterance"],
                 long_utterance.build, long_utterance.check, tries=8),
        CaseSpec("node_pressure",   CASE_PURPOSES["node_pressure"],
                 partial(build_node_pressure, beam_width=beam_width), check_node_pressure),
        forced_commit_case(beam_width),
        CaseSpec("ties",            CASE_PURPOSES["ties"],
                 partial(build_ties, beam_width=beam_width), check_ties),
        CaseSpec("stop_rule",       CASE_PURPOSES["stop_rule"],       build_stop_rule_and_empty,
                 check_stop_rule_and_empty),
    ]


def main():
    parser = argparse.ArgumentParser(description="Write the expected traces of the testbench cases.")
    parser.add_argument("--beam", type=int, default=8, help="BEAM_WIDTH, 6 to 12")
    parser.add_argument("--out", type=Path, default=Path("tests/cases"), help="output folder")
    parser.add_argument("--only", nargs="*", help="case names to generate")
    arguments = parser.parse_args()
    beam_width = arguments.beam

    long_utterance = LongUtterance(beam_width)
    specs = case_specs(long_utterance, beam_width)

    failed = []
    generated = []
    rows = []
    for spec in specs:
        if arguments.only and spec.name not in arguments.only:
            continue
        case, problems = search(spec, beam_width)
        write_case(arguments.out / spec.name, case)
        row = summary(case)
        row["name"] = spec.name
        rows.append(row)
        generated.append((spec.name, case))
        print(f"{spec.name:16s} frames {row['frames']:5d}  steps {row['steps']:5d}  "
              f"hypotheses {row['hypotheses']:6d}  misses {row['misses']:5d}  "
              f"labels {row['labels']:4d}  forced {row['forced']:3d}  "
              f"cycles {row['cycles']:8d}  merged {row['merged']}  aliased hits {row['aliased']}  "
              f"hash[15:0] coincidences {row['narrow']}", flush=True)
        forced = first_forced_commit(case)
        if spec.name == "node_pressure" and forced is not None:
            print(f"{spec.name:16s} first forced commit after frame {forced[1]} "
                  f"of utterance {forced[0]}")
        for problem in problems:
            print(f"{spec.name:16s} purpose not met: {problem}")
        if problems:
            failed.append(spec.name)

    if not arguments.only:
        purposes = "\n".join(textwrap.fill(f"* ``{spec.name}``: {spec.purpose}", width=78,
                                            subsequent_indent="  ") for spec in specs)
        long_case = dict(generated).get("long_utterance")
        if long_case is not None:
            purposes += "\n\n" + textwrap.fill(long_utterance.note(long_case), width=78)
        pressure_case = dict(generated).get("node_pressure")
        forced = pressure_case and first_forced_commit(pressure_case)
        if forced:
            note = (f"The first forced commit of ``node_pressure`` follows frame {forced[1]} "
                    f"of utterance {forced[0]}, so its label word carries frame "
                    f"{forced[1] + 1}.")
            purposes += "\n\n" + textwrap.fill(note, width=78)
        parameters = "\n".join("   " + line for line in parameter_table(generated).splitlines())
        sizes = "\n".join("   " + line for line in rst_table(rows, COLUMNS).splitlines())
        text = README_TEXT.format(beam=beam_width, purposes=purposes, summary=sizes,
                                  parameters=parameters)
        (arguments.out / "README.rst").write_text(text)

    if failed:
        print(f"purpose not met: {' '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
