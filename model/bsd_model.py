# ----------------------------------------------------------------------------
# bsd_model.py -- bit-exact reference model of the decoder slice
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ============================================================================
# Sizes and field widths
# ============================================================================

LABELS          = 1024
BLANK           = 1024
STEPS           = 4
SCORE_MIN       = -(1 << 23)
SCORE_MAX       = (1 << 23) - 1
HASH_BITS       = 26
HASH_MASK       = (1 << HASH_BITS) - 1
CACHE_SLOTS     = 64
TRIE_NODES      = 512
REFCOUNT_MAX    = 63
FINISHED_SLOTS  = 32
EMIT_LIMIT      = 16
FORCE_FREE      = 4
WORD32          = 0xFFFFFFFF
COUNTER16       = 0xFFFF

BEAM_WIDTH_MIN  = 6
BEAM_WIDTH_MAX  = 12


class ModelError(Exception):
    pass


# ============================================================================
# Arithmetic
# ============================================================================

def sat24(value):
    if value < SCORE_MIN:
        return SCORE_MIN
    if value > SCORE_MAX:
        return SCORE_MAX
    return value


def rotl26(value, amount=7):
    value &= HASH_MASK
    return ((value << amount) | (value >> (HASH_BITS - amount))) & HASH_MASK


def child_hash(parent, label):
    label &= 0x3FF
    spread = ((label & 0x3F) << 20) | (label << 10) | label
    return rotl26(parent) ^ spread


def prefix_hash(labels):
    value = 0
    for label in labels:
        value = child_hash(value, label)
    return value


def mix32(value):
    value &= WORD32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & WORD32
    value ^= value >> 15
    value = (value * 0x846CA68B) & WORD32
    value ^= value >> 16
    return value


# ============================================================================
# Port words
# ============================================================================

def request_word(context_length, label2, label1, hash_value):
    return ((context_length & 0x3) << 46) | ((label2 & 0x3FF) << 36) \
        | ((label1 & 0x3FF) << 26) | (hash_value & HASH_MASK)


def request_context(word):
    return (word >> 26) & 0x3FFFFF


def state_header(hypothesis, step, frame, beat=0):
    return ((hypothesis & 0xF) << 12) | ((step & 0x3) << 10) | ((beat & 0x3) << 8) \
        | (frame & 0xFF)


def label_word(label=0, *, frame, last=False, present=True, forced=False, final=False):
    return (int(last) << 31) | (int(present) << 30) | (int(forced) << 29) \
        | (int(final) << 28) | ((frame & 0xFFF) << 16) | (label & 0x3FF)


def closing_word(frame):
    return label_word(frame=frame, last=True, present=False)


# ============================================================================
# Ordering rules
# ============================================================================

def candidate_key(score, index, label):
    return (-score, index, label)


def finished_key(slot, entry):
    return (-entry.score, slot)


def frame_ends(step, best_candidate, best_finished):
    return step == STEPS - 1 or best_candidate <= best_finished


# ============================================================================
# Test engines
# ============================================================================

def fill_word(request, beat, word):
    if beat == 0 and word == 0:
        return request & WORD32
    if beat == 0 and word == 1:
        return (request >> 32) & 0xFFFF
    inner = mix32(((request >> 32) & 0xFFFF) ^ (((16 * beat + word) << 16) & WORD32))
    return mix32((request & WORD32) ^ inner)


def fill_beats(request):
    beats = []
    for beat in range(4):
        value = 0
        for word in range(16):
            value |= fill_word(request, beat, word) << (32 * word)
        beats.append(value)
    return beats


def request_from_beat(beat0):
    return (beat0 & WORD32) | (((beat0 >> 32) & 0xFFFF) << 32)


LABEL_MIX = [mix32(label | 0x80000000) for label in range(LABELS + 1)]


class LogProbs:
    """One hypothesis's 1,025 log-probabilities, blank last."""

    def __init__(self, values):
        if len(values) != LABELS + 1:
            raise ModelError(f"expected {LABELS + 1} log-probabilities, got {len(values)}")
        for value in values:
            if not -32768 <= value <= 32767:
                raise ModelError(f"log-probability {value} does not fit 16 bits")
        self.values = list(values)
        self.blank = self.values[BLANK]
        self.order = sorted(range(LABELS), key=lambda label: candidate_key(self.values[label], 0, label))


