#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from fixed seeds"""

import argparse
import random
import sys
from pathlib import Path

# the repository root, so the script runs from anywhere
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import errors
from model import row_code
from model import sector
from model import vectors
from model.errors import CORRECTED, FAILED, MISCORRECTED
from model.stream import Stream, TYPE_PROFILE, header_word, profile_word, sector_words

DESIGN_RATE = 1e-3
EVEN_ROWS = range(0, sector.ROWS, 2)
ODD_ROWS = range(1, sector.ROWS, 2)

MIXED_PROFILES = [(32, 48, 48), (64, 32, 32), (48, 48, 32), (40, 44, 44)]
LATER_PROFILES = [(64, 48, 16), (48, 64, 16), (48, 48, 32), (64, 32, 32)]
ODD_PROFILES = [(43, 43, 42), (33, 47, 48), (45, 41, 42), (41, 44, 43)]
STAGE1_QUEUE_SECTORS = 12
RATE_ROWS = 76

# error patterns by the fate of their row at t = 2, 3, 4, 5
PASSES_T2 = {2: CORRECTED}
FAILS_T2 = {2: FAILED, 3: CORRECTED}
FAILS_T3 = {2: FAILED, 3: FAILED, 4: CORRECTED}
FAILS_T4 = {2: FAILED, 3: FAILED, 4: FAILED, 5: CORRECTED}
FAILS_T5 = {2: FAILED, 3: FAILED, 4: FAILED, 5: FAILED}
MISCORRECTS_T2 = {2: MISCORRECTED, 3: CORRECTED}
MISCORRECTS_T2_FAILS_T3 = {2: MISCORRECTED, 3: FAILED, 4: CORRECTED}
MISCORRECTS_T2_T3 = {2: MISCORRECTED, 3: MISCORRECTED, 4: CORRECTED}
MISCORRECTS_T3 = {2: FAILED, 3: MISCORRECTED, 4: CORRECTED}
MISCORRECTS_T4 = {2: FAILED, 3: FAILED, 4: MISCORRECTED, 5: CORRECTED}

# behaviour of the received pattern inside a row code codeword, from its received syndromes
C1_ROW_FAILS_T4 = {4: FAILED, 5: CORRECTED}
C2_ROW_FAILS_T5 = {5: FAILED}


def load_profiles(stream, profiles):
    for index, redundancy in enumerate(profiles):
        stream.add_profile(index, redundancy)


def encoded(rng, redundancy):
    return sector.encode_sector(redundancy, rng.randbytes(sector.PAYLOAD_BYTES))


def light_errors(rng, rows, count, errors_per_row=1):
    return {row: errors.random_pattern(rng, errors_per_row) for row in rng.sample(list(rows), count)}


def targeted(rng, groups):
    """Masks for (rows, errors per row, wanted behaviour) groups"""
    masks = {}
    for rows, count, wanted in groups:
        for row in rows:
            masks[row] = errors.draw_pattern(rng, count, wanted)
    return masks


def sector_with(rng, redundancy, masks):
    return errors.apply(encoded(rng, redundancy), masks)


def random_sector(rng, redundancy, rate):
    return errors.apply(encoded(rng, redundancy), errors.random_errors(rng, rate))


def codeword_errors(rng, t, count, wanted, attempts=1000):
    """count errors inside a codeword of weight 2t + 1, and the flips that complete it at t = 2"""
    for _ in range(attempts):
        codeword = errors.codeword_pattern(rng, t)
        positions = [position for position in range(row_code.ROW_BITS) if codeword >> position & 1]
        pattern = row_code.flip_mask(rng.sample(positions, count))
        if all(errors.behaviour(pattern, level) == result for level, result in wanted.items()):
            return pattern, codeword ^ pattern
    raise RuntimeError(f"no {count} errors in a weight-{2 * t + 1} codeword with {wanted}")


