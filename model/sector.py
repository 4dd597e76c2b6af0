"""Sector encoding, staged decoding, payload and status word"""

from dataclasses import dataclass, field

from . import outer_code
from . import row_code

ROWS = 128
LEVELS = 3
PAYLOAD_BYTES = 2048
PAYLOAD_WORDS = 512

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2
INVALID_PROFILE = 3
MALFORMED = 4
RESET_ABORT = 5
LATE_MISCORRECTION = 6

OUTCOME_NAMES = {
    CLEAN: "clean",
    CORRECTED: "corrected",
    UNCORRECTABLE: "uncorrectable",
    INVALID_PROFILE: "invalid profile",
    MALFORMED: "malformed packet",
    RESET_ABORT: "reset abort",
    LATE_MISCORRECTION: "late miscorrection",
}


def is_legal_profile(redundancy):
    return all(0 <= r <= outer_code.MAX_PARITY for r in redundancy) and sum(redundancy) == ROWS


def is_information_row(row, parity):
    return row < ROWS - parity


# Encoder

def encode_sector(redundancy, payload):
    """128 rows from 2048 payload bytes in output order"""
    if not is_legal_profile(redundancy) or len(payload) != PAYLOAD_BYTES:
        raise ValueError("bad profile or payload size")

    data = []
    information = [[] for _ in range(LEVELS)]
    offset = 0
    for row in range(ROWS):
        data.append(payload[offset:offset + row_code.DATA_BYTES])
        offset += row_code.DATA_BYTES
        for level, parity in enumerate(redundancy):
            if is_information_row(row, parity):
                information[level].append(payload[offset])
                offset += 1

    codewords = [outer_code.encode(information[level], redundancy[level]) for level in range(LEVELS)]
    return [row_code.encode_row(data[row], [codewords[level][row] for level in range(LEVELS)])
            for row in range(ROWS)]


def payload_of(rows, redundancy):
    payload = bytearray()
    for row, value in enumerate(rows):
        payload += row_code.row_to_bytes(value)[:row_code.DATA_BYTES]
        for level, parity in enumerate(redundancy):
            if is_information_row(row, parity):
                payload.append(row_code.outer_symbol(value, level + 1))
    return bytes(payload)


def invalid_payload(rows):
    payload = bytearray()
    for value in rows:
        payload += row_code.row_to_bytes(value)[:row_code.DATA_BYTES]
    return bytes(payload) + bytes(PAYLOAD_BYTES - len(payload))


# Staged decoder

@dataclass
class Stage:
    number: int
    erasures: int = 0
    errors: int = 0
    ok: bool = True
    redecoded: int = 0
    passed: int = 0

    @property
    def rows(self):
        return self.erasures + self.errors


@dataclass
class SectorResult:
    rows: list
    outcome: int
    last_stage: int
    corrected_bits: int
    failed_rows: int
    redundancy: tuple = ()
    stage1_failed: list = field(default_factory=list)
    stages: list = field(default_factory=list)
    checks: list = field(default_factory=list)


def error_syndromes(received, symbols, t):
    """E1, E3, ..., E(2t-1) from received syndromes and settled symbols"""
    values = list(received[:2])
    for level in range(1, t - 1):
        values.append(received[level + 1] ^ symbols[level - 1])
    return values


def outer_checks(rows, passed, redundancy):
    """Clean flag of A1, A2 and A3 over the symbols of the passed rows"""
    clean = []
    for level, parity in enumerate(redundancy, 1):
        symbols = [row_code.outer_symbol(rows[row], level) if passed[row] else 0 for row in range(ROWS)]
        clean.append(not any(outer_code.syndromes(symbols, parity)))
    return clean


