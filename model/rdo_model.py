"""Bit-exact model of Batken-RDO as seen at its ports."""

import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cabac  # noqa: E402

RATE_MAX = (1 << 20) - 1
SLOT_COUNT = 64
CONTEXT_COUNT = 64
MAX_BINS = 12
BINS_PER_CYCLE = 4

# Rows of the 4x4 Hadamard matrix, "VLSI Oriented Fast Multiple Reference Frame Motion
# Estimation Algorithm for H.264/AVC", section 2
HADAMARD = (
    (1, 1, 1, 1),
    (1, 1, -1, -1),
    (1, -1, -1, 1),
    (1, -1, 1, -1),
)


def mask(width):
    return (1 << width) - 1


def field_get(word, low, width):
    return (word >> low) & mask(width)


def field_put(value, low, width):
    assert 0 <= value <= mask(width), (value, width)
    return value << low


# Residual blocks

def sample_value(container):
    value = container & 0x7FF
    return value - 0x800 if value & 0x400 else value


def decode_block(word):
    return [[sample_value(field_get(word, 64 * row + 16 * column, 16)) for column in range(4)]
            for row in range(4)]


def encode_block(samples, upper=None):
    """Pack a 4x4 block; upper gives bits 15:11 of each container, else the sign extension."""
    word = 0
    for row in range(4):
        for column in range(4):
            value = samples[row][column]
            assert -1024 <= value <= 1023, value
            container = value & 0xFFFF
            if upper is not None:
                container = (value & 0x7FF) | (upper[row][column] << 11)
            word |= container << (64 * row + 16 * column)
    return word


def hadamard(block):
    rows = [[sum(HADAMARD[i][k] * block[k][j] for k in range(4)) for j in range(4)] for i in range(4)]
    return [[sum(rows[i][k] * HADAMARD[j][k] for k in range(4)) for j in range(4)] for i in range(4)]


def satd(coefficients):
    return (sum(abs(z) for row in coefficients for z in row) + 1) >> 1


def is_all_zero(coefficients, threshold):
    return all(abs(z) < threshold for row in coefficients for z in row)


@dataclass
class BlockCost:
    satd: int
    all_zero: bool
    rate: int


def block_cost(word, kappa, threshold, cbf_cost):
    coefficients = hadamard(decode_block(word))
    block_satd = satd(coefficients)
    zero = is_all_zero(coefficients, threshold)
    rate = cbf_cost if zero else min((kappa * block_satd) >> 8, RATE_MAX)
    return BlockCost(block_satd, zero, rate)


# Descriptor beats

@dataclass
class Header:
    size: int = 0
    count_m1: int = 0
    tag: int = 0
    lam: int = 0
    kappa: int = 0
    threshold: int = 0
    cbf_cost: int = 0
    store_base: int = 0
    load_en: int = 0
    load_slot: int = 0
    reserved: int = 0

    def encode(self):
        return (1
                | field_put(self.size, 1, 1)
                | field_put(self.count_m1, 2, 4)
                | field_put(self.tag, 6, 8)
                | field_put(self.lam, 14, 16)
                | field_put(self.kappa, 30, 16)
                | field_put(self.threshold, 46, 15)
                | field_put(self.cbf_cost, 61, 16)
                | field_put(self.store_base, 77, 6)
                | field_put(self.load_en, 83, 1)
                | field_put(self.load_slot, 84, 6)
                | field_put(self.reserved, 90, 38))

    @classmethod
    def decode(cls, beat):
        assert beat & 1
        return cls(size=field_get(beat, 1, 1), count_m1=field_get(beat, 2, 4), tag=field_get(beat, 6, 8),
                   lam=field_get(beat, 14, 16), kappa=field_get(beat, 30, 16),
                   threshold=field_get(beat, 46, 15), cbf_cost=field_get(beat, 61, 16),
                   store_base=field_get(beat, 77, 6), load_en=field_get(beat, 83, 1),
                   load_slot=field_get(beat, 84, 6), reserved=field_get(beat, 90, 38))

    def limit(self):
        return 4 if self.size else 16

    def count(self):
        """Candidate count after clamping, and whether it was clamped."""
        requested = self.requested()
        return min(requested, self.limit()), requested > self.limit()

    def requested(self):
        """Candidates whose residual beats the ports take, the clamped ones included."""
        return self.count_m1 + 1

    def beats_per_candidate(self):
        return 16 if self.size else 4


@dataclass
class Bin:
    context: int = 0
    bypass: int = 0
    value: int = 0


