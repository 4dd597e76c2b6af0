"""Tests of the reference model and of the committed test cases"""

import random
import shutil
import tempfile
import unittest
from pathlib import Path
from unittest import mock

from model import errors
from model import gf
from model import make_cases
from model import outer_code
from model import row_code
from model import sector
from model import stream as stream_module
from model import vectors
from model.errors import CORRECTED, FAILED, MISCORRECTED

CASE_DIRECTORY = Path(__file__).resolve().parents[1] / "tests" / "cases"


def received_syndromes(pattern, t):
    return list(row_code.syndromes(pattern)[:t])


class FieldTest(unittest.TestCase):

    def test_tables(self):
        self.assertEqual(gf.alpha_power(8), 0x1D)
        self.assertEqual(len(set(gf.EXP[:255])), 255)
        for a in range(1, 256):
            self.assertEqual(gf.mul(a, gf.inverse(a)), 1)

    def test_multiply_matches_shift_and_add(self):
        rng = random.Random(1)
        for _ in range(500):
            a, b = rng.randrange(256), rng.randrange(256)
            product = 0
            for bit in range(8):
                if b >> bit & 1:
                    product ^= a << bit
            for bit in range(14, 7, -1):
                if product >> bit & 1:
                    product ^= gf.PRIMITIVE << (bit - 8)
            self.assertEqual(gf.mul(a, b), product)


class RowCodeTest(unittest.TestCase):

    def test_byte_and_position_order(self):
        row = row_code.row_from_bytes(bytes([0x01] + [0] * 18))
        self.assertEqual(row, 1 << 144)
        row = row_code.row_from_bytes(bytes(18) + b"\x80")
        self.assertEqual(row, 1 << 7)

    def test_encoder(self):
        rng = random.Random(2)
        for _ in range(200):
            data = rng.randbytes(row_code.DATA_BYTES)
            symbols = tuple(rng.randrange(256) for _ in range(3))
            row = row_code.encode_row(data, symbols)
            self.assertEqual(row_code.syndromes(row), (0, 0) + symbols)
            self.assertEqual(row_code.row_to_bytes(row)[:row_code.DATA_BYTES], data)

    def test_syndromes_match_direct_sum(self):
        rng = random.Random(3)
        for _ in range(50):
            row = rng.getrandbits(row_code.ROW_BITS)
            direct = [0] * 5
            for position in range(row_code.ROW_BITS):
                if row >> position & 1:
                    for index, value in enumerate(row_code.position_syndromes(position)):
                        direct[index] ^= value
            self.assertEqual(row_code.syndromes(row), tuple(direct))

    def test_corrects_up_to_t(self):
        rng = random.Random(4)
        for t in range(2, 6):
            for count in range(t + 1):
                for _ in range(150):
                    pattern = errors.random_pattern(rng, count)
                    ok, positions = row_code.decode_row(received_syndromes(pattern, t), t)
                    self.assertTrue(ok)
                    self.assertEqual(row_code.flip_mask(positions), pattern, (t, count))

    def test_t_plus_one_errors_mostly_fail(self):
        # t + 1 errors never pass as the true pattern, and mostly fail
        rng = random.Random(5)
        for t in range(2, 6):
            failed = 0
            for _ in range(200):
                pattern = errors.random_pattern(rng, t + 1)
                result = errors.behaviour(pattern, t)
                self.assertNotEqual(result, CORRECTED)
                failed += result == FAILED
            self.assertGreater(failed, 100, t)

    def test_locator_has_six_coefficients_for_every_t(self):
        for t in range(2, 6):
            lam, _ = row_code.locator([1] + [0] * (t - 1), t)
            self.assertEqual(len(lam), row_code.LOCATOR_SIZE)


