# ---------------------------------------------------------------------------
# test_model.py  Self-checks of the brx reference model
# ---------------------------------------------------------------------------

import filecmp
import os
import random
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import brx_8b10b as code  # noqa: E402
import brx_model as model  # noqa: E402
import brx_rs as rs  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# Generator polynomial of IEEE 802.3 clause 65, ascending powers
CLAUSE_65_GENERATOR = [59, 36, 50, 98, 229, 41, 65, 163, 8, 30, 209, 68, 189, 104, 13, 59, 1]

# ---------------------------------------------------------------------------
# Lane stimulus
# ---------------------------------------------------------------------------

def corrupt(group, disparity, previous):
    # Two changed bits, in no table, same running disparity after the group,
    # and no comma with the neighbouring groups
    for first in range(10):
        for second in range(first + 1, 10):
            candidate = group ^ (1 << first) ^ (1 << second)
            text = format(candidate, "010b")
            joined = previous[-6:] + text
            if (candidate not in code.DECODE[0] and candidate not in code.DECODE[1]
                    and code.COMMA_MINUS not in joined and code.COMMA_PLUS not in joined
                    and not text.endswith(("0011", "00111", "001111", "1100", "11000", "110000"))
                    and code.next_disparity(candidate, disparity) == code.next_disparity(group, disparity)):
                return candidate
    raise ValueError("no errored code group near %s" % format(group, "010b"))


class Line:
    def __init__(self):
        self.disparity = code.MINUS
        self.groups = []

    def send(self, characters, invalid=()):
        for index, (value, control) in enumerate(characters):
            group, after = code.encode(value, control, self.disparity)
            if index in invalid:
                group = corrupt(group, self.disparity, self.groups[-1])
            self.disparity = after
            self.groups.append(format(group, "010b"))
        return self

    def idle(self, count):
        for _ in range(count):
            second = code.D5_6 if self.disparity == code.PLUS else code.D16_2
            self.send([(code.K28_5, True), (second, False)])
        return self

    def words(self, offset=0, silence=40):
        bits = "".join(self.groups)[offset:]
        bits = bits[:len(bits) - len(bits) % model.WORD_BITS]
        words = [0] * silence
        for start in range(0, len(bits), model.WORD_BITS):
            words.append(model.SIGNAL_DETECT | int(bits[start:start + model.WORD_BITS], 2))
        return words + [0] * 8


def data(values):
    return [(value, False) for value in values]


def frame_bytes(llid, length, seed=1):
    rng = random.Random(seed)
    body = [rng.randrange(256) for _ in range(length - 4)]
    if length >= 18:
        body[12:14] = [0x08, 0x00]
    return [0x55, 0xD5, 0x55, 0x55, llid >> 8, llid & 0xFF, 0x00] + model.append_fcs(body)


def fec_frame(line, payload, errors=None, start_invalid=(), end_invalid=()):
    line.send(model.S_FEC, start_invalid)
    parity = []
    for index in range(0, len(payload), rs.DATA_LENGTH):
        parity += rs.parity(payload[index:index + rs.DATA_LENGTH])
    sent = list(payload)
    for position, value in (errors or {}).items():
        sent[position] ^= value
    line.send(data(sent))
    line.send(model.T_FEC, end_invalid)
    line.send(data(parity))
    if len(payload) % 2:
        line.send([(code.K23_7, True)])
    return line


def plain_frame(line, payload, invalid=()):
    line.send([model.START] + data(payload) + [model.TERMINATE, (code.K23_7, True)],
              [index + 1 for index in invalid])
    if len(payload) % 2 == 0:
        line.send([(code.K23_7, True)])
    return line


def run(lane_words, port=0, registers=()):
    lanes = [[0] * len(lane_words) for _ in range(model.PORTS)]
    lanes[port] = lane_words
    block = model.BrxModel()
    for address, value in registers:
        block.write_register(address, value)
    return block.run(lanes)


# ---------------------------------------------------------------------------
# 8b/10b
# ---------------------------------------------------------------------------

class CodeTables(unittest.TestCase):
    def test_tables_hold_clause_36_properties(self):
        self.assertEqual(code.check_tables(), [])

    def test_corrupted_entry_is_caught(self):
        six_bit = list(code.SIX_BIT)
        six_bit[16] = ("011011", "100101")
        self.assertNotEqual(code.check_tables(six_bit=tuple(six_bit)), [])
        four_bit = list(code.FOUR_BIT_DATA)
        four_bit[4] = ("1101", "0011")
        self.assertNotEqual(code.check_tables(four_data=tuple(four_bit)), [])

    def test_every_character_decodes(self):
        for disparity in (code.MINUS, code.PLUS):
            for value, control in code.all_characters():
                group, after = code.encode(value, control, disparity)
                self.assertEqual(code.decode(group, disparity), (value, control, False, after))

    def test_wrong_disparity_is_errored(self):
        group, _ = code.encode(0x00, False, code.PLUS)
        value, control, error, _ = code.decode(group, code.MINUS)
        self.assertTrue(error)
        self.assertEqual((value, control), (0x00, False))