@dataclass
class Candidate:
    bins: list = field(default_factory=list)
    nbins: int = None
    filler: list = field(default_factory=list)
    reserved_low: int = 0
    reserved_high: int = 0

    def encode(self):
        """Bins past NBINS come from filler, so ignored fields can carry junk."""
        nbins = len(self.bins) if self.nbins is None else self.nbins
        fields = list(self.bins) + list(self.filler[len(self.bins):])
        fields += [Bin()] * (MAX_BINS - len(fields))
        assert len(fields) == MAX_BINS
        beat = field_put(nbins, 1, 4) | field_put(self.reserved_low, 5, 3) | field_put(self.reserved_high, 104, 24)
        for index, item in enumerate(fields):
            beat |= field_put(item.context, 8 * index + 8, 6)
            beat |= field_put(item.bypass, 8 * index + 14, 1)
            beat |= field_put(item.value, 8 * index + 15, 1)
        return beat


def decode_candidate(beat):
    """Bins that are costed for a candidate beat, and whether the beat is malformed."""
    assert not beat & 1
    nbins = field_get(beat, 1, 4)
    bins = [Bin(field_get(beat, 8 * i + 8, 6), field_get(beat, 8 * i + 14, 1), field_get(beat, 8 * i + 15, 1))
            for i in range(min(nbins, MAX_BINS))]
    return bins, nbins > MAX_BINS


# Result beat

@dataclass
class Result:
    tag: int
    winner: int
    cost: int
    rate: int
    count_clamped: int = 0
    slot_refused: int = 0
    format_error: int = 0

    def encode(self):
        return (field_put(self.tag, 0, 8)
                | field_put(self.winner, 8, 4)
                | field_put(self.cost, 12, 25)
                | field_put(self.rate, 37, 20)
                | field_put(self.count_clamped, 57, 1)
                | field_put(self.slot_refused, 58, 1)
                | field_put(self.format_error, 59, 1))

    @classmethod
    def decode(cls, word):
        assert field_get(word, 60, 4) == 0
        return cls(field_get(word, 0, 8), field_get(word, 8, 4), field_get(word, 12, 25), field_get(word, 37, 20),
                   field_get(word, 57, 1), field_get(word, 58, 1), field_get(word, 59, 1))


# Winner residual

def winner_beats(resid_sets, beats_per_candidate, winner):
    """Winner beats as (last, data) from the group's 1024-bit residual sets {port3..port0}."""
    beats = []
    for index in range(beats_per_candidate):
        word = resid_sets[winner * beats_per_candidate + index]
        beats.append(word & mask(512))
        beats.append(word >> 512)
    return [(int(i == len(beats) - 1), data) for i, data in enumerate(beats)]


# Context planes and snapshot slots

def zero_plane():
    return [0] * CONTEXT_COUNT


def context_value(state, mps):
    return (state << 1) | mps


def plane_to_slot(plane):
    word = 0
    for context, value in enumerate(plane):
        word |= field_put(value, 7 * context, 7)
    return word


def slot_to_plane(word):
    return [field_get(word, 7 * context, 7) for context in range(CONTEXT_COUNT)]


def code_bins(plane, bins):
    """Header rate of one candidate and its end state, using H.265 subclause 9.3.4.3.2.2."""
    plane = list(plane)
    rate = 0
    for item in bins:
        if item.bypass:
            rate += cabac.BYPASS_COST
            continue
        value = plane[item.context]
        cost, state, mps = cabac.code_bin(value >> 1, value & 1, item.value)
        plane[item.context] = context_value(state, mps)
        rate += cost
    return rate, plane


def batches(bins):
    """Bin counts of the batches a candidate takes (a candidate without bins takes one cycle)."""
    sizes = []
    contexts = set()
    size = 0
    for item in bins:
        if size == BINS_PER_CYCLE or (not item.bypass and item.context in contexts):
            sizes.append(size)
            contexts = set()
            size = 0
        size += 1
        if not item.bypass:
            contexts.add(item.context)
    if size:
        sizes.append(size)
    return sizes


def batch_cycles(bins):
    return max(1, len(batches(bins)))


# Descriptor parser

@dataclass
class ParsedGroup:
    header: Header
    count: int
    count_clamped: bool
    slot_refused: bool
    candidates: list = field(default_factory=list)
    format_error: bool = False
    stray_beats: int = 0
    cut: bool = False

    def store_slots(self):
        if self.slot_refused:
            return []
        return [self.header.store_base + k for k in range(self.count)]

    def resid_beats(self):
        """Residual beats per port that the group takes, those of clamped candidates included."""
        return self.header.requested() * self.header.beats_per_candidate()