def check_codeword_sector(received, redundancy, row, flips, level):
    """Raises unless stage 1 completes the codeword and only the check of A_level fails"""
    ok, positions = row_code.decode_row(list(row_code.syndromes(received[row])[:2]), 2)
    if not ok or row_code.flip_mask(positions) != flips:
        raise RuntimeError(f"row {row} is not moved onto a codeword at stage 1")
    result = sector.decode_sector(received, redundancy)
    if result.stage1_failed or not all(result.checks[:level - 1]) or result.checks[level - 1]:
        raise RuntimeError(f"stage-1 checks {result.checks} do not single out A{level}")
    if result.stages[0].rows or result.last_stage != 4:
        raise RuntimeError("the A1 decode finds a row, or stages 3 and 4 do not run")


# Cases

def workload():
    rng = random.Random(1001)
    stream = Stream()
    load_profiles(stream, MIXED_PROFILES)
    for number, index in enumerate([0, 1, 2, 3, 1, 0, 3, 2, 2, 3, 0, 1]):
        stream.add_sector(index, 0x1000 + number, random_sector(rng, MIXED_PROFILES[index], DESIGN_RATE))

    # Two sectors with 76 single-error rows, just under the 60% of rows that one engine keeps up with at the
    # full input rate. The first has them at its end and the second at its start, so rows of the first still
    # wait in the store while the second loads. Only if every row is decoded in arrival order does the first
    # sector end early enough that the sector behind the pair finds a free store and the input never stops.
    rng = random.Random(1019)
    for number, rows in enumerate([range(sector.ROWS - RATE_ROWS, sector.ROWS), range(RATE_ROWS)]):
        masks = {row: errors.random_pattern(rng, 1) for row in rows}
        stream.add_sector(0, 0x100C + number, sector_with(rng, MIXED_PROFILES[0], masks))
    stream.add_sector(1, 0x100E, random_sector(rng, MIXED_PROFILES[1], DESIGN_RATE))
    return stream


def later48():
    rng = random.Random(1002)
    stream = Stream()
    load_profiles(stream, LATER_PROFILES)

    # failures at t = 3 and t = 4 chosen so that every outer decode is within capacity
    plans = [
        (0, [(32, 4, FAILS_T3), (16, 5, FAILS_T4)]),
        (1, [(32, 4, FAILS_T3), (16, 5, FAILS_T4)]),
        (2, [(16, 4, FAILS_T3), (32, 5, FAILS_T4)]),
        (3, [(16, 3, FAILS_T2), (32, 5, FAILS_T4)]),
    ]
    for number, (index, plan) in enumerate(plans):
        failed = rng.sample(list(EVEN_ROWS), 48)
        groups = []
        for size, count, wanted in plan:
            groups.append((failed[:size], count, wanted))
            failed = failed[size:]
        masks = targeted(rng, groups)
        masks.update(light_errors(rng, ODD_ROWS, 12))
        stream.add_sector(index, 0x2000 + number, sector_with(rng, LATER_PROFILES[index], masks))
    return stream


def miscorrect():
    rng = random.Random(1003)
    stream = Stream()
    load_profiles(stream, MIXED_PROFILES)

    # Miscorrected rows stay at row 16 or later, so a cut-through sector has not sent them
    # when its A1 check fails, and the outcome is never a late miscorrection.
    plans = [
        (0, [([40], 3, MISCORRECTS_T2)]),
        (1, [([20], 3, MISCORRECTS_T2), ([50], 4, MISCORRECTS_T2_FAILS_T3), ([90], 4, MISCORRECTS_T2_T3)]),
        (2, [([70], 4, MISCORRECTS_T3)]),
        (3, [([17, 33, 65, 97, 113, 126], 3, MISCORRECTS_T2), (range(18, 118, 10), 3, FAILS_T2),
             ([44, 100], 4, MISCORRECTS_T3)]),
    ]
    for number, (index, plan) in enumerate(plans):
        masks = light_errors(rng, range(16, sector.ROWS), 10)
        masks.update(targeted(rng, plan))
        stream.add_sector(index, 0x3000 + number, sector_with(rng, MIXED_PROFILES[index], masks))

    # A row that stage 1 moves onto a wrong row by a C1 or C2 codeword keeps a1 right, so only the
    # A2 or A3 check of stage 1 can start stages 3 and 4. Seven errors are beyond t = 5, so the A3 row
    # fails its decode at stage 4 and that sector ends uncorrectable.
    codeword_plans = [
        (1011, 0, 60, 3, 5, C1_ROW_FAILS_T4, 2),
        (1012, 1, 100, 4, 7, C2_ROW_FAILS_T5, 3),
    ]
    for number, (seed, index, row, t, count, wanted, level) in enumerate(codeword_plans, 4):
        rng = random.Random(seed)
        pattern, flips = codeword_errors(rng, t, count, wanted)
        received = sector_with(rng, MIXED_PROFILES[index], {row: pattern})
        check_codeword_sector(received, MIXED_PROFILES[index], row, flips, level)
        stream.add_sector(index, 0x3000 + number, received)

    # Five errors that t = 4 moves onto a weight-9 codeword of C2, so the row passes stage 3 with four
    # flips and stage 4 undoes all four before it decodes the row again at t = 5.
    rng = random.Random(1014)
    masks = targeted(rng, [([110], 5, MISCORRECTS_T4)])
    stream.add_sector(2, 0x3006, sector_with(rng, MIXED_PROFILES[2], masks))
    return stream