# ---------------------------------------------------------------------------
# RS(255,239)
# ---------------------------------------------------------------------------

def carryless_multiply(a, b):
    product = 0
    for bit in range(8):
        if b >> bit & 1:
            product ^= a << bit
    for bit in range(15, 7, -1):
        if product >> bit & 1:
            product ^= rs.PRIMITIVE_POLYNOMIAL << (bit - 8)
    return product


class ReedSolomon(unittest.TestCase):
    def test_field_multiply(self):
        rng = random.Random(7)
        for _ in range(2000):
            a, b = rng.randrange(256), rng.randrange(256)
            self.assertEqual(rs.multiply(a, b), carryless_multiply(a, b))

    def test_generator_polynomial(self):
        self.assertEqual(rs.GENERATOR, CLAUSE_65_GENERATOR)

    def test_codewords_have_zero_syndromes(self):
        rng = random.Random(8)
        for length in (1, 17, 64, 239):
            codeword = rs.encode([rng.randrange(256) for _ in range(length)])
            self.assertFalse(any(rs.syndromes(codeword)))

    def test_up_to_eight_errors_are_corrected(self):
        rng = random.Random(9)
        for trial in range(300):
            length = rng.choice((1, 2, 8, 55, 238, 239))
            codeword = rs.encode([rng.randrange(256) for _ in range(length)])
            count = trial % 9
            received = list(codeword)
            for position in rng.sample(range(len(codeword)), count):
                received[position] ^= rng.randrange(1, 256)
            decoded = rs.decode(received)
            self.assertEqual(decoded.codeword, codeword)
            self.assertEqual(len(decoded.positions), count)

    def test_nine_errors_are_never_taken_as_clean(self):
        rng = random.Random(10)
        for _ in range(200):
            codeword = rs.encode([rng.randrange(256) for _ in range(rng.choice((20, 239)))])
            received = list(codeword)
            for position in rng.sample(range(len(codeword)), 9):
                received[position] ^= rng.randrange(1, 256)
            decoded = rs.decode(received)
            self.assertNotEqual(decoded.status, rs.CLEAN)
            self.assertEqual(rs.miscorrected(received, codeword), decoded.status == rs.CORRECTED)
            if decoded.status == rs.CORRECTED:
                self.assertFalse(any(rs.syndromes(decoded.codeword)))


# ---------------------------------------------------------------------------
# Lane front end and framing
# ---------------------------------------------------------------------------