class JointEngine:
    """Log-probability source of the testbench's joint engine."""

    def __init__(self, seed, context_mask, shift, blank_bias, floor=0):
        if not 0 <= floor <= 1023:
            raise ModelError(f"floor {floor} outside 0 to 1023")
        if not 1 <= shift <= 15:
            raise ModelError(f"SHIFT {shift} outside 1 to 15")
        if not 0 <= blank_bias <= shift:
            raise ModelError(f"BLANK_BIAS {blank_bias} outside 0 to SHIFT")
        self.seed = seed & WORD32
        self.context_mask = context_mask & 0x3FFFFF
        self.shift = shift
        self.blank_bias = blank_bias
        self.floor = floor * 32
        self.memo = {}

    def value(self, request, frame, label):
        key = request_context(request) & self.context_mask
        mixed = mix32(self.seed ^ (frame & 0xFF)) ^ mix32(key) ^ LABEL_MIX[label]
        v = mix32(mixed)
        if label == BLANK:
            return -min(0x7FFF, self.floor + (v >> (32 - self.shift + self.blank_bias)))
        return -min(0x7FFF, self.floor + (v >> (32 - self.shift)))

    def log_probs(self, request, frame):
        key = request_context(request) & self.context_mask
        memo_key = (key, frame & 0xFF)
        found = self.memo.get(memo_key)
        if found is not None:
            return found
        base = mix32(self.seed ^ (frame & 0xFF)) ^ mix32(key)
        label_shift = 32 - self.shift
        blank_shift = 32 - self.shift + self.blank_bias
        floor = self.floor
        values = [-min(0x7FFF, floor + (mix32(base ^ LABEL_MIX[label]) >> label_shift))
                  for label in range(LABELS)]
        values.append(-min(0x7FFF, floor + (mix32(base ^ LABEL_MIX[BLANK]) >> blank_shift)))
        found = LogProbs(values)
        self.memo[memo_key] = found
        return found


# ============================================================================
# Prediction-state cache
# ============================================================================

