# ----------------------------------------------------------------------------
# test_model.py -- hand-worked checks of the reference model
# ----------------------------------------------------------------------------

import dataclasses
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bsd_model as model
from bsd_model import (BLANK, HASH_MASK, FinishedSet, Hypothesis, LogProbs, Slice, Trie,
                       Utterance, UtteranceResult, child_hash, prefix_hash, request_word)

BEAM = 6
POOR = -1000


# ============================================================================
# Scripted joint engine
# ============================================================================

class ScriptedEngine:
    """Log-probabilities by prefix: every label POOR unless the table says otherwise."""

    def __init__(self, table, blank=POOR):
        self.table = {prefix_hash(prefix): values for prefix, values in table.items()}
        self.blank = blank
        self.requests = []
        self.default = LogProbs([POOR] * 1024 + [blank])

    def log_probs(self, request, frame):
        self.requests.append((request, frame))
        overrides = self.table.get(request & HASH_MASK)
        if not overrides:
            return self.default
        values = [POOR] * 1024 + [self.blank]
        for label, value in overrides.items():
            values[label] = value
        return LogProbs(values)


def decode(table, frames=1, blank=POOR, beam=BEAM):
    slice_model = Slice(beam)
    engine = ScriptedEngine(table, blank=blank)
    return slice_model.run_utterance(frames, engine), engine


def step_labels(result, step, frame=0):
    labels = []
    for word in result.states:
        header = word >> 48
        if (header >> 10) & 3 == step and header & 0xFF == frame:
            labels.append((word >> 26) & 0x3FF)
    return labels


def headers(result):
    return [(word >> 48) for word in result.states]


# ============================================================================
# Numbers, hash and test engines
# ============================================================================

def test_sat24_clamps_both_ends():
    assert model.sat24(-(1 << 23) - 1) == -(1 << 23)
    assert model.sat24((1 << 23)) == (1 << 23) - 1
    assert model.sat24(-5) == -5


def test_child_hash_of_empty_prefix():
    assert child_hash(0, 1) == (1 << 20) | (1 << 10) | 1
    assert child_hash(0, 0x3FF) == (0x3F << 20) | (0x3FF << 10) | 0x3FF


def test_hash_rotation_wraps_bit_25_to_bit_6():
    assert child_hash(1 << 25, 0) == 1 << 6
    assert child_hash(1 << 18, 0) == 1 << 25


def test_prefix_hash_is_linear():
    first = prefix_hash([3, 7, 9])
    second = prefix_hash([5, 7, 9])
    difference = prefix_hash([3 ^ 5, 0, 0])
    assert first ^ second == difference


def test_mix32_worked_steps():
    value = 1
    value ^= value >> 16
    value = (value * 0x7FEB352D) % (1 << 32)
    assert value == 0x7FEB352D
    value ^= value >> 15
    assert value == 0x7FEBCAFB
    value = (value * 0x846CA68B) % (1 << 32)
    value ^= value >> 16
    assert model.mix32(1) == value
    assert model.mix32(0) == 0


def test_mix32_is_a_permutation_on_a_sample():
    outputs = {model.mix32(value) for value in range(4096)}
    assert len(outputs) == 4096


def test_fill_beat_carries_request():
    request = request_word(2, 0x155, 0x2AA, 0x1234567)
    beats = model.fill_beats(request)
    assert beats[0] & 0xFFFFFFFF == request & 0xFFFFFFFF
    assert (beats[0] >> 32) & 0xFFFFFFFF == request >> 32
    assert model.request_from_beat(beats[0]) == request
    word = (beats[2] >> (32 * 5)) & 0xFFFFFFFF
    inner = model.mix32((request >> 32) ^ ((16 * 2 + 5) << 16))
    assert word == model.mix32((request & 0xFFFFFFFF) ^ inner)


def test_blank_is_zero_when_bias_equals_shift():
    engine = model.JointEngine(seed=3, context_mask=0x3FFFFF, shift=9, blank_bias=9)
    assert engine.log_probs(request_word(1, 0, 5, 77), 4).blank == 0