class DescriptorParser:
    def __init__(self):
        self.group = None
        self.stray_beats = 0

    def feed(self, beat):
        """Returns the group that the beat completes, else None. A header where a candidate is due completes the
        open group with empty candidates and then opens its own group."""
        done = None
        if self.group is not None and beat & 1:
            done, self.group = self.group, None
            done.cut = True
            done.format_error = True
            done.candidates += [[] for _ in range(done.count - len(done.candidates))]

        if self.group is None:
            if not beat & 1:
                self.stray_beats += 1
                return done
            header = Header.decode(beat)
            count, clamped = header.count()
            refused = header.store_base + count - 1 > SLOT_COUNT - 1
            self.group = ParsedGroup(header, count, clamped, refused, stray_beats=self.stray_beats)
            self.stray_beats = 0
            return done

        bins, malformed = decode_candidate(beat)
        self.group.candidates.append(bins)
        self.group.format_error |= malformed
        if len(self.group.candidates) < self.group.count:
            return None
        group, self.group = self.group, None
        return group

    def idle(self):
        return self.group is None


# Engine

@dataclass
class CandidateScore:
    distortion: int
    residual_rate: int
    header_rate: int
    rate: int
    cost: int
    cycles: int
    all_zero_blocks: int
    end_state: list


@dataclass
class Outcome:
    group: ParsedGroup
    start_state: list
    load_slot: int
    scores: list
    winner: int
    result: Result
    winres: list


class UnknownSlot(Exception):
    pass


class Engine:
    """Group-stream model: descriptor parsing, scoring, starting states and the snapshot slots."""

    def __init__(self):
        self.slots = [None] * SLOT_COUNT
        self.reset_core()

    def reset_core(self):
        self.parser = DescriptorParser()
        self.base = zero_plane()
        self.chain_slot = None

    def init_slot(self, slot, plane):
        self.slots[slot] = list(plane)

    def read_slot(self, slot):
        if self.slots[slot] is None:
            raise UnknownSlot(slot)
        return list(self.slots[slot])

    def feed(self, beat):
        return self.parser.feed(beat)

    def drop(self, group):
        """Core reset with the group in flight: its stores may or may not have landed."""
        for slot in group.store_slots():
            self.slots[slot] = None
        self.reset_core()

    def starting_state(self, header):
        if header.load_en:
            return header.load_slot, self.read_slot(header.load_slot)
        if self.chain_slot is not None:
            return self.chain_slot, self.read_slot(self.chain_slot)
        return None, list(self.base)

    def score(self, group, resid_sets):
        """Scores a group from its residual sets, one per beat index, of all COUNT_M1 + 1 candidates. The sets of
        candidates past a clamped count are taken and discarded."""
        header = group.header
        per_candidate = header.beats_per_candidate()
        assert len(resid_sets) == group.resid_beats()
        resid_sets = resid_sets[:group.count * per_candidate]
        load_slot, start = self.starting_state(header)

        scores = []
        for k, bins in enumerate(group.candidates):
            header_rate, end_state = code_bins(start, bins)
            blocks = [block_cost(field_get(word, 256 * port, 256), header.kappa, header.threshold, header.cbf_cost)
                      for word in resid_sets[k * per_candidate:(k + 1) * per_candidate]
                      for port in range(4)]
            distortion = sum(item.satd for item in blocks)
            residual_rate = min(sum(item.rate for item in blocks), RATE_MAX)
            rate = min(header_rate + residual_rate, RATE_MAX)
            cost = distortion + ((header.lam * rate + (1 << 15)) >> 16)
            assert distortion < 1 << 24 and cost < 1 << 25
            scores.append(CandidateScore(distortion, residual_rate, header_rate, rate, cost, batch_cycles(bins),
                                         sum(item.all_zero for item in blocks), end_state))

        winner = 0
        for k, item in enumerate(scores):
            if item.cost < scores[winner].cost:
                winner = k

        # Loads precede the group's own stores
        for k, slot in enumerate(group.store_slots()):
            self.slots[slot] = list(scores[k].end_state)
        self.base = start
        self.chain_slot = None if group.slot_refused else header.store_base + winner

        result = Result(header.tag, winner, scores[winner].cost, scores[winner].rate,
                        int(group.count_clamped), int(group.slot_refused), int(group.format_error))
        return Outcome(group, start, load_slot, scores, winner, result,
                       winner_beats(resid_sets, per_candidate, winner))