class PredictionCache:
    """Direct-mapped, index hash[5:0], tag hash[25:6], state kept as its request."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.slots = [None] * CACHE_SLOTS
        self.misses = 0

    def lookup(self, request):
        hash_value = request & HASH_MASK
        index = hash_value & 0x3F
        tag = hash_value >> 6
        entry = self.slots[index]
        if entry is not None and entry[0] == tag:
            return True, entry[1]
        self.slots[index] = (tag, request)
        self.misses += 1
        return False, request


# ============================================================================
# Prefix trie
# ============================================================================

@dataclass
class Node:
    label:  int
    parent: int
    depth:  int
    refs:   int = 0


class Trie:
    """Nodes with reference counts. Node numbers are not visible at the ports."""

    def __init__(self):
        self.start()

    def start(self):
        self.nodes = {}
        self.free_list = []
        self.high_water = 0
        self.root = self._take(Node(label=0, parent=-1, depth=0))
        self.peak_in_use = 1

    @property
    def in_use(self):
        return len(self.nodes)

    @property
    def free_count(self):
        return TRIE_NODES - len(self.nodes)

    def _take(self, node):
        if len(self.nodes) >= TRIE_NODES:
            raise ModelError("trie full: no free node to allocate")
        if self.high_water < TRIE_NODES:
            number = self.high_water
            self.high_water += 1
        else:
            number = self.free_list.pop(0)
        self.nodes[number] = node
        return number

    def allocate(self, label, parent):
        parent_node = self.nodes[parent]
        number = self._take(Node(label=label, parent=parent, depth=parent_node.depth + 1))
        self.acquire(parent)
        self.peak_in_use = max(self.peak_in_use, len(self.nodes))
        return number

    def acquire(self, number):
        node = self.nodes[number]
        node.refs += 1
        if node.refs > REFCOUNT_MAX:
            raise ModelError(f"reference count of node {number} exceeds {REFCOUNT_MAX}")

    def release(self, number):
        while True:
            node = self.nodes[number]
            if node.refs <= 0:
                raise ModelError(f"release of node {number} without a reference")
            node.refs -= 1
            if node.refs > 0 or number == self.root:
                return
            parent = node.parent
            self._free(number)
            number = parent

    def _free(self, number):
        del self.nodes[number]
        self.free_list.append(number)

    def below_root(self, number):
        return self.nodes[number].depth - self.nodes[self.root].depth

    def ancestor_below_root(self, number, labels):
        """The node `labels` labels below the root on the path to `number`."""
        target = self.nodes[self.root].depth + labels
        while self.nodes[number].depth > target:
            number = self.nodes[number].parent
        return number

    def is_under(self, number, ancestor):
        depth = self.nodes[ancestor].depth
        while self.nodes[number].depth > depth:
            number = self.nodes[number].parent
        return number == ancestor

    def path_below_root(self, number):
        path = []
        while number != self.root:
            path.append(number)
            number = self.nodes[number].parent
        path.reverse()
        return path

    def move_root(self, new_root):
        """Frees the old root and every node between it and `new_root`."""
        path = self.path_below_root(new_root)
        old = [self.root] + path[:-1]
        for number in path[:-1]:
            if self.nodes[number].refs != 1:
                raise ModelError(f"node {number} above the new root has other references")
        for number in old:
            self._free(number)
        self.nodes[new_root].parent = -1
        self.root = new_root
        freed = set(old)
        for number, node in self.nodes.items():
            if node.parent in freed:
                raise ModelError(f"node {number} hangs below a freed node")


# ============================================================================
# Hypotheses and the finished set
# ============================================================================

@dataclass
class Hypothesis:
    score:          int
    hash:           int
    node:           int
    label1:         int = 0
    label2:         int = 0
    context_length: int = 0

    def request(self):
        return request_word(self.context_length, self.label2, self.label1, self.hash)


@dataclass
class Candidate:
    score:  int
    parent: int
    label:  int
    hash:   int


class FinishedSet:
    def __init__(self, hash_bits=HASH_BITS):
        self.slots = [None] * FINISHED_SLOTS
        self.hash_mask = (1 << hash_bits) - 1
        self.hash_aliases = 0

    def clear(self):
        self.slots = [None] * FINISHED_SLOTS

    def entries(self):
        return [(slot, entry) for slot, entry in enumerate(self.slots) if entry is not None]

    def best_score(self):
        scores = [entry.score for entry in self.slots if entry is not None]
        return max(scores) if scores else None

    def insert(self, entry, trie):
        # count coincidences in hash[15:0], the part a stored entry keeps
        for other in self.slots:
            if other is not None and other.hash != entry.hash \
                    and (other.hash & 0xFFFF) == (entry.hash & 0xFFFF):
                self.hash_aliases += 1

        for slot, other in enumerate(self.slots):
            if other is not None and (other.hash ^ entry.hash) & self.hash_mask == 0:
                if entry.score > other.score:
                    self._replace(slot, entry, trie)
                    return "replaced"
                return "discarded"

        for slot, other in enumerate(self.slots):
            if other is None:
                trie.acquire(entry.node)
                self.slots[slot] = entry
                return "inserted"

        weakest = 0
        for slot, other in enumerate(self.slots):
            if other.score <= self.slots[weakest].score:
                weakest = slot
        if entry.score > self.slots[weakest].score:
            self._replace(weakest, entry, trie)
            return "evicted"
        return "discarded"

    def _replace(self, slot, entry, trie):
        trie.acquire(entry.node)
        trie.release(self.slots[slot].node)
        self.slots[slot] = entry

    def ranked(self):
        return sorted(self.entries(), key=lambda item: finished_key(*item))


# ============================================================================
# Decoder
# ============================================================================

@dataclass
class UtteranceResult:
    frames:             int
    states:             list = field(default_factory=list)
    misses:             list = field(default_factory=list)
    labels:             list = field(default_factory=list)
    forced_commits:     int = 0
    steps:              int = 0
    hypotheses:         int = 0
    frame_steps:        list = field(default_factory=list)
    below_best:         int = 0
    stop_on_equal:      int = 0
    root_best_frames:   int = 0
    root_best_misses:   int = 0
    peak_nodes:         int = 1
    min_free_nodes:     int = TRIE_NODES
    node_stops:         int = 0
    kept_best_only:     int = 0
    cache_aliases:      int = 0
    hash_aliases:       int = 0
    merged:             int = 0
    tied_candidates:    int = 0
    saturation_frame:   int = -1
    saturations:        int = 0
    final_hash:         int = 0
    final_scores:       list = field(default_factory=list)

    @property
    def frame_index(self):
        return self.frames & COUNTER16

    @property
    def forced_commit_count(self):
        return min(self.forced_commits, COUNTER16)

    @property
    def labels_sent(self):
        return len(self.labels) & WORD32

    def emitted_labels(self):
        return [word & 0x3FF for word in self.labels if (word >> 30) & 1]


class Slice:
    """The decoding part of the slice: frames, steps, trie, cache and label stream."""

    def __init__(self, beam_width=8, renormalize=True, finished_hash_bits=HASH_BITS):
        if not BEAM_WIDTH_MIN <= beam_width <= BEAM_WIDTH_MAX:
            raise ModelError(f"BEAM_WIDTH {beam_width} outside {BEAM_WIDTH_MIN} to {BEAM_WIDTH_MAX}")
        self.beam_width = beam_width
        self.renormalize = renormalize
        self.finished_hash_bits = finished_hash_bits
        self.cache = PredictionCache()
        self.trie = Trie()
        self.root_moved = False

    def reset(self):
        self.cache.reset()
        self.trie.start()

    @property
    def cache_misses(self):
        return self.cache.misses & WORD32

    # ------------------------------------------------------------------------
    # Utterance
    # ------------------------------------------------------------------------

    def run_utterance(self, frames, engine):
        result = UtteranceResult(frames=frames)
        self.result = result
        self.engine = engine
        self.trie.start()
        live = [Hypothesis(score=0, hash=0, node=self.trie.root)]
        self.trie.acquire(self.trie.root)
        self.root_best_pending = False
        self.root_moved = False

        for frame in range(frames):
            live = self._run_frame(frame, live)

        if frames > 0:
            for number in self.trie.path_below_root(live[0].node):
                result.labels.append(label_word(self.trie.nodes[number].label,
                                                frame=frames, final=True))
        result.labels.append(closing_word(frames))
        result.final_hash = live[0].hash
        result.final_scores = [hypothesis.score for hypothesis in live]
        self.trie.start()
        return result

    # ------------------------------------------------------------------------
    # Frame
    # ------------------------------------------------------------------------

    def _run_frame(self, frame, live):
        result = self.result
        finished = FinishedSet(self.finished_hash_bits)

        for step in range(STEPS):
            held = self._expand(frame, step, live, finished)
            chosen = self._merge(live, held)
            best_candidate = chosen[0].score
            best_finished = finished.best_score()
            if frame_ends(step, best_candidate, best_finished):
                if best_candidate == best_finished:
                    result.stop_on_equal += 1
                result.frame_steps.append(step + 1)
                break

            # a step that could find no free node ends the frame instead
            if self.trie.free_count < self.beam_width:
                result.node_stops += 1
                result.frame_steps.append(step + 1)
                break
            result.below_best += sum(1 for candidate in chosen if candidate.score <= best_finished)
            live = self._advance(live, chosen)

        result.hash_aliases += finished.hash_aliases
        for hypothesis in live:
            self.trie.release(hypothesis.node)

        ranked = finished.ranked()
        taken = ranked[:self.beam_width]
        for slot, entry in ranked[self.beam_width:]:
            self.trie.release(entry.node)
        next_live = []
        for slot, entry in taken:
            score = sat24(entry.score - best_finished) if self.renormalize else entry.score
            next_live.append(Hypothesis(score=score, hash=entry.hash, node=entry.node,
                                        label1=entry.label1, label2=entry.label2,
                                        context_length=entry.context_length))
        finished.clear()

        result.peak_nodes = max(result.peak_nodes, self.trie.peak_in_use)
        result.min_free_nodes = min(result.min_free_nodes, TRIE_NODES - self.trie.peak_in_use)
        self.trie.peak_in_use = self.trie.in_use
        return self._commit(next_live, frame + 1)

    def _expand(self, frame, step, live, finished):
        result = self.result
        beam = self.beam_width
        candidates = []
        for index, hypothesis in enumerate(live):
            request = hypothesis.request()
            hit, sent = self.cache.lookup(request)
            if not hit:
                result.misses.append(request)
                if index == 0 and step == 0 and self.root_best_pending:
                    result.root_best_misses += 1
            if sent != request:
                result.cache_aliases += 1
            result.states.append((state_header(index, step, frame) << 48) | sent)
            result.hypotheses += 1

            log_probs = self.engine.log_probs(sent, frame)
            if not isinstance(log_probs, LogProbs):
                log_probs = LogProbs(log_probs)
            score = hypothesis.score
            for label, value in self._best_labels(score, log_probs, frame):
                candidates.append((candidate_key(value, index, label), value, index, label))

            blank_score = self._add(score, log_probs.blank, frame)
            entry = Hypothesis(score=blank_score, hash=hypothesis.hash, node=hypothesis.node,
                               label1=hypothesis.label1, label2=hypothesis.label2,
                               context_length=hypothesis.context_length)
            finished.insert(entry, self.trie)

        self.root_best_pending = False
        result.steps += 1
        candidates.sort(key=lambda item: item[0])
        held = [item[1:] for item in candidates[:beam]]
        result.tied_candidates += sum(1 for first, second in zip(held, held[1:])
                                      if first[0] == second[0])
        return held

    def _add(self, score, value, frame):
        total = score + value
        if total < SCORE_MIN or total > SCORE_MAX:
            self._note_saturation(frame)
        return sat24(total)

    def _note_saturation(self, frame):
        self.result.saturations += 1
        if self.result.saturation_frame < 0:
            self.result.saturation_frame = frame

    def _best_labels(self, score, log_probs, frame):
        """The hypothesis's best labels in descending score, ties by label."""
        beam = self.beam_width
        order = log_probs.order
        values = log_probs.values
        if score + values[order[-1]] < SCORE_MIN or score + values[order[0]] > SCORE_MAX:
            self._note_saturation(frame)
        low = score + values[order[beam - 1]]
        high = score + values[order[0]]
        if SCORE_MIN < low and high < SCORE_MAX:
            return [(label, score + values[label]) for label in order[:beam]]
        ranked = sorted(range(LABELS), key=lambda label: candidate_key(sat24(score + values[label]), 0, label))
        return [(label, sat24(score + values[label])) for label in ranked[:beam]]

    def _merge(self, live, held):
        chosen = []
        seen = set()
        for score, parent, label in held:
            hash_value = child_hash(live[parent].hash, label)
            if hash_value in seen:
                self.result.merged += 1
                continue
            seen.add(hash_value)
            chosen.append(Candidate(score=score, parent=parent, label=label, hash=hash_value))
        return chosen

    def _advance(self, live, chosen):
        next_live = []
        for candidate in chosen:
            parent = live[candidate.parent]
            node = self.trie.allocate(candidate.label, parent.node)
            self.trie.acquire(node)
            next_live.append(Hypothesis(score=candidate.score, hash=candidate.hash, node=node,
                                        label1=candidate.label, label2=parent.label1,
                                        context_length=min(parent.context_length + 1, 2)))
        for hypothesis in live:
            self.trie.release(hypothesis.node)
        return next_live

    # ------------------------------------------------------------------------
    # Commit pass
    # ------------------------------------------------------------------------

    def _commit(self, live, frames_done):
        result = self.result
        trie = self.trie
        emitted = 0
        best_only = False

        # forced commit, at most one cut
        if trie.free_count < FORCE_FREE * self.beam_width and len(live) > 1:
            best = live[0]
            if best.node == trie.root or self.root_moved:
                for hypothesis in live[1:]:
                    trie.release(hypothesis.node)
                live = live[:1]
                best_only = True
                result.kept_best_only += 1
            else:
                branch = trie.ancestor_below_root(best.node, 1)
                kept = []
                for hypothesis in live:
                    if trie.is_under(hypothesis.node, branch):
                        kept.append(hypothesis)
                    else:
                        trie.release(hypothesis.node)
                live = kept
                result.labels.append(label_word(trie.nodes[branch].label, frame=frames_done,
                                                forced=True))
                trie.move_root(branch)
                result.forced_commits += 1
                emitted += 1

        # emission of the common prefix, none in a pass that kept only L[0]
        if not best_only:
            reach = min(EMIT_LIMIT, min(trie.below_root(hypothesis.node) for hypothesis in live))
            common = trie.root
            for labels in range(reach, 0, -1):
                node = trie.ancestor_below_root(live[0].node, labels)
                if all(trie.is_under(hypothesis.node, node) for hypothesis in live):
                    common = node
                    break
            if common != trie.root:
                for number in trie.path_below_root(common):
                    result.labels.append(label_word(trie.nodes[number].label, frame=frames_done))
                    emitted += 1
                trie.move_root(common)

        self.root_moved = emitted > 0
        if live[0].node == trie.root:
            result.root_best_frames += 1
            self.root_best_pending = emitted > 0
        return live