def test_log_prob_formula_and_range():
    engine = model.JointEngine(seed=0x1234, context_mask=0x0FFC00, shift=15, blank_bias=3)
    request = request_word(2, 0x3A, 0x1C5, 0x2BCDEF)
    vector = engine.log_probs(request, 0x105)
    key = (request >> 26) & 0x0FFC00
    v = model.mix32(model.mix32(0x1234 ^ 0x05) ^ model.mix32(key) ^ model.mix32(77 | 0x80000000))
    assert vector.values[77] == -(v >> 17)
    v = model.mix32(model.mix32(0x1234 ^ 0x05) ^ model.mix32(key) ^ model.mix32(1024 | 0x80000000))
    assert vector.blank == -(v >> 20)
    assert all(-32767 <= value <= 0 for value in vector.values)


def test_memoized_vector_matches_single_values():
    engine = model.JointEngine(seed=0x51, context_mask=0x3FFFFF, shift=11, blank_bias=5)
    request = request_word(2, 17, 900, 0x3ABCDEF)
    vector = engine.log_probs(request, 300)
    for label in (0, 1, 511, 1023, BLANK):
        assert vector.values[label] == engine.value(request, 300, label)


def test_best_labels_match_a_full_sort_near_saturation():
    slice_model = Slice(BEAM)
    slice_model.result = UtteranceResult(frames=1)
    engine = model.JointEngine(seed=0x99, context_mask=0x3FFFFF, shift=15, blank_bias=0)
    vector = engine.log_probs(request_word(1, 0, 3, 0x40), 0)
    for score in (0, -5000, model.SCORE_MIN + 20, model.SCORE_MIN + 30000, model.SCORE_MIN):
        expected = sorted(((model.sat24(score + vector.values[label]), label) for label in range(1024)),
                          key=lambda item: (-item[0], item[1]))[:BEAM]
        chosen = slice_model._best_labels(score, vector, 0)
        assert [(value, label) for label, value in chosen] == expected


def test_context_mask_selects_the_distribution():
    engine = model.JointEngine(seed=9, context_mask=0, shift=15, blank_bias=0)
    first = engine.log_probs(request_word(1, 0, 4, 100), 2).values
    second = engine.log_probs(request_word(2, 8, 9, 200), 2).values
    assert first == second
    engine = model.JointEngine(seed=9, context_mask=0x3FF, shift=15, blank_bias=0)
    assert engine.log_probs(request_word(1, 0, 4, 100), 2).values != \
        engine.log_probs(request_word(1, 0, 9, 100), 2).values


def test_label_word_fields():
    assert model.label_word(0x2A5, frame=0x123, forced=True) == 0x6123_02A5
    assert model.closing_word(7) == 0x8007_0000
    assert model.label_word(3, frame=5, final=True) == 0x5005_0003


# ============================================================================
# Selection and candidate merge
# ============================================================================

TIE_TABLE = {(): {500: -2, 12: -5, 3: -5, 7: -5}}


def test_held_list_orders_ties_by_arrival():
    result, _ = decode(TIE_TABLE, blank=-30000)
    assert step_labels(result, 1) == [500, 3, 7, 12, 0, 1]


def test_reversed_tie_order_changes_the_held_list(monkeypatch):
    monkeypatch.setattr(model, "candidate_key", lambda score, index, label: (-score, -index, -label))
    result, _ = decode(TIE_TABLE, blank=-30000)
    assert step_labels(result, 1) != [500, 3, 7, 12, 0, 1]
    assert step_labels(result, 1) == [500, 12, 7, 3, 1023, 1022]


def test_earlier_hypothesis_wins_a_tie_across_hypotheses():
    table = {(): {40: -1, 41: -1},
             (40,): {900: -10},
             (41,): {5: -10}}
    result, _ = decode(table, blank=-30000)
    step2 = step_labels(result, 2)
    assert step2[:2] == [900, 5]