class OuterCodeTest(unittest.TestCase):

    def test_encode_has_zeros(self):
        rng = random.Random(6)
        for parity in (0, 1, 16, 32, 48, 64):
            word = outer_code.encode([rng.randrange(256) for _ in range(128 - parity)], parity)
            self.assertEqual(outer_code.syndromes(word, parity), [0] * parity)

    def test_within_capacity(self):
        rng = random.Random(7)
        for _ in range(300):
            parity = rng.choice([0, 16, 32, 40, 44, 48, 64])
            word = outer_code.encode([rng.randrange(256) for _ in range(128 - parity)], parity)
            erasures = rng.randint(0, parity)
            error_count = (parity - erasures) // 2
            rows = rng.sample(range(128), erasures + error_count)
            received = word[:]
            for row in rows[erasures:]:
                received[row] ^= rng.randrange(1, 256)
            result = outer_code.decode(received, rows[:erasures], parity)
            self.assertTrue(result.ok)
            self.assertEqual(result.decoded, word)
            self.assertEqual(sorted(result.errors), sorted(row for row in rows[erasures:]))

    def test_too_many_erasures_fail(self):
        word = outer_code.encode([7] * 96, 32)
        self.assertFalse(outer_code.decode(word, range(33), 32).ok)
        self.assertFalse(outer_code.decode(word, [5], 0).ok)
        self.assertTrue(outer_code.decode(word, [], 0).clean)


def random_payload(rng):
    return rng.randbytes(sector.PAYLOAD_BYTES)


