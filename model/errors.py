"""Error injection: random at a raw bit error rate, and targeted row patterns"""

import math

from . import row_code

ROWS = 128

CORRECTED = "corrected"
FAILED = "failed"
MISCORRECTED = "miscorrected"


def random_errors(rng, rate, rows=ROWS):
    """Error masks by row for independent bit errors at the given rate"""
    masks = {}
    total = rows * row_code.ROW_BITS
    scale = math.log1p(-rate)
    bit = -1
    while True:
        bit += 1 + int(math.log(1.0 - rng.random()) / scale)
        if bit >= total:
            return masks
        row, position = divmod(bit, row_code.ROW_BITS)
        masks[row] = masks.get(row, 0) | 1 << position


def random_pattern(rng, count):
    return row_code.flip_mask(rng.sample(range(row_code.ROW_BITS), count))


def behaviour(pattern, t):
    """What a decode at t does to a row carrying this error pattern"""
    syndromes = row_code.syndromes(pattern)
    values = list(syndromes[:t])
    ok, positions = row_code.decode_row(values, t)
    if not ok:
        return FAILED
    return CORRECTED if row_code.flip_mask(positions) == pattern else MISCORRECTED


def draw_pattern(rng, count, wanted, attempts=100000):
    """Random pattern of count errors whose decodes at each t in wanted behave as given"""
    for _ in range(attempts):
        pattern = random_pattern(rng, count)
        if all(behaviour(pattern, t) == result for t, result in wanted.items()):
            return pattern
    raise RuntimeError(f"no {count}-error pattern with {wanted}")


def codeword_pattern(rng, t, attempts=100000):
    """Codeword of weight 2t + 1 in the row code of capacity t (C1 for t = 3, C2 for t = 4)"""
    # t + 1 random positions that a decode at t miscorrects, together with its t flips
    for _ in range(attempts):
        start = random_pattern(rng, t + 1)
        ok, positions = row_code.decode_row(list(row_code.syndromes(start)[:t]), t)
        pattern = start ^ row_code.flip_mask(positions)
        if ok and bin(pattern).count("1") == 2 * t + 1 and not any(row_code.syndromes(pattern)[:t]):
            return pattern
    raise RuntimeError(f"no weight-{2 * t + 1} codeword found")


def apply(rows, masks):
    received = list(rows)
    for row, mask in masks.items():
        received[row] ^= mask
    return received