def test_candidate_merge_removes_later_equal_hash():
    slice_model = Slice(BEAM)
    slice_model.result = UtteranceResult(frames=1)
    first_label, second_label = 3, 12
    spread = child_hash(0, first_label) ^ child_hash(0, second_label)
    rotated_back = ((spread >> 7) | (spread << 19)) & HASH_MASK
    first_hash = 0x155AA
    second_hash = first_hash ^ rotated_back
    assert child_hash(first_hash, first_label) == child_hash(second_hash, second_label)
    live = [Hypothesis(score=0, hash=first_hash, node=0), Hypothesis(score=-1, hash=second_hash, node=0)]
    held = [(-4, 0, first_label), (-4, 1, second_label), (-6, 1, 99)]
    chosen = slice_model._merge(live, held)
    assert [(candidate.parent, candidate.label) for candidate in chosen] == [(0, 3), (1, 99)]
    assert slice_model.result.merged == 1


# ============================================================================
# Stop rule and frame sequencing
# ============================================================================

def test_frame_ends_when_best_candidate_equals_best_finished():
    result, _ = decode({(): {10: -5}}, blank=-5)
    assert result.frame_steps == [1]
    assert len(result.states) == 1


def test_frame_continues_when_best_candidate_is_higher():
    result, _ = decode({(): {10: -4}}, blank=-5)
    assert result.frame_steps[0] > 1
    assert headers(result)[1:7] == [(index << 12) | (1 << 10) for index in range(BEAM)]


def test_stop_rule_with_strict_comparison_is_detected(monkeypatch):
    monkeypatch.setattr(model, "frame_ends",
                        lambda step, best_candidate, best_finished:
                        step == 3 or best_candidate < best_finished)
    result, _ = decode({(): {10: -5}}, blank=-5)
    assert result.frame_steps != [1]


def test_frame_stops_after_step_3():
    result, _ = decode({}, blank=-30000)
    assert result.frame_steps == [4]
    assert [(header >> 10) & 3 for header in headers(result)] == [0] + [1] * BEAM + [2] * BEAM + [3] * BEAM


def test_candidates_below_best_finished_are_still_expanded():
    result, _ = decode({(): {1: -10, BLANK: -500}}, blank=-30000)
    assert step_labels(result, 1) == [1, 0, 2, 3, 4, 5]
    assert result.below_best == 5


def test_next_frame_starts_from_best_finished_entries_renormalized():
    result, _ = decode({(): {BLANK: -500, 4: -100, 5: -200}}, blank=-10)
    assert result.frame_steps == [2]
    assert result.final_hash == prefix_hash([4])
    assert result.final_scores == [0, -100, -390, -900, -900, -900]
    assert result.emitted_labels() == [4]


# ============================================================================
# Finished set
# ============================================================================

def finished_entry(trie, score, hash_value):
    node = trie.allocate(hash_value & 0x3FF, trie.root)
    return Hypothesis(score=score, hash=hash_value, node=node)


def test_finished_same_hash_replaces_only_when_strictly_higher():
    trie = Trie()
    finished = FinishedSet()
    first = finished_entry(trie, -20, 0x111)
    assert finished.insert(first, trie) == "inserted"
    equal = finished_entry(trie, -20, 0x111)
    assert finished.insert(equal, trie) == "discarded"
    better = finished_entry(trie, -19, 0x111)
    assert finished.insert(better, trie) == "replaced"
    assert finished.slots[0] is better
    assert first.node not in trie.nodes
    assert trie.nodes[better.node].refs == 1


def test_finished_takes_lowest_free_slot():
    trie = Trie()
    finished = FinishedSet()
    for index in range(3):
        finished.insert(finished_entry(trie, -index, 0x100 + index), trie)
    assert [entry.hash for slot, entry in finished.entries()] == [0x100, 0x101, 0x102]


def test_full_finished_set_replaces_weakest_in_highest_slot():
    trie = Trie()
    finished = FinishedSet()
    for slot in range(32):
        score = -50 if slot in (4, 9) else -slot
        finished.insert(finished_entry(trie, score, 0x1000 + slot), trie)
    assert finished.insert(finished_entry(trie, -50, 0x2000), trie) == "discarded"
    assert finished.insert(finished_entry(trie, -49, 0x2001), trie) == "evicted"
    assert finished.slots[9].hash == 0x2001
    assert finished.slots[4].hash == 0x1004


