#!/usr/bin/env python3
"""Hand-worked checks of the reference model."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import cabac  # noqa: E402
import rdo_model as model  # noqa: E402
from rdo_model import Bin, Candidate, Header  # noqa: E402

failures = []


def expect(name, got, wanted):
    if got != wanted:
        failures.append(f"{name}: got {got}, expected {wanted}")


def uniform_blocks(corner, count=16):
    block = [[0] * 4 for _ in range(4)]
    block[0][0] = corner
    return [model.encode_block(block)] * count


# Ramp block with junk in bits 15:11
ramp = [[1, 2, 3, 4], [5, 6, 7, 8], [9, 10, 11, 12], [13, 14, 15, 16]]
word = model.encode_block(ramp, [[31] * 4] * 4)
expect("ramp container", word & 0xFFFF, 0xF801)
expect("ramp decode", model.decode_block(word), ramp)
coefficients = model.hadamard(ramp)
expect("ramp hadamard", coefficients, [[136, -16, 0, -8], [-64, 0, 0, 0], [0, 0, 0, 0], [-32, 0, 0, 0]])
expect("ramp satd", model.satd(coefficients), 128)
expect("ramp all-zero at 137", model.is_all_zero(coefficients, 137), True)
expect("ramp all-zero at 136", model.is_all_zero(coefficients, 136), False)
expect("ramp rate", model.block_cost(word, 0x0180, 137, 99).rate, 99)
expect("ramp rate above threshold", model.block_cost(word, 0x0180, 136, 99).rate, 192)
expect("sample -1024", model.sample_value(0x0400), -1024)
expect("sample 1023 with junk", model.sample_value(0xFBFF), 1023)
expect("zero block at threshold 0", model.block_cost(0, 0x0100, 0, 500).rate, 0)

# One context from state 0, MPS 0: LPS with MPS flip, MPS, MPS, LPS, bypass, LPS
sequence = [Bin(9, 0, 1), Bin(9, 0, 1), Bin(9, 0, 1), Bin(9, 0, 0), Bin(9, 1, 0), Bin(9, 0, 0)]
rate, plane = model.code_bins(model.zero_plane(), sequence)
expect("cabac rate", rate, 256 + 256 + 238 + 294 + 256 + 275)
expect("cabac end state", plane[9], model.context_value(0, 1))
expect("cabac other context", plane[8], 0)
expect("state 62 MPS", cabac.code_bin(62, 1, 1), (7, 62, 1))
expect("state 63 as 62", cabac.code_bin(63, 1, 0), (1449, 38, 1))

# Batches
amvp = [Bin(c, 0, 1) for c in (0, 3, 8, 9, 6, 18, 20, 20, 21, 21)] + [Bin(20, 1, 0), Bin(22, 0, 1)]
expect("amvp batches", model.batches(amvp), [4, 3, 2, 3])
expect("one context batches", model.batch_cycles([Bin(5, 0, 1)] * 12), 12)
expect("bypass batches", model.batches([Bin(5, 1, 1)] * 12), [4, 4, 4])
expect("empty candidate", model.batch_cycles([]), 1)
expect("pair batches", model.batches([Bin(1 + i % 2, 0, 0) for i in range(12)]), [2] * 6)

# Beat formats
expect("header tag", Header(tag=0xA5).encode(), 0x2941)
expect("header load", Header(load_en=1, load_slot=63).encode(), (63 << 84) | (1 << 83) | 1)
last_bin = Candidate([Bin()] * 11 + [Bin(63, 1, 1)]).encode()
expect("candidate bin 11", last_bin, (0xFF << 96) | (12 << 1))
expect("candidate decode", model.decode_candidate(last_bin | (15 << 1))[1], True)
slot_plane = model.zero_plane()
slot_plane[1] = model.context_value(62, 1)
slot_plane[63] = model.context_value(1, 0)
expect("slot layout", model.plane_to_slot(slot_plane), (125 << 7) | (2 << 441))
expect("slot decode", model.slot_to_plane((125 << 7) | (2 << 441)), slot_plane)

# Three candidates, a tie between 1 and 2 and a winner stored to slot 1
engine = model.Engine()
start = model.zero_plane()
start[5] = model.context_value(62, 1)
engine.init_slot(7, start)
header = Header(count_m1=2, tag=0x5A, lam=0x0180, kappa=0x0100, threshold=0, cbf_cost=3, load_en=1, load_slot=7)
beats = [header.encode(), Candidate([]).encode(), Candidate([]).encode(), Candidate([Bin(5, 0, 1)]).encode()]
for beat in beats:
    group = engine.feed(beat)
blocks = uniform_blocks(2) + uniform_blocks(1) + uniform_blocks(-1)
sets = [sum(blocks[16 * k + 4 * b + p] << (256 * p) for p in range(4)) for k in range(3) for b in range(4)]
outcome = engine.score(group, sets)
expect("costs", [item.cost for item in outcome.scores], [258, 129, 129])
expect("rates", [item.rate for item in outcome.scores], [256, 128, 135])
expect("result", outcome.result.encode(), 0x5A | 1 << 8 | 129 << 12 | 128 << 37)
expect("winner beats", [data for _, data in outcome.winres][:2], [sets[4] & ((1 << 512) - 1), sets[4] >> 512])
expect("winner last", [last for last, _ in outcome.winres], [0] * 7 + [1])
expect("stored slot", engine.slots[2][5], model.context_value(62, 1))

# Refused range, then a group from the refused group's own start
refused = Header(count_m1=1, store_base=63)
for beat in (refused.encode(), Candidate([Bin(5, 0, 0)]).encode(), Candidate([]).encode()):
    group = engine.feed(beat)
after_refused = engine.score(group, [0] * 8)
expect("refused flag", after_refused.result.slot_refused, 1)
for beat in (Header().encode(), Candidate([]).encode()):
    group = engine.feed(beat)
expect("start after refused", engine.score(group, [0] * 4).start_state, after_refused.start_state)
expect("start from winner", after_refused.start_state, start)

# A header in the third candidate position ends the group with two empty candidates and opens its own
parser = model.DescriptorParser()
early = Header(count_m1=1, size=1)
done = [parser.feed(beat) for beat in (Header(count_m1=3).encode(), Candidate([Bin(5, 0, 1)]).encode(),
                                       Candidate([]).encode(), early.encode())]
expect("cut group", [item is not None for item in done], [False, False, False, True])
expect("cut candidates", done[3].candidates, [[Bin(5, 0, 1)], [], [], []])
expect("cut format", (done[3].cut, done[3].format_error), (True, True))
expect("early header opens", parser.group.header, early)

# Five 32x32 candidates clamped to four, whose fifth beat is a stray and whose fifth residual is discarded
parser = model.DescriptorParser()
clamped = Header(size=1, count_m1=4, store_base=60)
done = [parser.feed(beat) for beat in [clamped.encode()] + [Candidate([]).encode()] * 5]
group = done[4]
expect("clamped count", (group.count, group.count_clamped, group.slot_refused), (4, True, False))
expect("clamped stray", (done[5], parser.stray_beats), (None, 1))
expect("clamped residual beats", group.resid_beats(), 80)
kept = model.Engine().score(group, [1 << (256 * (index % 4)) for index in range(64)] + [0] * 16)
expect("clamped scores", [item.distortion for item in kept.scores], [16 * 8] * 4)
expect("clamped winner", (kept.winner, len(kept.winres)), (0, 32))

if failures:
    for line in failures:
        print(line)
    print("MODEL FAIL")
    sys.exit(1)
print("MODEL PASS")
