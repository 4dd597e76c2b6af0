"""Input packets and the records they give on the output"""

from dataclasses import dataclass, field

from . import row_code
from . import sector

TYPE_PROFILE = 1
TYPE_SECTOR = 2
PROFILE_WORDS = 2
SECTOR_WORDS = 1 + sector.ROWS * row_code.ROW_BYTES // 4
PROFILES = 4

# sector file flags
FLAG_STATUS_ONLY = 1 << 0
FLAG_RECORD = 1 << 1
FLAG_EXTRA_STAGE_SHIFT = 2
FLAG_STAGE_LIMIT = 1 << 4
FLAG_LATE_FAILURE = 1 << 5
FLAG_CUT_THROUGH = 1 << 6
FLAG_DECODED = 1 << 7

STAGE_ROW_LIMIT = 48
LATE_ROWS = 8


def header_word(kind, profile_index, tag=0, ignored=0):
    return (kind & 0xF) << 28 | (ignored & 0x3FF) << 18 | (profile_index & 0x3) << 16 | (tag & 0xFFFF)


def profile_word(redundancy, ignored=0):
    r1, r2, r3 = redundancy
    return (r1 & 0x7F) | (r2 & 0x7F) << 8 | (r3 & 0x7F) << 16 | ignored & ~0x7F7F7F & 0xFFFFFFFF


def words_from_bytes(data):
    return [int.from_bytes(data[offset:offset + 4], "little") for offset in range(0, len(data), 4)]


def bytes_from_words(words):
    return b"".join(word.to_bytes(4, "little") for word in words)


def sector_words(profile_index, tag, rows, ignored=0):
    data = b"".join(row_code.row_to_bytes(value) for value in rows)
    return [header_word(TYPE_SECTOR, profile_index, tag, ignored)] + words_from_bytes(data)


def rows_from_words(words):
    data = bytes_from_words(words)
    size = row_code.ROW_BYTES
    return [row_code.row_from_bytes(data[offset:offset + size]) for offset in range(0, len(data), size)]


@dataclass
class Record:
    status: int
    payload: list = field(default_factory=list)
    result: object = None


@dataclass
class Packet:
    words: list
    record: Record = None
    flags: int = 0


def _flags(record, decoded):
    if record is None:
        return 0
    flags = FLAG_RECORD
    if not record.payload:
        flags |= FLAG_STATUS_ONLY
    result = record.result
    if decoded:
        flags |= FLAG_DECODED
        flags |= (result.last_stage - 2) << FLAG_EXTRA_STAGE_SHIFT
        if all(stage.rows <= STAGE_ROW_LIMIT for stage in result.stages):
            flags |= FLAG_STAGE_LIMIT
        if not result.stage1_failed:
            flags |= FLAG_CUT_THROUGH
        elif result.stage1_failed[0] >= sector.ROWS - LATE_ROWS:
            flags |= FLAG_LATE_FAILURE
    return flags


class Stream:
    """Packets in arrival order, each with the record the block must give for it"""

    def __init__(self):
        self.profiles = [None] * PROFILES
        self.packets = []

    def add(self, words):
        words = [word & 0xFFFFFFFF for word in words]
        header = words[0]
        kind = header >> 28
        profile_index = (header >> 16) & 0x3
        tag = header & 0xFFFF
        record = None
        decoded = False

        if kind == TYPE_PROFILE and len(words) == PROFILE_WORDS:
            value = words[1]
            redundancy = (value & 0x7F, (value >> 8) & 0x7F, (value >> 16) & 0x7F)
            if sector.is_legal_profile(redundancy):
                self.profiles[profile_index] = redundancy
            else:
                record = Record(sector.status_word(tag, profile_index, sector.MALFORMED))
        elif kind == TYPE_SECTOR and len(words) == SECTOR_WORDS:
            received = rows_from_words(words[1:])
            redundancy = self.profiles[profile_index]
            if redundancy is None:
                status = sector.status_word(tag, profile_index, sector.INVALID_PROFILE)
                record = Record(status, words_from_bytes(sector.invalid_payload(received)))
            else:
                result = sector.decode_sector(received, redundancy)
                # A sector that no row fails at stage 1 starts to leave at its last word when the output
                # is idle, so its first row has left before any outer decode ends. A case whose record
                # depends on that row keeps the output idle there.
                if not result.stage1_failed:
                    result = sector.decode_sector(received, redundancy, rows_sent=1)
                status = sector.status_word(tag, profile_index, result.outcome, result.last_stage,
                                            result.corrected_bits, result.failed_rows)
                record = Record(status, words_from_bytes(sector.payload_of(result.rows, redundancy)), result)
                decoded = True
        else:
            record = Record(sector.status_word(tag, profile_index, sector.MALFORMED))

        packet = Packet(words, record, _flags(record, decoded))
        self.packets.append(packet)
        return packet

    def add_profile(self, profile_index, redundancy, tag=0, ignored_header=0, ignored_word=0):
        return self.add([header_word(TYPE_PROFILE, profile_index, tag, ignored_header),
                         profile_word(redundancy, ignored_word)])

    def add_sector(self, profile_index, tag, rows, ignored=0):
        return self.add(sector_words(profile_index, tag, rows, ignored))

    # stream words as (last, data)

    def input_words(self):
        words = []
        for packet in self.packets:
            words += [(0, word) for word in packet.words[:-1]]
            words.append((1, packet.words[-1]))
        return words

    def output_words(self):
        words = []
        for packet in self.packets:
            if packet.record is not None:
                words += [(0, word) for word in packet.record.payload]
                words.append((1, packet.record.status))
        return words

    def status_words(self):
        return [packet.record.status for packet in self.packets if packet.record is not None]

    def packet_lines(self):
        """(flags, index of the packet's last input word)"""
        lines = []
        last = -1
        for packet in self.packets:
            last += len(packet.words)
            lines.append((packet.flags, last))
        return lines