def test_finished_ranking_breaks_ties_by_slot(monkeypatch):
    trie = Trie()
    finished = FinishedSet()
    for hash_value, score in ((0x10, -7), (0x11, -3), (0x12, -7), (0x13, -3)):
        finished.insert(finished_entry(trie, score, hash_value), trie)
    assert [entry.hash for slot, entry in finished.ranked()] == [0x11, 0x13, 0x10, 0x12]
    monkeypatch.setattr(model, "finished_key", lambda slot, entry: (-entry.score, -slot))
    assert [entry.hash for slot, entry in finished.ranked()] == [0x13, 0x11, 0x12, 0x10]


# ============================================================================
# Trie
# ============================================================================

def chain(trie, labels, start=None):
    node = trie.root if start is None else start
    for label in labels:
        node = trie.allocate(label, node)
    trie.acquire(node)
    return node


def test_release_cascades_up_to_the_root():
    trie = Trie()
    leaf = chain(trie, [1, 2, 3])
    assert trie.in_use == 4
    trie.release(leaf)
    assert trie.in_use == 1
    assert trie.nodes[trie.root].refs == 0


def test_release_stops_at_a_shared_parent():
    trie = Trie()
    leaf = chain(trie, [1, 2])
    middle = trie.nodes[leaf].parent
    other = chain(trie, [5], start=middle)
    trie.release(leaf)
    assert trie.in_use == 3
    assert leaf not in trie.nodes
    assert middle in trie.nodes and other in trie.nodes


def test_root_survives_a_release_to_zero():
    trie = Trie()
    trie.acquire(trie.root)
    trie.release(trie.root)
    assert trie.root in trie.nodes


# ============================================================================
# Commit pass
# ============================================================================

def commit_fixture(beam=BEAM):
    slice_model = Slice(beam)
    slice_model.result = UtteranceResult(frames=4)
    slice_model.root_best_pending = False
    return slice_model, slice_model.trie


def test_commit_emits_the_common_prefix():
    slice_model, trie = commit_fixture()
    deep = chain(trie, [1, 2, 3, 4])
    branch_point = trie.nodes[trie.nodes[deep].parent].parent
    other = chain(trie, [5], start=branch_point)
    live = [Hypothesis(score=0, hash=1, node=deep), Hypothesis(score=-3, hash=2, node=other)]
    slice_model._commit(live, 3)
    assert slice_model.result.labels == [model.label_word(1, frame=3), model.label_word(2, frame=3)]
    assert trie.root == branch_point
    assert trie.in_use == 4


def test_commit_stops_at_the_shallowest_hypothesis():
    slice_model, trie = commit_fixture()
    deep = chain(trie, [1, 2, 3, 4])
    shallow = trie.ancestor_below_root(deep, 1)
    trie.acquire(shallow)
    live = [Hypothesis(score=0, hash=1, node=deep), Hypothesis(score=-3, hash=2, node=shallow)]
    slice_model._commit(live, 1)
    assert [word & 0x3FF for word in slice_model.result.labels] == [1]
    assert trie.root == shallow


def test_commit_emits_at_most_sixteen_labels():
    slice_model, trie = commit_fixture()
    leaf = chain(trie, list(range(20)))
    slice_model._commit([Hypothesis(score=0, hash=1, node=leaf)], 2)
    assert [word & 0x3FF for word in slice_model.result.labels] == list(range(16))
    assert trie.below_root(leaf) == 4
    assert trie.in_use == 5


def test_forced_commit_keeps_the_best_branch():
    slice_model, trie = commit_fixture()
    best = chain(trie, [7] + [1] * 299)
    other = chain(trie, [8] + [2] * 199)
    assert trie.free_count < 4 * BEAM
    live = slice_model._commit([Hypothesis(score=0, hash=1, node=best),
                                Hypothesis(score=-1, hash=2, node=other)], 9)
    assert slice_model.result.labels == [model.label_word(7, frame=9, forced=True)] \
        + [model.label_word(1, frame=9)] * 16
    assert slice_model.result.forced_commits == 1
    assert len(live) == 1
    assert trie.in_use == 300 - 16