class SectorTest(unittest.TestCase):

    PROFILES = [(32, 48, 48), (64, 32, 32), (64, 64, 0), (0, 64, 64), (44, 40, 44)]

    def test_round_trip_clean(self):
        rng = random.Random(8)
        for redundancy in self.PROFILES:
            payload = random_payload(rng)
            rows = sector.encode_sector(redundancy, payload)
            self.assertEqual(sector.payload_of(rows, redundancy), payload)
            result = sector.decode_sector(rows, redundancy)
            self.assertEqual(result.outcome, sector.CLEAN)
            self.assertEqual(result.last_stage, 2)

    def test_random_errors_corrected(self):
        rng = random.Random(9)
        for number in range(12):
            redundancy = self.PROFILES[number % 2]
            payload = random_payload(rng)
            received = errors.apply(sector.encode_sector(redundancy, payload), errors.random_errors(rng, 3e-3))
            result = sector.decode_sector(received, redundancy)
            self.assertEqual(result.outcome, sector.CORRECTED)
            self.assertEqual(sector.payload_of(result.rows, redundancy), payload)

    def test_every_stage_corrects_its_t(self):
        # rows that fail at t = 2, 3, 4 are corrected at stages 2, 3, 4
        rng = random.Random(10)
        redundancy = (48, 48, 32)
        payload = random_payload(rng)
        rows = sector.encode_sector(redundancy, payload)
        masks = make_cases.targeted(rng, [([3, 9], 3, make_cases.FAILS_T2), ([20, 21], 4, make_cases.FAILS_T3),
                                          ([50], 5, make_cases.FAILS_T4)])
        result = sector.decode_sector(errors.apply(rows, masks), redundancy)
        self.assertEqual(result.outcome, sector.CORRECTED)
        self.assertEqual([stage.erasures for stage in result.stages], [5, 3, 1])
        self.assertEqual([stage.passed for stage in result.stages], [2, 2, 1])
        self.assertEqual(result.rows, rows)
        self.assertEqual(result.corrected_bits, 19)

    def test_dr1_miscorrection_caught_by_a1_check(self):
        rng = random.Random(11)
        redundancy = (32, 48, 48)
        rows = sector.encode_sector(redundancy, random_payload(rng))
        pattern = errors.draw_pattern(rng, 3, {2: MISCORRECTED})
        received = errors.apply(rows, {40: pattern})

        # stage 1 alone would deliver a wrong row
        ok, positions = row_code.decode_row(received_syndromes(pattern, 2), 2)
        self.assertTrue(ok)
        self.assertNotEqual(received[40] ^ row_code.flip_mask(positions), rows[40])

        result = sector.decode_sector(received, redundancy)
        self.assertEqual(result.stage1_failed, [])
        self.assertEqual(result.stages[0].errors, 1)
        self.assertEqual(result.outcome, sector.CORRECTED)
        self.assertEqual(result.last_stage, 4)
        self.assertEqual(result.rows, rows)

    def test_sent_row_is_final(self):
        # The miscorrected row 40 has left before the A1 check: it stays as it was and is not decoded again.
        rng = random.Random(11)
        redundancy = (32, 48, 48)
        rows = sector.encode_sector(redundancy, random_payload(rng))
        pattern = errors.draw_pattern(rng, 3, {2: MISCORRECTED})
        received = errors.apply(rows, {40: pattern})
        ok, positions = row_code.decode_row(received_syndromes(pattern, 2), 2)
        stage1_row = received[40] ^ row_code.flip_mask(positions)

        result = sector.decode_sector(received, redundancy, rows_sent=41)
        self.assertEqual(result.outcome, sector.LATE_MISCORRECTION)
        self.assertEqual(result.stages[0].errors, 1)
        self.assertEqual(result.stages[0].redecoded, 0)
        self.assertEqual(result.rows[40], stage1_row)
        self.assertEqual(result.rows[:40], rows[:40])

    def test_dr1_t3_miscorrection_caught_by_a2_check(self):
        rng = random.Random(12)
        redundancy = (48, 48, 32)
        rows = sector.encode_sector(redundancy, random_payload(rng))
        received = errors.apply(rows, make_cases.targeted(rng, [([70], 4, make_cases.MISCORRECTS_T3)]))
        result = sector.decode_sector(received, redundancy)
        self.assertEqual([(stage.erasures, stage.errors) for stage in result.stages], [(1, 0), (0, 1), (0, 0)])
        self.assertEqual(result.outcome, sector.CORRECTED)
        self.assertEqual(result.rows, rows)

    def codeword_row_sector(self, seed, redundancy, row, t, count, wanted):
        rng = random.Random(seed)
        rows = sector.encode_sector(redundancy, random_payload(rng))
        pattern, flips = make_cases.codeword_errors(rng, t, count, wanted)
        return rows, pattern ^ flips, errors.apply(rows, {row: pattern})

    def test_a2_check_catches_c1_codeword_row(self):
        redundancy = (32, 48, 48)
        rows, _, received = self.codeword_row_sector(17, redundancy, 60, 3, 5, make_cases.C1_ROW_FAILS_T4)
        result = sector.decode_sector(received, redundancy)
        self.assertEqual(result.stage1_failed, [])
        self.assertEqual(result.checks[:2], [True, False])
        self.assertEqual([(stage.erasures, stage.errors) for stage in result.stages], [(0, 0), (0, 1), (1, 0)])
        self.assertEqual([stage.passed for stage in result.stages], [0, 0, 1])
        self.assertEqual(result.outcome, sector.CORRECTED)
        self.assertEqual(result.last_stage, 4)
        self.assertEqual(result.corrected_bits, 5)
        self.assertEqual(result.rows, rows)

    def test_a1_check_alone_misses_c1_codeword_row(self):
        redundancy = (32, 48, 48)
        rows, codeword, received = self.codeword_row_sector(17, redundancy, 60, 3, 5, make_cases.C1_ROW_FAILS_T4)
        outer_checks = sector.outer_checks

        def a1_check_only(*arguments):
            return outer_checks(*arguments)[:1] + [True, True]

        with mock.patch.object(sector, "outer_checks", a1_check_only):
            result = sector.decode_sector(received, redundancy)
        self.assertEqual(result.last_stage, 2)
        self.assertEqual(result.outcome, sector.CORRECTED)
        self.assertEqual(result.rows[60], rows[60] ^ codeword)
        self.assertEqual(bin(codeword).count("1"), 7)
        self.assertNotEqual(sector.payload_of(result.rows, redundancy), sector.payload_of(rows, redundancy))

    def test_a3_check_runs_stage_4_for_c2_codeword_row(self):
        # Seven errors are beyond t = 5, so stage 4 finds the row in error and fails it.
        redundancy = (64, 32, 32)
        rows, codeword, received = self.codeword_row_sector(18, redundancy, 100, 4, 7,
                                                            make_cases.C2_ROW_FAILS_T5)
        result = sector.decode_sector(received, redundancy)
        self.assertEqual(result.stage1_failed, [])
        self.assertEqual(result.checks, [True, True, False])
        self.assertEqual([(stage.erasures, stage.errors) for stage in result.stages], [(0, 0), (0, 0), (0, 1)])
        self.assertEqual([stage.passed for stage in result.stages], [0, 0, 0])
        self.assertEqual(result.last_stage, 4)
        self.assertEqual(result.outcome, sector.UNCORRECTABLE)
        self.assertEqual(bin(codeword).count("1"), 9)

    def test_locator_fails_when_a_term_is_lost(self):
        # Two errors plus a wrong E9: the last discrepancy would raise the locator above degree 5.
        rng = random.Random(19)
        for _ in range(20):
            codeword = errors.codeword_pattern(rng, 4)
            positions = [position for position in range(row_code.ROW_BITS) if codeword >> position & 1]
            pattern = row_code.flip_mask(rng.sample(positions, 7))
            self.assertEqual(errors.behaviour(pattern, 5), FAILED)

    def test_dr2_undo_before_redecode(self):
        rng = random.Random(13)
        for count, stage_from_received in ((3, 3), (4, 4)):
            on_top_corrected = 0
            for _ in range(40):
                pattern = errors.draw_pattern(rng, count, {2: MISCORRECTED})
                ok, positions = row_code.decode_row(received_syndromes(pattern, 2), 2)
                on_top = pattern ^ row_code.flip_mask(positions)
                self.assertEqual(errors.behaviour(pattern, stage_from_received), CORRECTED)
                on_top_corrected += errors.behaviour(on_top, stage_from_received) == CORRECTED
            self.assertLess(on_top_corrected, 10, count)

        redundancy = (64, 32, 32)
        rows = sector.encode_sector(redundancy, random_payload(rng))
        masks = make_cases.targeted(rng, [([20], 3, make_cases.MISCORRECTS_T2),
                                          ([50], 4, make_cases.MISCORRECTS_T2_FAILS_T3)])
        result = sector.decode_sector(errors.apply(rows, masks), redundancy)
        self.assertEqual(result.outcome, sector.CORRECTED)
        self.assertEqual(result.stages[0].errors, 2)
        self.assertEqual(result.stages[0].passed, 1)
        self.assertEqual(result.stages[1].erasures, 1)
        self.assertEqual(result.rows, rows)

    def test_late_miscorrection(self):
        rng = random.Random(14)
        redundancy = (32, 48, 48)
        rows = sector.encode_sector(redundancy, random_payload(rng))
        received = errors.apply(rows, {1: errors.draw_pattern(rng, 3, {2: MISCORRECTED})})
        self.assertEqual(sector.decode_sector(received, redundancy, rows_sent=1).outcome, sector.CORRECTED)
        late = sector.decode_sector(received, redundancy, rows_sent=2)
        self.assertEqual(late.outcome, sector.LATE_MISCORRECTION)
        self.assertNotEqual(late.rows[1], rows[1])
        self.assertEqual(late.rows[2:], rows[2:])

    def test_outer_failure_ends_sector(self):
        rng = random.Random(15)
        redundancy = (32, 48, 48)
        rows = sector.encode_sector(redundancy, random_payload(rng))
        masks = make_cases.targeted(rng, [(range(0, 66, 2), 3, make_cases.FAILS_T2), ([1], 1, make_cases.PASSES_T2)])
        result = sector.decode_sector(errors.apply(rows, masks), redundancy)
        self.assertEqual(result.outcome, sector.UNCORRECTABLE)
        self.assertEqual(result.last_stage, 2)
        self.assertEqual(result.failed_rows, 33)
        self.assertEqual(result.corrected_bits, 1)
        word = sector.status_word(0x1234, 2, result.outcome, result.last_stage, result.corrected_bits, result.failed_rows)
        self.assertEqual(word, 0xF0000000 | 1 << 23 | 1 << 21 | 2 << 18 | 2 << 16 | 0x1234)