class Framing(unittest.TestCase):
    def test_fec_frame_at_every_bit_offset(self):
        payload = frame_bytes(0x0123, 64)
        for offset in range(model.WORD_BITS):
            line = Line().idle(17)
            fec_frame(line, payload).idle(4)
            result = run(line.words(offset))
            self.assertEqual(len(result.deliveries), 1, offset)
            delivery = result.deliveries[0]
            self.assertEqual(delivery.payload, payload[7:])
            self.assertEqual(delivery.llid, 0x0123)
            self.assertFalse(delivery.err)

    def test_corrected_codewords_and_counters(self):
        payload = frame_bytes(0x0042, 400)
        errors = {position: 0x5A for position in range(10, 18)}
        errors[300] = 0x01
        line = fec_frame(Line().idle(17), payload, errors).idle(4)
        result = run(line.words(7), port=2)
        self.assertEqual(result.deliveries[0].payload, payload[7:])
        self.assertEqual(result.registers[model.register_address(2, "CW_CORRECTED")], 2)
        self.assertEqual(result.registers[model.register_address(2, "FRAMES")], 1)

    def test_uncorrectable_codeword_sets_err(self):
        payload = frame_bytes(0x0042, 64)
        errors = {position: 0x33 for position in range(20, 40, 2)}
        line = fec_frame(Line().idle(17), payload, errors).idle(4)
        result = run(line.words(3))
        self.assertTrue(result.deliveries[0].err)
        self.assertEqual(result.registers[model.register_address(0, "CW_UNCORRECTABLE")], 1)

    def test_delimiter_tolerance(self):
        payload = frame_bytes(0x0007, 64)
        line = Line().idle(17)
        fec_frame(line, payload, start_invalid={1}).idle(2)
        fec_frame(line, payload, end_invalid={0, 5}).idle(2)
        fec_frame(line, payload, start_invalid={1, 3}).idle(4)
        result = run(line.words(11))
        self.assertEqual(len(result.deliveries), 2)
        self.assertEqual(result.registers[model.register_address(0, "CODE_ERRORS")], 0)

    def test_plain_frame_code_error(self):
        payload = frame_bytes(0x0009, 64)
        line = Line().idle(17)
        plain_frame(line, payload, invalid={2}).idle(2)
        plain_frame(line, payload).idle(4)
        result = run(line.words(5))
        self.assertEqual([delivery.err for delivery in result.deliveries], [True, False])
        self.assertEqual(result.registers[model.register_address(0, "CODE_ERRORS")], 1)

    def test_aborts(self):
        payload = frame_bytes(0x0009, 64)
        line = Line().idle(17)
        plain_frame(line, payload[:5]).idle(2)
        line.send(list(model.S_FEC) + data(payload[:30]))
        fec_frame(line, payload).idle(2)
        line.send(list(model.S_FEC) + data(payload[:40]))
        result = run(line.words(0))
        frames = result.lane_frames[0]
        self.assertEqual([frame.aborted for frame in frames],
                         [model.ABORT_RUNT, model.ABORT_START, None, model.ABORT_SIGNAL])
        self.assertEqual(result.registers[model.register_address(0, "ABORTS")], 3)

    def test_realignment_between_frames(self):
        # An extra /R/ puts the following idle on the second code group of a pair
        payload = frame_bytes(0x0010, 64)
        line = plain_frame(Line().idle(17), payload)
        line.send([(code.K23_7, True)]).idle(2)
        plain_frame(line, payload).idle(4)
        result = run(line.words(9))
        self.assertEqual(len(result.deliveries), 2)

    def test_beats(self):
        payload = frame_bytes(0x8001, 9)
        line = plain_frame(Line().idle(17), payload).idle(4)
        beats = run(line.words(0), port=3).deliveries[0].beats()
        self.assertEqual([(beat["sof"], beat["eof"], beat["be"]) for beat in beats],
                         [(True, False, 0xFF), (False, True, 0x01)])
        self.assertEqual(beats[1]["data"], payload[15])
        self.assertEqual(beats[0]["port"], 3)
        self.assertEqual(beats[0]["llid"], 0x8001)

    def test_over_length_frames_count_code_errors_of_1672_bytes(self):
        for fec in (True, False):
            for data_length, counted in ((1673, 1673), (1674, 1672), (1675, 1672), (1700, 1672)):
                payload = frame_bytes(0x0031, data_length - model.PREAMBLE_LENGTH)
                line = Line().idle(17)
                line.send(list(model.S_FEC) if fec else [model.START])
                line.send(data(payload), set(range(data_length)))
                if fec:
                    line.send(model.T_FEC)
                    for index in range(0, data_length, rs.DATA_LENGTH):
                        line.send(data(rs.parity(payload[index:index + rs.DATA_LENGTH])))
                    if data_length % 2:
                        line.send([(code.K23_7, True)])
                else:
                    line.send([model.TERMINATE, (code.K23_7, True)] + [(code.K23_7, True)] * (1 - data_length % 2))
                result = run(line.idle(4).words(3))
                where = (fec, data_length)
                self.assertEqual(result.registers[model.register_address(0, "CODE_ERRORS")], counted, where)
                aborted = data_length > model.MAX_DATA
                self.assertEqual(result.registers[model.register_address(0, "ABORTS")], int(aborted), where)
                self.assertEqual(len(result.deliveries), int(not aborted), where)

    def test_signal_lost_after_the_last_code_group(self):
        # Odd d puts the last code group first in its pair with /R/ second
        for fec in (True, False):
            for length in (64, 65):
                payload = frame_bytes(0x0021, length)
                if fec:
                    last = 4 + len(payload) + 6 + rs.PARITY_LENGTH * (-(-len(payload) // rs.DATA_LENGTH))
                else:
                    last = 1 + len(payload) + 1
                for offset in range(model.WORD_BITS):
                    for keep in (True, False):
                        line = Line().idle(17)
                        first = len(line.groups)
                        (fec_frame if fec else plain_frame)(line, payload)
                        line.idle(2)
                        end = 10 * (first + last) - offset
                        count = -(-end // model.WORD_BITS) - (0 if keep else 1)
                        bits = "".join(line.groups)[offset:offset + model.WORD_BITS * count]
                        words = [0] * 40 + [model.SIGNAL_DETECT | int(bits[start:start + model.WORD_BITS], 2)
                                            for start in range(0, len(bits), model.WORD_BITS)] + [0] * 8
                        result = run(words)
                        where = (fec, length, offset, keep)
                        self.assertEqual(len(result.deliveries), int(keep), where)
                        self.assertEqual(result.registers[model.register_address(0, "ABORTS")], int(not keep), where)
                        if keep:
                            self.assertEqual(result.deliveries[0].payload, payload[model.PREAMBLE_LENGTH:], where)


# ---------------------------------------------------------------------------
# REPORT parser
# ---------------------------------------------------------------------------

def report(llid, timestamp, bitmap, requests, good_fcs=True):
    body = [0x01, 0x80, 0xC2, 0x00, 0x00, 0x01, 0, 1, 2, 3, 4, 5, 0x88, 0x08, 0x00, 0x03]
    body += list(timestamp.to_bytes(4, "big")) + [0x01, bitmap]
    for request in requests:
        body += list(request.to_bytes(2, "big"))
    body += [0] * (60 - len(body))
    frame = model.append_fcs(body)
    if not good_fcs:
        frame[-2] ^= 0x10
    return [0x55, 0xD5, 0x55, 0x55, llid >> 8, llid & 0xFF, 0x00] + frame


class Reports(unittest.TestCase):
    def test_fcs_check_value(self):
        self.assertEqual(model.append_fcs(list(b"123456789"))[-4:], [0x26, 0x39, 0xF4, 0xCB])

    def test_records_and_ranging(self):
        def lane(timestamps):
            line = Line().idle(17)
            plain_frame(line, report(0x0085, timestamps[0], 0x05, (0x8000, 0x9000))).idle(1)
            plain_frame(line, report(0x0005, timestamps[1], 0x01, (0x0001,))).idle(1)
            plain_frame(line, report(0x0005, timestamps[2], 0x01, (0x0001,), good_fcs=False)).idle(4)
            return line.words(0)

        # Timestamps from the arrival times of a first run
        arrivals = [delivery.arrival for delivery in run(lane([0, 0, 0]), port=1).deliveries]
        result = run(lane([arrival - 1000 for arrival in arrivals]), port=1)
        self.assertEqual(len(result.reports), 2)
        first, second = result.reports
        self.assertEqual((first.port, first.index, first.first, first.queues, first.request),
                         (1, 5, True, 2, 0xFFFF))
        self.assertEqual((first.rtt, first.ts_error, first.drift), (1000, False, False))
        self.assertEqual((second.first, second.drift, second.queues, second.request), (False, False, 1, 1))
        self.assertEqual(result.ranging[128 + 5], 0x800203E8)
        self.assertEqual(result.registers[model.register_address(1, "REPORTS")], 2)
        self.assertEqual(result.registers[model.register_address(1, "REPORTS_BAD")], 1)
        self.assertEqual(result.registers[model.REG_TS_ERRORS], 0)
        self.assertEqual(first.word, (1 << 46) | (5 << 39) | (1 << 36) | (2 << 32) | (1000 << 16) | 0xFFFF)

    def test_timestamp_error_and_drift(self):
        def lane(timestamps):
            line = Line().idle(17)
            for timestamp in timestamps:
                plain_frame(line, report(0x0011, timestamp, 0x01, (0x0010,))).idle(1)
            return line.words(0)

        arrivals = [delivery.arrival for delivery in run(lane([0, 0, 0, 0])).deliveries]
        rtts = (900, 2000, 1200, 1190)
        result = run(lane([arrival - rtt for arrival, rtt in zip(arrivals, rtts)]),
                     registers=[(model.REG_RTT_MAX, 1500), (model.REG_DRIFT_LIMIT, 20)])
        self.assertEqual([(record.ts_error, record.drift, record.first) for record in result.reports],
                         [(False, False, True), (True, True, False), (False, True, False), (False, False, False)])
        self.assertEqual(result.ranging[0x11], 0x80040000 | 1190)
        self.assertEqual(result.registers[model.REG_TS_ERRORS], 1)
        self.assertEqual(result.registers[model.REG_DRIFT_EVENTS], 2)


# ---------------------------------------------------------------------------
# Committed cases
# ---------------------------------------------------------------------------

class Cases(unittest.TestCase):
    def test_committed_cases_match_the_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(CASES, "gen_cases.py"), "--output", folder],
                           check=True, capture_output=True)
            names = sorted(os.listdir(folder))
            self.assertTrue(names)
            for name in names:
                files = sorted(os.listdir(os.path.join(folder, name)))
                match, mismatch, errors = filecmp.cmpfiles(os.path.join(folder, name),
                                                           os.path.join(CASES, name), files, shallow=False)
                self.assertEqual(mismatch + errors, [], name)


if __name__ == "__main__":
    unittest.main()