def first_row_miscorrection(rng):
    """Three errors that t = 2 moves onto a wrong row whose a2 is still right"""
    while True:
        pattern = errors.draw_pattern(rng, 3, {2: MISCORRECTED})
        _, positions = row_code.decode_row(list(row_code.syndromes(pattern)[:2]), 2)
        moved = pattern ^ row_code.flip_mask(positions)
        if row_code.syndromes(moved)[3] == 0:
            return pattern


def cutthrough():
    # Sectors whose 90 single-error rows keep one engine nearly busy with stage 1, back to back from reset.
    # Rows that find the two-entry stage-1 queue full wait in the store. Every row must still be decoded in
    # the order of arrival, so each sector that finds the output idle starts within the start limit.
    rng = random.Random(1069)
    stream = Stream()
    stream.add_profile(0, ODD_PROFILES[0])
    for number in range(STAGE1_QUEUE_SECTORS):
        masks = light_errors(rng, range(sector.ROWS), 90)
        stream.add_sector(0, 0x4010 + number, sector_with(rng, ODD_PROFILES[0], masks))

    # This sector leaves with the output idle, so its row 0 has left when the A1 decode finds it in
    # error. Its a2 is right and r3 = 0, so the A2 and A3 checks stay clean and the sector ends after
    # stage 2 as a late miscorrection.
    rng = random.Random(1013)
    stream.add_profile(0, (64, 64, 0))
    masks = light_errors(rng, range(16, sector.ROWS), 10)
    masks[0] = first_row_miscorrection(rng)
    stream.add_sector(0, 0x4007, sector_with(rng, (64, 64, 0), masks))

    rng = random.Random(1004)
    load_profiles(stream, MIXED_PROFILES)

    heavy = targeted(rng, [(rng.sample(list(EVEN_ROWS), 48), 3, FAILS_T2)])
    stream.add_sector(1, 0x4000, sector_with(rng, MIXED_PROFILES[1], heavy))
    stream.add_sector(0, 0x4001, encoded(rng, MIXED_PROFILES[0]))

    late = light_errors(rng, range(120), 12)
    late.update(targeted(rng, [([127], 3, FAILS_T2)]))
    stream.add_sector(2, 0x4002, sector_with(rng, MIXED_PROFILES[2], late))

    for number in range(3):
        stream.add_sector(number, 0x4003 + number, encoded(rng, MIXED_PROFILES[number]))
    stream.add_sector(3, 0x4006, sector_with(rng, MIXED_PROFILES[3], light_errors(rng, range(128), 20, 2)))

    # One engine decodes every row of the first sector here long after its last word, so that sector
    # drains as its rows finish and the checks of the sector right behind it come late. The second one
    # passes stage 1 with row 20 moved onto a wrong row, so its output must stop before row 20 leaves,
    # and stage 2 corrects the row.
    rng = random.Random(1017)
    stream.add_profile(0, ODD_PROFILES[0])
    slow = {row: errors.random_pattern(rng, rng.randint(1, 2)) for row in range(sector.ROWS)}
    stream.add_sector(0, 0x4008, sector_with(rng, ODD_PROFILES[0], slow))
    masks = targeted(rng, [([20], 3, MISCORRECTS_T2)])
    stream.add_sector(0, 0x4009, sector_with(rng, ODD_PROFILES[0], masks))
    return stream