def test_forced_commit_cuts_once_a_frame_change():
    slice_model, trie = commit_fixture()
    best = chain(trie, [7, 6] + [1] * 298)
    fork = trie.ancestor_below_root(best, 1)
    other = chain(trie, [9] + [2] * 199, start=fork)
    third = chain(trie, [8])
    assert trie.in_use == 502
    live = slice_model._commit([Hypothesis(score=0, hash=1, node=best),
                                Hypothesis(score=-1, hash=2, node=other),
                                Hypothesis(score=-2, hash=3, node=third)], 9)
    assert slice_model.result.labels == [model.label_word(7, frame=9, forced=True)]
    assert [hypothesis.node for hypothesis in live] == [best, other]
    assert trie.in_use == 500


def test_forced_commit_after_a_root_move_keeps_only_the_best():
    slice_model, trie = commit_fixture()
    best = chain(trie, [7, 6] + [1] * 298)
    fork = trie.ancestor_below_root(best, 1)
    other = chain(trie, [9] + [2] * 199, start=fork)
    third = chain(trie, [8])
    live = slice_model._commit([Hypothesis(score=0, hash=1, node=best),
                                Hypothesis(score=-1, hash=2, node=other),
                                Hypothesis(score=-2, hash=3, node=third)], 9)
    assert slice_model.root_moved

    live = slice_model._commit(live, 10)
    assert slice_model.result.labels == [model.label_word(7, frame=9, forced=True)]
    assert slice_model.result.forced_commits == 1
    assert slice_model.result.kept_best_only == 1
    assert [hypothesis.node for hypothesis in live] == [best]
    assert trie.in_use == 300
    assert not slice_model.root_moved

    live = slice_model._commit(live, 11)
    assert slice_model.result.labels[1:] == [model.label_word(6, frame=11)] \
        + [model.label_word(1, frame=11)] * 15
    assert trie.in_use == 300 - 16


def test_forced_commit_comes_before_the_emission():
    slice_model, trie = commit_fixture()
    best = chain(trie, [4, 5, 6] + [1] * 250)
    fork = trie.ancestor_below_root(best, 2)
    other = chain(trie, [9] + [2] * 250, start=fork)
    assert trie.free_count < 4 * BEAM
    live = slice_model._commit([Hypothesis(score=0, hash=1, node=best),
                                Hypothesis(score=-1, hash=2, node=other)], 3)
    assert slice_model.result.labels == [model.label_word(4, frame=3, forced=True),
                                         model.label_word(5, frame=3)]
    assert len(live) == 2
    assert trie.root == fork


def test_forced_commit_with_best_at_root_drops_the_rest():
    slice_model, trie = commit_fixture()
    trie.acquire(trie.root)
    other = chain(trie, [3] * 500)
    live = slice_model._commit([Hypothesis(score=0, hash=0, node=trie.root),
                                Hypothesis(score=-1, hash=2, node=other)], 5)
    assert slice_model.result.labels == []
    assert slice_model.result.forced_commits == 0
    assert len(live) == 1
    assert trie.in_use == 1


def test_step_short_of_nodes_ends_the_frame(monkeypatch):
    table = {(): {5: 0}, (5,): {6: 0}}
    original = Slice._expand

    def crowded_expand(self, frame, step, live, finished):
        held = original(self, frame, step, live, finished)
        if step == 0:
            node = self.trie.root
            while self.trie.free_count > BEAM - 1:
                node = self.trie.allocate(1000, node)
            self.trie.acquire(node)
        return held

    monkeypatch.setattr(Slice, "_expand", crowded_expand)
    result, engine = decode(table, frames=1)
    assert result.node_stops == 1
    assert result.frame_steps == [1]
    assert headers(result) == [0]