# ============================================================================
# Cases
# ============================================================================

@dataclass
class Utterance:
    frames:       int
    seed:         int
    context_mask: int = 0x3FFFFF
    shift:        int = 15
    blank_bias:   int = 0
    reset:        bool = False
    abort:        bool = False
    backpressure: int = 0
    floor:        int = 0

    @property
    def flags(self):
        return (self.backpressure & 0xFF) << 8 | int(self.abort) << 1 | int(self.reset)

    def engine(self):
        return JointEngine(self.seed, self.context_mask, self.shift, self.blank_bias, self.floor)

    def param_words(self):
        return [self.frames & WORD32, self.seed & WORD32,
                (self.floor & 0x3FF) << 22 | (self.context_mask & 0x3FFFFF),
                (self.flags << 16) | ((self.shift & 0xFF) << 8) | (self.blank_bias & 0xFF)]


@dataclass
class CaseResult:
    beam_width:   int
    utterances:   list
    results:      list
    cache_misses: int

    @property
    def states(self):
        return [word for result in self.results for word in result.states]

    @property
    def misses(self):
        return [word for result in self.results for word in result.misses]

    @property
    def labels(self):
        return [word for result in self.results for word in result.labels]

    def param_words(self):
        words = [len(self.utterances), self.beam_width]
        for utterance in self.utterances:
            words.extend(utterance.param_words())
        return words

    def expect_words(self):
        words = [len(self.states), len(self.misses), len(self.labels)]
        for result in self.results:
            words.extend([result.frame_index, result.forced_commit_count, result.labels_sent])
        words.append(self.cache_misses)
        return words


def run_case(utterances, beam_width=8, renormalize=True, finished_hash_bits=HASH_BITS):
    if not 1 <= len(utterances) <= 4:
        raise ModelError("a case holds 1 to 4 utterances")
    if not utterances[0].reset:
        raise ModelError("the first utterance of a case starts from reset")
    for previous, following in zip(utterances, utterances[1:]):
        if previous.abort and not following.reset:
            raise ModelError("an aborted utterance must be followed by a reset")
    if utterances[-1].abort:
        raise ModelError("the last utterance of a case cannot be aborted")

    model = Slice(beam_width, renormalize=renormalize, finished_hash_bits=finished_hash_bits)
    engines = {}
    results = []
    for utterance in utterances:
        if utterance.reset:
            model.reset()
        settings = (utterance.seed, utterance.context_mask, utterance.shift, utterance.blank_bias,
                    utterance.floor)
        if settings not in engines:
            engines[settings] = utterance.engine()
        results.append(model.run_utterance(utterance.frames, engines[settings]))
    return CaseResult(beam_width=beam_width, utterances=list(utterances), results=results,
                      cache_misses=model.cache_misses)