def decode_sector(received_rows, redundancy, rows_sent=0):
    """Staged decoding; rows_sent rows already left by cut-through are not changed"""
    received = [row_code.syndromes(value) for value in received_rows]
    rows = list(received_rows)
    passed = [False] * ROWS
    flips = [0] * ROWS
    settled = [[0] * LEVELS for _ in range(ROWS)]

    # stage 1
    for row in range(ROWS):
        ok, positions = row_code.decode_row(received[row][:2], 2)
        if ok:
            passed[row] = True
            flips[row] = row_code.flip_mask(positions)
            rows[row] = received_rows[row] ^ flips[row]
    stage1_failed = [row for row in range(ROWS) if not passed[row]]
    checks = outer_checks(rows, passed, redundancy)

    # later stages
    stages = []
    outer_failed = False
    late = False
    for level in range(1, LEVELS + 1):
        stage = Stage(level + 1)
        stages.append(stage)
        parity = redundancy[level - 1]
        symbols = [row_code.outer_symbol(rows[row], level) if passed[row] else 0 for row in range(ROWS)]
        erased = [row for row in range(ROWS) if not passed[row]]
        result = outer_code.decode(symbols, erased, parity)
        stage.erasures = result.erasures
        stage.ok = result.ok
        if not result.ok:
            outer_failed = True
            break
        stage.errors = len(result.errors)

        for row in range(ROWS):
            settled[row][level - 1] = result.decoded[row]

        # re-decode erased rows and rows in error from their received syndromes
        # A row that has already left is final, so it keeps its state and only marks the sector late.
        t = level + 2
        for row in result.roots:
            if row < rows_sent:
                late = True
                continue
            ok, positions = row_code.decode_row(error_syndromes(received[row], settled[row], t), t)
            stage.redecoded += 1
            if ok:
                stage.passed += 1
                passed[row] = True
                flips[row] = row_code.flip_mask(positions)
            else:
                passed[row] = False
                flips[row] = 0
            rows[row] = received_rows[row] ^ flips[row]

        # Stages 3 and 4 run as a pair, also when only the A2 or A3 check failed, because a row
        # that stage 1 moved by a C1 or C2 codeword leaves A1 clean.
        if level == 1 and stage.redecoded == 0 and all(checks[1:]):
            break

    delivered = list(rows)

    failed_rows = passed.count(False)
    corrected_bits = sum(bin(value ^ original).count("1") for value, original in zip(delivered, received_rows))
    if outer_failed or failed_rows:
        outcome = UNCORRECTABLE
    elif late:
        outcome = LATE_MISCORRECTION
    elif all(checks) and corrected_bits == 0:
        outcome = CLEAN
    else:
        outcome = CORRECTED
    return SectorResult(delivered, outcome, 1 + len(stages), corrected_bits, failed_rows,
                        tuple(redundancy), stage1_failed, stages, checks)


# Status word

def status_word(tag, profile_index, outcome, last_stage=0, corrected_bits=0, failed_rows=0):
    stage_field = last_stage - 1 if last_stage else 0
    return ((tag & 0xFFFF)
            | (profile_index & 0x3) << 16
            | (outcome & 0x7) << 18
            | (stage_field & 0x3) << 21
            | min(corrected_bits, 31) << 23
            | min(failed_rows, 15) << 28)


@dataclass(frozen=True)
class Status:
    tag: int
    profile_index: int
    outcome: int
    stage_field: int
    corrected_bits: int
    failed_rows: int

    @classmethod
    def from_word(cls, word):
        if not 0 <= word < 1 << 32:
            raise ValueError(f"status word out of range: {word:#x}")
        status = cls(word & 0xFFFF, (word >> 16) & 0x3, (word >> 18) & 0x7,
                     (word >> 21) & 0x3, (word >> 23) & 0x1F, (word >> 28) & 0xF)
        if status.outcome not in OUTCOME_NAMES:
            raise ValueError(f"unknown outcome {status.outcome} in {word:08x}")
        decoded = status.outcome in (CLEAN, CORRECTED, UNCORRECTABLE, LATE_MISCORRECTION)
        if not decoded and (status.stage_field or status.corrected_bits or status.failed_rows):
            raise ValueError(f"undecoded record with decoding fields: {word:08x}")
        if decoded and status.stage_field == 0:
            raise ValueError(f"decoded record without stage 2: {word:08x}")
        if status.outcome == CLEAN and (status.corrected_bits or status.failed_rows or status.stage_field != 1):
            raise ValueError(f"clean record with corrections or later stages: {word:08x}")
        if status.outcome == CORRECTED and (status.failed_rows or not status.corrected_bits):
            raise ValueError(f"corrected record with failed rows or no corrections: {word:08x}")
        if status.outcome == LATE_MISCORRECTION and status.failed_rows:
            raise ValueError(f"late miscorrection with failed rows: {word:08x}")
        return status
