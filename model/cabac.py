"""CABAC probability states: transitions and fractional-bit costs in 1/256-bit units."""

import math

# transIdxLps of H.265, subclause 9.3.4.3.2.2
TRANS_IDX_LPS = [
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
]

MAX_STATE = 62
BYPASS_COST = 256


def lps_probability(state):
    alpha = (0.01875 / 0.5) ** (1.0 / 63.0)
    return 0.5 * alpha ** state


def round_half_up(value):
    return int(math.floor(value + 0.5))


def _cost_tables():
    mps = []
    lps = []
    for state in range(64):
        effective = min(state, MAX_STATE)
        p_lps = lps_probability(effective)
        lps.append(round_half_up(-256.0 * math.log2(p_lps)))
        mps.append(round_half_up(-256.0 * math.log2(1.0 - p_lps)))
    return mps, lps


COST_MPS, COST_LPS = _cost_tables()


def next_state_mps(state):
    return min(min(state, MAX_STATE) + 1, MAX_STATE)


def next_state_lps(state):
    return TRANS_IDX_LPS[min(state, MAX_STATE)]


def code_bin(state, mps, value):
    """Cost one regular bin; returns (cost, new_state, new_mps)."""
    state = min(state, MAX_STATE)
    if value == mps:
        return COST_MPS[state], next_state_mps(state), mps
    new_mps = 1 - mps if state == 0 else mps
    return COST_LPS[state], next_state_lps(state), new_mps