def test_step_with_enough_free_nodes_continues(monkeypatch):
    table = {(): {5: 0}, (5,): {6: 0}}
    original = Slice._expand

    def crowded_expand(self, frame, step, live, finished):
        held = original(self, frame, step, live, finished)
        if step == 0:
            node = self.trie.root
            while self.trie.free_count > BEAM:
                node = self.trie.allocate(1000, node)
            self.trie.acquire(node)
        return held

    monkeypatch.setattr(Slice, "_expand", crowded_expand)
    result, engine = decode(table, frames=1)
    assert result.frame_steps[0] >= 2
    assert any((header >> 10) & 3 == 1 for header in headers(result))


def test_no_forced_commit_with_enough_free_nodes():
    slice_model, trie = commit_fixture()
    best = chain(trie, [7] + [1] * 200)
    other = chain(trie, [8] + [2] * 200)
    live = slice_model._commit([Hypothesis(score=0, hash=1, node=best),
                                Hypothesis(score=-1, hash=2, node=other)], 9)
    assert slice_model.result.labels == []
    assert len(live) == 2


# ============================================================================
# End of utterance
# ============================================================================

def test_empty_utterance_sends_only_the_closing_beat():
    result, engine = decode({}, frames=0)
    assert result.labels == [model.closing_word(0)]
    assert result.states == [] and engine.requests == []


def test_final_labels_then_closing_beat():
    table = {(): {30: -1}, (30,): {31: -1}, (30, 31): {BLANK: 0}}
    result, _ = decode(table, frames=2, blank=-30000)
    assert result.labels[-1] == model.closing_word(2)
    finals = [word for word in result.labels if (word >> 28) & 1]
    assert all((word >> 16) & 0xFFF == 2 for word in finals)
    assert result.emitted_labels()[:2] == [30, 31]
    assert prefix_hash(result.emitted_labels()) == result.final_hash


def test_emitted_labels_spell_the_final_best_prefix():
    engine = model.JointEngine(seed=0x77, context_mask=0x3FFFFF, shift=15, blank_bias=3)
    result = Slice(8).run_utterance(12, engine)
    assert len(result.emitted_labels()) > 3
    assert prefix_hash(result.emitted_labels()) == result.final_hash
    assert result.labels[-1] == model.closing_word(12)


# ============================================================================
# Cache
# ============================================================================

def test_cache_hits_after_fill_and_evicts_on_same_index():
    cache = model.PredictionCache()
    first = request_word(1, 0, 5, 0x0000041)
    same_index = request_word(1, 0, 6, 0x0000081)
    assert cache.lookup(first) == (False, first)
    assert cache.lookup(first) == (True, first)
    assert cache.lookup(same_index) == (False, same_index)
    assert cache.lookup(first) == (False, first)
    assert cache.misses == 3
    cache.reset()
    assert cache.lookup(first) == (False, first)


def test_hit_returns_the_cached_request_on_a_hash_collision():
    cache = model.PredictionCache()
    first = request_word(1, 0, 5, 0x123456)
    other = request_word(2, 9, 7, 0x123456)
    cache.lookup(first)
    assert cache.lookup(other) == (True, first)


def test_second_pass_of_an_utterance_hits_when_slots_do_not_conflict():
    utterance = Utterance(frames=2, seed=1, shift=15, blank_bias=15, reset=True)
    case = model.run_case([utterance, Utterance(frames=2, seed=1, shift=15, blank_bias=15)], 8)
    assert len(case.results[0].misses) == 1
    assert case.results[1].misses == []
    assert case.cache_misses == 1


def test_cache_misses_count_from_the_last_reset():
    first = Utterance(frames=3, seed=5, reset=True)
    second = Utterance(frames=3, seed=6, reset=True)
    case = model.run_case([first, second], 8)
    assert case.cache_misses == len(case.results[1].misses)
    case = model.run_case([first, Utterance(frames=3, seed=6)], 8)
    assert case.cache_misses == len(case.misses)


# ============================================================================
# Case words
# ============================================================================