def stage_priority():
    # Stages 2, 3 and 4 each decode the same 42 rows again while two clean sectors load behind
    rng = random.Random(1018)
    stream = Stream()
    stream.add_profile(0, ODD_PROFILES[0])
    masks = targeted(rng, [(rng.sample(range(sector.ROWS), 42), 5, FAILS_T4)])
    stream.add_sector(0, 0xB000, sector_with(rng, ODD_PROFILES[0], masks))
    for number in range(2):
        stream.add_sector(0, 0xB001 + number, encoded(rng, ODD_PROFILES[0]))
    return stream


def outer_failure(rng, redundancy, erasures, miscorrections):
    """A sector whose A1 decode fails with erasures and errors beyond its capacity"""
    while True:
        rows = rng.sample(range(sector.ROWS), erasures + miscorrections)
        masks = targeted(rng, [(rows[:erasures], 3, FAILS_T2), (rows[erasures:], 3, MISCORRECTS_T2)])
        received = sector_with(rng, redundancy, masks)
        if not sector.decode_sector(received, redundancy).stages[0].ok:
            return received


def uncorrectable():
    rng = random.Random(1005)
    profiles = [(32, 48, 48), (64, 32, 32), (48, 48, 32), (64, 64, 0)]
    stream = Stream()
    load_profiles(stream, profiles)

    # more erasures than r1, and 40 single-error rows to saturate the corrected bits
    masks = targeted(rng, [(rng.sample(list(EVEN_ROWS), 40), 3, FAILS_T2)])
    masks.update(light_errors(rng, ODD_ROWS, 40))
    stream.add_sector(0, 0x5000, sector_with(rng, profiles[0], masks))

    stream.add_sector(0, 0x5001, outer_failure(rng, profiles[0], 12, 11))

    masks = targeted(rng, [(rng.sample(range(sector.ROWS), 40), 4, FAILS_T3)])
    stream.add_sector(1, 0x5002, sector_with(rng, profiles[1], masks))

    masks = targeted(rng, [([77], 7, FAILS_T5), ([5], 3, FAILS_T2)])
    stream.add_sector(2, 0x5003, sector_with(rng, profiles[2], masks))

    # r3 = 0 leaves stage 4 nothing to recover a row with
    masks = targeted(rng, [([60], 5, FAILS_T4)])
    stream.add_sector(3, 0x5004, sector_with(rng, profiles[3], masks))

    # r1 = 0 passes a sector without erasures and fails one with a single erasure
    stream.add_profile(3, (0, 64, 64))
    stream.add_sector(3, 0x5005, sector_with(rng, (0, 64, 64), light_errors(rng, range(128), 10, 2)))
    masks = light_errors(rng, range(128), 10)
    masks.update(targeted(rng, [([99], 3, FAILS_T2)]))
    stream.add_sector(3, 0x5006, sector_with(rng, (0, 64, 64), masks))

    # 21 syndromes are left after the erasures, so the eleven rows in error give a locator of degree 11
    # and the decode fails at its capacity check, before the root search
    rng = random.Random(1015)
    stream.add_profile(2, (33, 47, 48))
    stream.add_sector(2, 0x5007, outer_failure(rng, (33, 47, 48), 12, 11))
    return stream


