import os
import shutil
import subprocess
import sys
import tempfile
import unittest

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = os.path.join(os.path.dirname(MODEL_DIR), "tests", "cases")
sys.path.insert(0, MODEL_DIR)

from xtc_model import (CHANNELS, IDLE, LANES, encode_entry, pack_raw, read_hex,
                       run, signed, unpack_beat)
from list_compiler import check_list, compile_list


def empty_list():
    return [[IDLE] * LANES for _ in range(256)]


def window(channels, tag=0x1234, count=CHANNELS):
    data = [channels.get(c, pack_raw([200] * 4, 200, 0)) for c in range(count)]
    return [(int(c == count - 1), tag, word) for c, word in enumerate(data)]


def samples(word):
    return [signed(word >> 16 * j, 16) for j in range(4)]


def correct(rows, beats, sched_len=256):
    return run(rows, sched_len, 256, 16, beats)


class Arithmetic(unittest.TestCase):
    def test_one_entry(self):
        rows = empty_list()
        rows[0][0] = encode_entry(0, 0, 100, 10, 1)
        beats = window({0: pack_raw([1000, 1100, 1200, 1300], 900, 5)})
        output, counters, timing = correct(rows, beats)
        # (s*4096 - (100*s + 10*100) + 512) // 1024 for each sample
        self.assertEqual(samples(output[0][2]), [3901, 4292, 4682, 5072])
        self.assertEqual(output[0][1], 0x1234)
        self.assertEqual(output[255][0], 1)
        self.assertEqual(counters["ZERO_FILL"], 255)
        self.assertFalse(timing)

    def test_round_half_up(self):
        rows = empty_list()
        rows[0][0] = encode_entry(0, 0, -512, 0, 1)
        rows[0][1] = encode_entry(3, 0, 256, 0, 1)
        beats = window({0: pack_raw([1, 3, 5, 7], 1, 0),
                        1: pack_raw([0] * 4, 0, 0),
                        3: pack_raw([2, 6, 10, 14], 2, 0)})
        output, _, _ = correct(rows, beats)
        self.assertEqual(samples(output[0][2]), [5, 14, 23, 32])
        self.assertEqual(samples(output[1][2]), [0, -1, -2, -3])

    def test_saturation(self):
        rows = empty_list()
        for r in range(5):
            rows[r][0] = encode_entry(0, 0, -512, -512, int(r == 4))
        for r in range(5, 14):
            rows[r][1] = encode_entry(0, 0, 511, 511, int(r == 13))
        beats = window({0: pack_raw([4095] * 4, 0, 0), 1: pack_raw([0] * 4, 0, 0)})
        output, _, _ = correct(rows, beats)
        # channel 0: 4*4095 + 5*4095 before the limit
        self.assertEqual(samples(output[0][2])[0], 32767)
        self.assertEqual(samples(output[1][2])[0], -32768)

    def test_saturated_lanes(self):
        rows = empty_list()
        # lane 0 reads its channel 9 times, -4130 in all: 4079 gives exactly 32767
        for r in range(9):
            rows[r][0] = encode_entry(0, 0, -34 if r == 8 else -512, 0, int(r == 8))
        # lane 1 reads its channel 25 times, 12290 in all: 4095 gives exactly -32768
        for r in range(25):
            rows[r][1] = encode_entry(1, 0, 26 if r == 24 else 511, 0, int(r == 24))
        # lane 2 reads its channel 25 times at 511, below -32768 at full scale
        for r in range(25):
            rows[r][2] = encode_entry(2, 0, 511, 0, int(r == 24))
        limits = window({0: pack_raw([4079] * 4, 4079, 0), 1: pack_raw([4095] * 4, 4095, 0)})
        output, counters, _ = correct(rows, limits)
        self.assertEqual(samples(output[0][2]), [32767] * 4)
        self.assertEqual(samples(output[1][2]), [-32768] * 4)
        self.assertEqual([beat[3] for beat in output[:3]], [0, 0, 0])
        self.assertEqual(counters["SATURATED"], 0)

        beyond = window({0: pack_raw([4079, 4079, 4080, 4079], 4079, 0),
                         1: pack_raw([4095] * 4, 4095, 0), 2: pack_raw([4095] * 4, 4095, 0)})
        output, counters, _ = correct(rows, beyond)
        self.assertEqual(samples(output[0][2]), [32767] * 4)
        self.assertEqual(samples(output[2][2]), [-32768] * 4)
        self.assertEqual([beat[3] for beat in output[:3]], [1, 0, 1])
        self.assertEqual(counters["SATURATED"], 0b101)

    def test_conflict(self):
        rows = empty_list()
        rows[0][0] = encode_entry(0, 0, 0, 0, 1)
        rows[0][2] = encode_entry(0, 0, 100, 0, 1)
        beats = window({0: pack_raw([10, 20, 30, 40], 0, 0)})
        output, counters, _ = correct(rows, beats)
        self.assertEqual(counters["BANK_CONFLICT"], 1)
        self.assertEqual(samples(output[0][2]), [40, 80, 120, 160])
        self.assertEqual(samples(output[2][2]), [0, 0, 0, 0])

    def test_zero_fill_and_extra_close(self):
        rows = empty_list()
        rows[0][0] = encode_entry(0, 0, 0, 0, 1)
        for r in range(1, 53):
            rows[r][0] = encode_entry(7, 0, 0, 0, 1)
        output, counters, _ = correct(rows, window({}))
        self.assertEqual(counters["ZERO_FILL"], 204)
        self.assertEqual(counters["EXTRA_CLOSE"], 1)
        self.assertEqual(samples(output[0][2]), [800] * 4)

    def test_framing(self):
        rows = empty_list()
        early = window({}, 1, 200)
        late = window({}, 2, 300)
        good = window({}, 3)
        output, counters, _ = correct(rows, early + late + good)
        self.assertEqual(len(output), 3 * CHANNELS)
        self.assertEqual([beat[1] for beat in output[::CHANNELS]], [1, 2, 3])
        self.assertEqual(counters["EARLY_LAST"], 1)
        self.assertEqual(counters["LATE_LAST"], 1)