def test_case_words_follow_the_file_layout():
    utterances = [Utterance(frames=2, seed=0xABCD, context_mask=0x3FF, shift=12, blank_bias=4,
                            reset=True, abort=True, backpressure=96),
                  Utterance(frames=1, seed=2, reset=True)]
    case = model.run_case(utterances, 8)
    params = case.param_words()
    assert params[:6] == [2, 8, 2, 0xABCD, 0x3FF, 0x6003_0C04]
    expect = case.expect_words()
    assert expect[:3] == [len(case.states), len(case.misses), len(case.labels)]
    assert expect[3:6] == [2, 0, len(case.results[0].labels)]
    assert expect[-1] == len(case.results[1].misses)
    assert case.states[0] == 0


def test_aborted_utterance_needs_a_reset_after_it():
    with pytest.raises(model.ModelError):
        model.run_case([Utterance(frames=1, seed=1, reset=True, abort=True),
                        Utterance(frames=1, seed=1)], 8)


def test_renormalization_keeps_scores_from_saturating():
    engine = ScriptedEngine({}, blank=-32000)
    plain = Slice(BEAM, renormalize=False).run_utterance(300, engine)
    assert 250 < plain.saturation_frame < 300
    normal = Slice(BEAM).run_utterance(300, engine)
    assert normal.saturations == 0
    assert normal.final_scores[0] == 0


def test_case_files_hold_plain_hex_words(tmp_path):
    import gen_cases
    first, second = gen_cases.build_empty(0)
    case = model.run_case([dataclasses.replace(first, reset=True), second], 8)
    gen_cases.write_case(tmp_path, case)
    lines = {name: (tmp_path / name).read_text().splitlines()
             for name in ("params.hex", "states.hex", "misses.hex", "labels.hex", "expect.hex")}
    assert lines["labels.hex"] == ["80000000", "80010000"]
    assert lines["states.hex"] == ["0000000000000000"]
    assert lines["misses.hex"] == ["0000000000000000"]
    assert lines["expect.hex"] == ["00000001", "00000001", "00000002", "00000000", "00000000",
                                   "00000001", "00000001", "00000000", "00000001", "00000001"]
    assert lines["params.hex"][:2] == ["00000002", "00000008"]
    assert lines["params.hex"][5] == "00010f00"


# ============================================================================
# Whole utterances
# ============================================================================

def counted_references(trie, live):
    references = {number: 0 for number in trie.nodes}
    for hypothesis in live:
        references[hypothesis.node] += 1
    for number, node in trie.nodes.items():
        if number != trie.root:
            references[node.parent] += 1
    return references


def test_reference_counts_hold_at_every_frame_change(monkeypatch):
    checked = []
    original = Slice._commit

    def checked_commit(self, live, frames_done):
        live = original(self, live, frames_done)
        references = counted_references(self.trie, live)
        assert {number: node.refs for number, node in self.trie.nodes.items()} == references
        assert all(self.trie.is_under(hypothesis.node, self.trie.root) for hypothesis in live)
        checked.append(self.trie.free_count)
        return live

    monkeypatch.setattr(Slice, "_commit", checked_commit)
    engine = model.JointEngine(seed=39, context_mask=0x007, shift=14, blank_bias=4)
    result = Slice(8).run_utterance(64, engine)
    assert result.forced_commits > 0
    assert len(checked) == 64
    assert min(checked) >= 4 * 8


def test_fast_label_choice_matches_full_sort_over_an_utterance(monkeypatch):
    engine = model.JointEngine(seed=0xEA00, context_mask=0x3FFFFF, shift=15, blank_bias=10)
    fast = Slice(8).run_utterance(6, engine)

    def full_sort(self, score, log_probs, frame):
        values = log_probs.values
        ranked = sorted(range(1024), key=lambda label: (-model.sat24(score + values[label]), label))
        return [(label, model.sat24(score + values[label])) for label in ranked[:self.beam_width]]

    monkeypatch.setattr(Slice, "_best_labels", full_sort)
    slow = Slice(8).run_utterance(6, engine)
    assert (fast.states, fast.misses, fast.labels) == (slow.states, slow.misses, slow.labels)