class StatusTest(unittest.TestCase):

    def test_fields_and_saturation(self):
        word = sector.status_word(0xBEEF, 3, sector.CORRECTED, 4, 99, 0)
        status = sector.Status.from_word(word)
        self.assertEqual((status.tag, status.profile_index, status.outcome, status.stage_field, status.corrected_bits),
                         (0xBEEF, 3, sector.CORRECTED, 3, 31))

    def test_rejects_bad_words(self):
        for word in (7 << 18, sector.status_word(1, 0, sector.MALFORMED) | 1 << 23,
                     sector.status_word(1, 0, sector.CLEAN, 3), sector.status_word(1, 0, sector.CORRECTED, 2, 0)):
            with self.assertRaises(ValueError):
                sector.Status.from_word(word)


class StreamTest(unittest.TestCase):

    def test_profile_rules_and_snapshot(self):
        rng = random.Random(16)
        stream = stream_module.Stream()
        self.assertIsNone(stream.add_profile(0, (64, 32, 32)).record)
        self.assertIsNotNone(stream.add_profile(0, (65, 32, 31)).record)
        self.assertIsNotNone(stream.add_profile(1, (40, 40, 40)).record)
        self.assertEqual(stream.profiles[0], (64, 32, 32))
        self.assertIsNone(stream.profiles[1])

        rows = sector.encode_sector((64, 32, 32), random_payload(rng))
        packet = stream.add_sector(1, 5, rows)
        self.assertEqual(sector.Status.from_word(packet.record.status).outcome, sector.INVALID_PROFILE)
        self.assertEqual(len(packet.record.payload), sector.PAYLOAD_WORDS)
        self.assertEqual(packet.record.payload[448:], [0] * 64)

        packet = stream.add_sector(0, 6, rows)
        self.assertEqual(sector.Status.from_word(packet.record.status).outcome, sector.CLEAN)
        self.assertTrue(packet.flags & stream_module.FLAG_CUT_THROUGH)

    def test_lengths(self):
        stream = stream_module.Stream()
        stream.add_profile(0, (64, 32, 32))
        words = stream_module.sector_words(0, 9, [0] * 128)
        self.assertEqual(len(words), stream_module.SECTOR_WORDS)
        for packet in (words[:-1], words + [0], words[:1]):
            record = stream.add(packet).record
            self.assertEqual(record.payload, [])
            self.assertEqual(sector.Status.from_word(record.status).outcome, sector.MALFORMED)
        self.assertEqual(sector.Status.from_word(stream.add(words).record.status).outcome, sector.CLEAN)


class CaseTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.streams = {name: build() for name, build in make_cases.CASES.items()}

    def results(self, name):
        return [packet.record.result for packet in self.streams[name].packets
                if packet.record is not None and packet.record.result is not None]

    def sector_packet(self, name, tag):
        packets = [packet for packet in self.streams[name].packets
                   if packet.record is not None and packet.words[0] & 0xFFFF == tag]
        self.assertEqual(len(packets), 1)
        return packets[0]

    def test_generator_reproduces_committed_files(self):
        with tempfile.TemporaryDirectory() as directory:
            for name, stream in self.streams.items():
                vectors.write_case(directory, name, stream)
            generated = sorted(path.name for path in Path(directory).iterdir())
            committed = sorted(path.name for path in CASE_DIRECTORY.glob("*.hex"))
            self.assertEqual(generated, committed)
            for file_name in generated:
                self.assertEqual((Path(directory) / file_name).read_bytes(), (CASE_DIRECTORY / file_name).read_bytes(),
                                 file_name)

    def test_committed_files_check(self):
        for name in make_cases.CASES:
            self.assertEqual(vectors.check_case(CASE_DIRECTORY, name), [], name)

    def test_corrupted_files_are_rejected(self):
        with tempfile.TemporaryDirectory() as directory:
            for path in CASE_DIRECTORY.glob("miscorrect.*"):
                shutil.copy(path, directory)

            status_path = Path(directory) / "miscorrect.stat.hex"
            lines = status_path.read_text().split()
            original = lines[0]
            lines[0] = f"{int(original, 16) ^ 1 << 23:08X}"
            status_path.write_text("\n".join(lines) + "\n")
            self.assertIn("miscorrect.stat.hex differs from the model", vectors.check_case(directory, "miscorrect"))

            lines[0] = f"{int(original, 16) | 7 << 18:08X}"
            status_path.write_text("\n".join(lines) + "\n")
            with self.assertRaises(ValueError):
                vectors.check_case(directory, "miscorrect")

            output_path = Path(directory) / "miscorrect.out.hex"
            text = output_path.read_text()
            output_path.write_text(text.replace("\n", "\n0DEADBEEF\n", 1))
            status_path.write_text("\n".join([original] + lines[1:]) + "\n")
            self.assertEqual(vectors.check_case(directory, "miscorrect"), ["miscorrect.out.hex differs from the model"])

    def test_later48(self):
        for packet in self.streams["later48"].packets:
            result = packet.record.result if packet.record else None
            if result is None:
                continue
            self.assertEqual(len(result.stage1_failed), 48)
            self.assertTrue(all(row % 2 == 0 for row in result.stage1_failed))
            self.assertEqual(result.last_stage, 4)
            self.assertEqual(result.outcome, sector.CORRECTED)
            self.assertTrue(packet.flags & stream_module.FLAG_STAGE_LIMIT)
            self.assertEqual(max(stage.rows for stage in result.stages), 48)

    def test_miscorrect(self):
        results = self.results("miscorrect")
        self.assertEqual([result.outcome for result in results],
                         [sector.CORRECTED] * 5 + [sector.UNCORRECTABLE, sector.CORRECTED])
        self.assertEqual([result.last_stage for result in results], [4] * 7)
        self.assertEqual(results[0].stage1_failed, [])
        self.assertEqual([stage.errors for stage in results[1].stages], [3, 1, 0])
        self.assertEqual([stage.errors for stage in results[2].stages], [0, 1, 0])
        self.assertEqual(results[4].checks[:2], [True, False])
        self.assertEqual([(stage.erasures, stage.errors) for stage in results[4].stages], [(0, 0), (0, 1), (1, 0)])
        self.assertEqual(results[5].checks, [True, True, False])
        self.assertEqual([(stage.erasures, stage.errors) for stage in results[5].stages], [(0, 0), (0, 0), (0, 1)])
        self.assertEqual([(stage.erasures, stage.errors) for stage in results[6].stages], [(1, 0), (1, 0), (0, 1)])
        self.assertEqual(results[6].corrected_bits, 5)

    def test_cut_through_records_do_not_depend_on_rows_sent(self):
        for name, stream in self.streams.items():
            for packet in stream.packets:
                if packet.flags & stream_module.FLAG_CUT_THROUGH:
                    expected = packet.record.result
                    rows = stream_module.rows_from_words(packet.words[1:])
                    result = sector.decode_sector(rows, expected.redundancy, rows_sent=20)
                    self.assertEqual((result.outcome, result.last_stage, result.corrected_bits, result.rows),
                                     (expected.outcome, expected.last_stage, expected.corrected_bits, expected.rows),
                                     name)

    def test_cutthrough_late_first_row(self):
        packet = self.sector_packet("cutthrough", 0x4007)
        result = packet.record.result
        self.assertEqual((result.outcome, result.last_stage, result.checks), (sector.LATE_MISCORRECTION, 2,
                                                                             [False, True, True]))
        self.assertEqual([(stage.erasures, stage.errors, stage.redecoded) for stage in result.stages], [(0, 1, 0)])
        rows = stream_module.rows_from_words(packet.words[1:])
        unsent = sector.decode_sector(rows, result.redundancy)
        self.assertEqual((unsent.outcome, unsent.last_stage), (sector.CORRECTED, 4))

    def test_cutthrough_stage1_queue(self):
        packets = [self.sector_packet("cutthrough", 0x4010 + number) for number in range(make_cases.STAGE1_QUEUE_SECTORS)]
        self.assertEqual(self.streams["cutthrough"].packets[1], packets[0])
        for packet in packets:
            self.assertTrue(packet.flags & stream_module.FLAG_CUT_THROUGH)
            self.assertEqual(packet.record.result.corrected_bits, 90)

    def test_cutthrough_pause_before_row_20(self):
        slow = self.sector_packet("cutthrough", 0x4008)
        self.assertTrue(slow.flags & stream_module.FLAG_CUT_THROUGH)
        rows = stream_module.rows_from_words(slow.words[1:])
        self.assertTrue(all(row_code.syndromes(row)[:2] != (0, 0) for row in rows))

        packet = self.sector_packet("cutthrough", 0x4009)
        result = packet.record.result
        self.assertTrue(packet.flags & stream_module.FLAG_CUT_THROUGH)
        self.assertEqual((result.outcome, result.last_stage, result.corrected_bits, result.checks),
                         (sector.CORRECTED, 4, 3, [False, False, False]))
        self.assertEqual([(stage.erasures, stage.errors) for stage in result.stages], [(0, 1), (0, 0), (0, 0)])
        rows = stream_module.rows_from_words(packet.words[1:])
        sent = sector.decode_sector(rows, result.redundancy, rows_sent=21)
        self.assertEqual((sent.outcome, sent.corrected_bits), (sector.LATE_MISCORRECTION, 2))

    def test_stage_priority(self):
        results = self.results("stage_priority")
        self.assertEqual([result.outcome for result in results], [sector.CORRECTED, sector.CLEAN, sector.CLEAN])
        self.assertEqual(len(results[0].stage1_failed), 42)
        self.assertEqual([(stage.erasures, stage.errors, stage.passed) for stage in results[0].stages],
                         [(42, 0, 0), (42, 0, 0), (42, 0, 42)])

    def test_uncorrectable(self):
        results = self.results("uncorrectable")
        self.assertEqual([result.outcome for result in results], [sector.UNCORRECTABLE] * 5
                         + [sector.CORRECTED, sector.UNCORRECTABLE, sector.UNCORRECTABLE])
        self.assertEqual([result.last_stage for result in results], [2, 2, 3, 4, 4, 2, 2, 2])
        self.assertEqual([result.stages[-1].ok for result in results],
                         [False, False, False, True, False, True, False, False])
        self.assertEqual([result.failed_rows for result in results], [40, 12, 40, 1, 1, 0, 1, 12])
        self.assertEqual((results[7].redundancy[0] - results[7].stages[0].erasures) % 2, 1)

    def test_outcome_mix(self):
        outcomes = set()
        for stream in self.streams.values():
            for word in stream.status_words():
                outcomes.add(sector.Status.from_word(word).outcome)
        self.assertEqual(outcomes, {sector.CLEAN, sector.CORRECTED, sector.UNCORRECTABLE, sector.INVALID_PROFILE,
                                    sector.MALFORMED, sector.LATE_MISCORRECTION})

    def test_record_sizes(self):
        for stream in self.streams.values():
            for packet in stream.packets:
                if packet.record is not None:
                    self.assertIn(len(packet.record.payload), (0, sector.PAYLOAD_WORDS))


if __name__ == "__main__":
    unittest.main()