def invalid():
    rng = random.Random(1006)
    stream = Stream()
    stream.add_profile(0, MIXED_PROFILES[0])
    stream.add_profile(1, MIXED_PROFILES[1])
    stream.add_sector(0, 0x6000, random_sector(rng, MIXED_PROFILES[0], 2e-3))
    stream.add_sector(3, 0x6001, random_sector(rng, MIXED_PROFILES[3], 2e-3))
    stream.add_profile(2, (64, 64, 1), tag=0x6002)
    stream.add_sector(2, 0x6003, random_sector(rng, MIXED_PROFILES[2], 2e-3))
    stream.add_sector(1, 0x6004, random_sector(rng, MIXED_PROFILES[1], 2e-3))
    stream.add_profile(2, MIXED_PROFILES[2])
    stream.add_sector(2, 0x6005, random_sector(rng, MIXED_PROFILES[2], 2e-3))

    # sectors of the wrong length on a profile that was never loaded
    rng = random.Random(1016)
    rows = random_sector(rng, MIXED_PROFILES[3], 2e-3)
    stream.add(sector_words(3, 0x6006, rows)[:100])
    stream.add(sector_words(3, 0x6007, rows) + [0x9ABCDEF0])
    stream.add_sector(0, 0x6008, random_sector(rng, MIXED_PROFILES[0], 2e-3))
    return stream


def malformed():
    rng = random.Random(1007)
    stream = Stream()

    # ignored header and profile bits set
    stream.add_profile(0, MIXED_PROFILES[0], ignored_header=0x2A5, ignored_word=0xA5808080)
    for index in (1, 2, 3):
        stream.add_profile(index, MIXED_PROFILES[index])
    stream.add_sector(0, 0x7000, random_sector(rng, MIXED_PROFILES[0], 2e-3), ignored=0x3FF)

    # wrong lengths
    rows = random_sector(rng, MIXED_PROFILES[1], 2e-3)
    stream.add(sector_words(1, 0x7001, rows)[:301])
    stream.add(sector_words(1, 0x7002, rows) + [0x12345678])
    stream.add(sector_words(1, 0x7003, rows)[:1])

    # unknown types
    stream.add([header_word(3, 2, 0x7004)] + [rng.getrandbits(32) for _ in range(4)])
    stream.add([header_word(0, 0, 0x7005)])
    stream.add([header_word(15, 3, 0x7006)] + sector_words(3, 0, rows)[1:])

    # profile loads of the wrong length
    stream.add([header_word(TYPE_PROFILE, 1, 0x7007)])
    stream.add([header_word(TYPE_PROFILE, 1, 0x7008), profile_word((64, 32, 32)), profile_word((64, 32, 32))])

    # illegal r values, after which profile 1 keeps its old value
    stream.add_profile(1, (65, 63, 0), tag=0x7009)
    stream.add_profile(1, (40, 40, 40), tag=0x700A)
    stream.add_profile(1, (0, 0, 0), tag=0x700B)
    stream.add_sector(1, 0x700C, random_sector(rng, MIXED_PROFILES[1], 2e-3))

    # a sector cut short, then a profile load
    stream.add(sector_words(2, 0x700D, random_sector(rng, MIXED_PROFILES[2], 2e-3))[:100])
    stream.add_profile(2, (64, 48, 16))
    stream.add_sector(2, 0x700E, random_sector(rng, (64, 48, 16), 2e-3))

    # a profile load right behind a sector that still decodes with the old profile
    masks = targeted(rng, [(rng.sample(range(sector.ROWS), 8), 4, FAILS_T3)])
    stream.add_sector(3, 0x700F, sector_with(rng, MIXED_PROFILES[3], masks))
    stream.add_profile(3, (44, 40, 44))
    stream.add_sector(3, 0x7010, random_sector(rng, (44, 40, 44), 2e-3))
    return stream


def stalls():
    rng = random.Random(1008)
    stream = Stream()
    load_profiles(stream, ODD_PROFILES)
    stream.add_sector(0, 0x8000, sector_with(rng, ODD_PROFILES[0], light_errors(rng, range(128), 30, 2)))
    masks = light_errors(rng, ODD_ROWS, 20)
    masks.update(targeted(rng, [(rng.sample(list(EVEN_ROWS), 6), 3, FAILS_T2)]))
    stream.add_sector(1, 0x8001, sector_with(rng, ODD_PROFILES[1], masks))
    stream.add_sector(2, 0x8002, random_sector(rng, ODD_PROFILES[2], 2e-3))
    masks = targeted(rng, [([30, 64], 3, MISCORRECTS_T2), ([90], 4, FAILS_T3)])
    stream.add_sector(3, 0x8003, sector_with(rng, ODD_PROFILES[3], masks))
    return stream