class ListRules(unittest.TestCase):
    def setUp(self):
        neighbours = [[(c, 0, 0), (c + 1 if c < 255 else c - 1, 10, 0)] for c in range(CHANNELS)]
        self.compiled = compile_list(neighbours)

    def test_good(self):
        self.assertEqual(check_list(self.compiled.rows, self.compiled.sched_len), [])

    def test_too_long(self):
        rules = {rule for rule, _ in check_list(self.compiled.rows, self.compiled.sched_len - 1)}
        self.assertIn("length", rules)

    def test_conflict(self):
        rows = [list(row) for row in self.compiled.rows]
        rows[10][3] = rows[10][1]
        rules = {rule for rule, _ in check_list(rows, self.compiled.sched_len)}
        self.assertIn("conflict", rules)

    def test_order(self):
        rows = empty_list()
        for lane in range(LANES):
            for k in range((255 - lane) // LANES + 1):
                rows[k + (40 if lane == 1 else 0)][lane] = encode_entry(lane, k, 0, 0, 1)
        rules = {rule for rule, _ in check_list(rows, 91)}
        self.assertEqual(rules, {"order"})


class Cases(unittest.TestCase):
    def test_saturate_case(self):
        output = [unpack_beat(word) for word in read_hex(os.path.join(CASES_DIR, "saturate.exp.hex"))]
        values = [v for beat in output for v in samples(beat[2])]
        self.assertIn(32767, values)
        self.assertIn(-32768, values)
        self.assertEqual(samples(output[80][2]), [5, 14, 23, 32])
        self.assertEqual(samples(output[81][2]), [0, -1, -2, -3])
        clamps = read_hex(os.path.join(CASES_DIR, "saturate.clamp.hex"))
        self.assertEqual(len(clamps), len(output))
        self.assertEqual(sum(clamps), 40)
        self.assertTrue(all(word >> 81 == 0 for word in read_hex(os.path.join(CASES_DIR, "saturate.exp.hex"))))

    def test_saturated_case(self):
        words = read_hex(os.path.join(CASES_DIR, "saturated.exp.hex"))
        clamps = read_hex(os.path.join(CASES_DIR, "saturated.clamp.hex"))
        self.assertEqual(len(clamps), len(words))
        masks = []
        for w in range(len(words) // CHANNELS):
            mask = 0
            for c in range(CHANNELS):
                mask |= clamps[w * CHANNELS + c] << c % LANES
            masks.append(mask)
        self.assertEqual(masks, [0b10101, 0b01010, 0b01010, 0b10101, 0])
        limits = [samples(unpack_beat(word)[2]) for word in words[4 * CHANNELS:4 * CHANNELS + 20]]
        self.assertEqual(limits[2 * LANES:3 * LANES], [[32767] * 4] * LANES)
        self.assertEqual(limits[3 * LANES:4 * LANES], [[-32768] * 4] * LANES)

    def test_check_sees_an_altered_case(self):
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, "cases")
            shutil.copytree(CASES_DIR, copy)
            path = os.path.join(copy, "random_2.exp.hex")
            with open(path) as stream:
                lines = stream.readlines()
            lines[300] = lines[300][:-2] + ("0" if lines[300][-2] != "0" else "1") + "\n"
            with open(path, "w") as stream:
                stream.writelines(lines)
            result = subprocess.run([sys.executable, os.path.join(MODEL_DIR, "make_cases.py"),
                                     "--check", "--out", copy],
                                    capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("random_2.exp.hex", result.stdout)

    def test_check_sees_a_missing_clamp_file(self):
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, "cases")
            shutil.copytree(CASES_DIR, copy)
            os.remove(os.path.join(copy, "saturate.clamp.hex"))
            result = subprocess.run([sys.executable, os.path.join(MODEL_DIR, "make_cases.py"),
                                     "--check", "--out", copy],
                                    capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("saturate.clamp.hex: missing", result.stdout)


if __name__ == "__main__":
    unittest.main()