def reset_case(seed, tag_base):
    # every sector follows its own profile load, so a core reset costs only the packets in flight
    rng = random.Random(seed)
    stream = Stream()
    plans = [
        (0, {}),
        (1, light_errors(rng, range(128), 16)),
        (2, targeted(rng, [(rng.sample(range(sector.ROWS), 4), 3, FAILS_T2)])),
        (3, {}),
        (1, light_errors(rng, range(128), 8, 2)),
    ]
    for number, (index, masks) in enumerate(plans):
        stream.add_profile(index, MIXED_PROFILES[index])
        stream.add_sector(index, tag_base + number, sector_with(rng, MIXED_PROFILES[index], masks))
    return stream


def reset_ch():
    return reset_case(1009, 0x9000)


def reset_core():
    return reset_case(1010, 0xA000)


CASES = {
    "workload": workload,
    "later48": later48,
    "miscorrect": miscorrect,
    "cutthrough": cutthrough,
    "uncorrectable": uncorrectable,
    "invalid": invalid,
    "malformed": malformed,
    "stalls": stalls,
    "reset_ch": reset_ch,
    "reset_core": reset_core,
    "stage_priority": stage_priority,
}


# Statistics

def print_sectors(name, stream):
    print(f"case {name}")
    print("  tag   profile       stage1  stage2      stage3      stage4      last  outcome          bits")
    for packet in stream.packets:
        record = packet.record
        if record is None or record.result is None:
            continue
        result = record.result
        status = sector.Status.from_word(record.status)
        columns = []
        for stage in result.stages:
            text = f"{stage.erasures}+{stage.errors}" + ("" if stage.ok else " fail")
            columns.append(f"{text:<11}")
        columns += [" " * 11] * (3 - len(columns))
        print(f"  {status.tag:04x}  {str(result.redundancy):<12}  {len(result.stage1_failed):<6}  {' '.join(columns)} "
              f"{result.last_stage:<4}  {sector.OUTCOME_NAMES[result.outcome]:<15}  {result.corrected_bits}")


def monte_carlo(sectors, rate, seed=2024):
    rng = random.Random(seed)
    stage1 = []
    later = {2: 0, 3: 0, 4: 0}
    stage_rows = 0
    uncorrectable_count = 0
    for number in range(sectors):
        redundancy = MIXED_PROFILES[number % len(MIXED_PROFILES)]
        result = sector.decode_sector(random_sector(rng, redundancy, rate), redundancy)
        stage1.append(len(result.stage1_failed))
        later[result.last_stage] += 1
        stage_rows = max([stage_rows] + [stage.rows for stage in result.stages])
        uncorrectable_count += result.outcome == sector.UNCORRECTABLE
    print(f"  rate {rate:.0e}: stage-1 failures per sector mean {sum(stage1) / sectors:.3f} max {max(stage1)}, "
          f"last stage 2/3/4 in {later[2]}/{later[3]}/{later[4]} sectors, "
          f"largest later stage {stage_rows} rows, uncorrectable {uncorrectable_count}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parents[1] / "tests" / "cases")
    parser.add_argument("--statistics", type=int, metavar="SECTORS", default=0,
                        help="print each case's decoding and a random run of this many sectors")
    arguments = parser.parse_args()

    streams = {name: build() for name, build in CASES.items()}
    for name, stream in streams.items():
        vectors.write_case(arguments.output, name, stream)

    if arguments.statistics:
        for name, stream in streams.items():
            print_sectors(name, stream)
        print(f"{arguments.statistics} random sectors over the four workload profiles")
        for rate in (DESIGN_RATE, 2 * DESIGN_RATE, 4 * DESIGN_RATE):
            monte_carlo(arguments.statistics, rate)


if __name__ == "__main__":
    main()
