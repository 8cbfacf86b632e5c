#!/usr/bin/env python3
import argparse
import filecmp
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from xtc_model import (CHANNELS, COUNTERS, IDLE, IDLE_BANK, LANES,
                       correct_window, decode_entry, encode_entry, frame,
                       lane_channels, pack_beat, pack_raw, run, write_hex)
from list_compiler import (CompiledList, ListError, check_list, compile_list,
                           walk_parameters)

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                         "tests", "cases")
MASK = (1 << 64) - 1
FULL_SCALE = 4095


class RandomSource:
    # splitmix64, so that the cases never depend on the Python version
    def __init__(self, seed):
        self.state = seed & MASK

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK
        z = self.state
        z = (z ^ z >> 30) * 0xBF58476D1CE4E5B9 & MASK
        z = (z ^ z >> 27) * 0x94D049BB133111EB & MASK
        return z ^ z >> 31

    def below(self, n):
        return self.next() % n

    def integer(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, percent):
        return self.below(100) < percent

    def choice(self, items):
        return items[self.below(len(items))]

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]


# raw samples
def raw_channel(random, pulse_percent=12):
    pedestal = 200 + random.integer(-10, 10)
    samples = [pedestal + random.integer(-6, 6) for _ in range(4)]
    if random.chance(pulse_percent):
        amplitude = random.integer(60, 5200)
        peak = random.integer(0, 3)
        for j in range(4):
            # shape in percent of the amplitude, before and after the peak
            weight = (100, 62, 33, 16)[j - peak] if j >= peak else (38, 10, 3)[peak - j - 1]
            samples[j] = min(FULL_SCALE, samples[j] + amplitude * weight // 100)
    pre_sample = pedestal + random.integer(-6, 6)
    return pack_raw(samples, pre_sample, random.below(16))


def window_beats(tag, data, last_at=None, beats=None, random=None):
    """Beats of one window. last_at is the beat (from 1) carrying raw_last,
    beats the length of the window as sent, filled with random channels."""
    beats = beats or len(data)
    last_at = last_at or beats
    stream = []
    for beat in range(beats):
        word = data[beat] if beat < len(data) else raw_channel(random)
        stream.append((int(beat + 1 == last_at), tag, word))
    return stream


def window_tags(random, count):
    base = random.below(0x10000)
    return [(base + 0x1357 * w) & 0xFFFF for w in range(count)]


def plain_windows(random, count):
    beats = []
    for tag in window_tags(random, count):
        beats += window_beats(tag, [raw_channel(random) for _ in range(CHANNELS)])
    return beats


# coefficients in units of 2^-12
def own_entry(random, channel, wide_percent=0):
    if random.chance(wide_percent):
        return channel, random.integer(-512, 511), random.integer(-512, 511)
    return channel, random.integer(-100, 100), random.integer(-24, 24)


def neighbour_entry(random, channel, own, wide_percent=0):
    if random.chance(wide_percent):
        return channel, random.integer(-512, 511), random.integer(-512, 511)
    distance = max(1, abs(channel - own))
    return channel, random.integer(-30, 200) // distance, random.integer(-40, 40) // distance


def lane_load(compiled):
    return [sum(1 for row in compiled.rows if decode_entry(row[lane])[0] != 7)
            for lane in range(LANES)]


def require(condition, text):
    if not condition:
        raise ListError(text)


# lists
def even_map(random):
    # extra reads bring every lane to 256 entries and every bank to 256 reads
    extras = {1: [4, 6], 2: [7], 3: [8], 4: [1, 9]}
    neighbours = []
    for c in range(CHANNELS):
        reads = [x for x in range(c - 2, c + 3) if 0 <= x < CHANNELS] + extras.get(c, [])
        neighbours.append([own_entry(random, x) if x == c else neighbour_entry(random, x, c)
                           for x in reads])
    return neighbours


def uneven_map(random):
    neighbours = []
    for c in range(CHANNELS):
        k = c // LANES
        if k < 13:
            # reads below channel 0 move up by 15 channels, into the same bank,
            # to keep every bank read equally often in these rows
            size = 14 if k < 11 else 13
            reads = [x if x >= 0 else x + 15 for x in range(c - size // 2, c - size // 2 + size)]
        elif c in (250, 255):
            reads = [c]
        else:
            reads = [c - 3 if c == 254 else c + 1, c]
        neighbours.append([own_entry(random, x) if x == c else neighbour_entry(random, x, c)
                           for x in reads])
    return neighbours


def late_map(random):
    # the first channel of each lane reads 205 channels with small weights
    neighbours = []
    for c in range(CHANNELS):
        if c < LANES:
            reads = [own_entry(random, c)]
            for i in range(1, 205):
                x = (c + i) % 205
                reads.append((x, random.integer(-3, 6), random.integer(-2, 2)))
        else:
            reads = [own_entry(random, c)]
        neighbours.append(reads)
    return neighbours


def small_map(random):
    neighbours = []
    for c in range(CHANNELS):
        x = c + 1 if c + 1 < CHANNELS else c - 1
        neighbours.append([neighbour_entry(random, x, c), own_entry(random, c)])
    return neighbours


def random_map(random):
    neighbours = []
    for c in range(CHANNELS):
        # mostly short lists, so that the close order fits in 256 rows
        size = random.integer(1, 8) if random.chance(30) else random.integer(1, 4)
        candidates = [x for x in range(c - 16, c + 17) if 0 <= x < CHANNELS and x != c]
        random.shuffle(candidates)
        reads = [own_entry(random, c, 10)]
        reads += [neighbour_entry(random, x, c, 10) for x in candidates[:size - 1]]
        random.shuffle(reads)
        neighbours.append(reads)
    return neighbours


def compile_random(random):
    for _ in range(20):
        try:
            return compile_list(random_map(random))
        except ListError:
            continue
    raise ListError("no random list fits")


# cases
def case_workload_even(random):
    compiled = compile_list(even_map(random))
    require(compiled.sched_len == 256 and lane_load(compiled) == [256] * LANES,
            "workload_even is not packed")
    return compiled, plain_windows(random, 8), 0


def case_workload_uneven(random):
    compiled = compile_list(uneven_map(random))
    require(compiled.sched_len == 256 and lane_load(compiled) == [256] * LANES,
            "workload_uneven is not packed")
    return compiled, plain_windows(random, 4), 0


def case_workload_late(random):
    return compile_list(late_map(random)), plain_windows(random, 4), 0


def case_tail_short(random):
    compiled = compile_list([[own_entry(random, c)] for c in range(CHANNELS)])
    require(compiled.sched_len == 52, "tail_short is not 52 rows")
    return compiled, plain_windows(random, 3), 0


def case_tail_latest(random):
    # channel 0 closes in row 204: the 51 later channels of lane 0 need rows 205 to 255
    neighbours = []
    for c in range(CHANNELS):
        reads = [x for x in range(c - 2, c + 3) if 0 <= x < CHANNELS] if c < LANES else [c]
        neighbours.append([own_entry(random, x) if x == c else neighbour_entry(random, x, c)
                           for x in reads])
    compiled = compile_list(neighbours, close_floor={0: 204})
    require(compiled.sched_len == 256, "tail_latest is not 256 rows")
    return compiled, plain_windows(random, 3), 0


def case_random(random):
    return compile_random(random), plain_windows(random, 4), 0


def saturate_data(window):
    data = []
    for c in range(CHANNELS):
        if c < 80 and c % 2 == 0:
            # full scale, with a rising edge in the first window only
            data.append(pack_raw([FULL_SCALE] * 4, 0 if window == 0 else FULL_SCALE, c % 16))
        elif c < 80:
            data.append(pack_raw([0] * 4, 0, c % 16))
        elif c < 100 and c % 2 == 0:
            data.append(pack_raw([1, 3, 5, 7], 1, 0))
        elif c < 100:
            data.append(pack_raw([0] * 4, 0, 0))
        elif c < 120:
            data.append(pack_raw([2, 6, 10, 14], 2, 0))
        else:
            data.append(None)
    return data


def case_saturate(random):
    neighbours = []
    for c in range(CHANNELS):
        evens = sorted(range(0, 80, 2), key=lambda x: (abs(x - c), x))
        if c < 20 and c % 2 == 0:
            # own plus nine full-scale reads at -1/8: above +8191.75
            reads = [(c, -512, -512)] + [(x, -512, -512) for x in evens if x != c][:9]
        elif c < 20:
            # seventeen full-scale reads at +1/8: below -8192
            reads = [(c, 511, 511)] + [(x, 511, 511) for x in evens[:17]]
        elif c < 80:
            reads = [(c, random.choice((-512, 511)), random.choice((-512, 511)))]
        elif c < 100 and c % 2 == 0:
            # 4.5 times each sample, an exact half
            reads = [(c, -512, 0)]
        elif c < 100:
            # minus 1/16 of 2, 6, 10 and 14: -0.5, -1.5, -2.5 and -3.5
            reads = [(c + 20, 256, 0), (c, 0, 0)]
        else:
            reads = [own_entry(random, c, 20)]
        neighbours.append(reads)
    compiled = compile_list(neighbours)
    beats = []
    for window, tag in enumerate(window_tags(random, 2)):
        data = [word if word is not None else raw_channel(random, 30)
                for word in saturate_data(window)]
        beats += window_beats(tag, data)
    return compiled, beats, 0


def good_small(random):
    return compile_list(small_map(random))


def case_good_small(random):
    return good_small(random), plain_windows(random, 1), 0


def edited(compiled, edits):
    rows = [list(row) for row in compiled.rows]
    for r, lane, word in edits:
        rows[r][lane] = word
    walk_lead, walk_step = walk_parameters(rows, compiled.sched_len)
    return CompiledList(rows, compiled.sched_len, walk_lead, walk_step)


def with_fields(word, bank=None, row=None, last=None):
    old_bank, old_row, signal, derivative, old_last = decode_entry(word)
    return encode_entry(old_bank if bank is None else bank,
                        old_row if row is None else row, signal, derivative,
                        old_last if last is None else last)


def own_rows(compiled, lane):
    """Row of the own entry of each of the lane's channels, by close index."""
    rows = {}
    k = 0
    for r in range(compiled.sched_len):
        bank, row, _, _, last = decode_entry(compiled.rows[r][lane])
        if bank == lane and row == k:
            rows[k] = r
        k += last
    return rows


def close_rows_of(compiled, lane):
    return [r for r in range(compiled.sched_len) if compiled.rows[r][lane] & 1]


def case_err_conflict(random):
    base = good_small(random)
    edits = []
    for r in range(6, 96, 7):
        # lane 2 names the bank and row of lane 0, sometimes lanes 3 and 4 as well
        bank, row, _, _, _ = decode_entry(base.rows[r][0])
        lanes = (2, 3, 4) if r % 3 == 0 else (2,)
        for lane in lanes:
            edits.append((r, lane, with_fields(base.rows[r][lane], bank, row)))
    for r in range(50, 100, 25):
        bank, row, _, _, _ = decode_entry(base.rows[r + 1][3])
        edits.append((r + 1, 4, with_fields(base.rows[r + 1][4], bank, row)))
    return edited(base, edits), plain_windows(random, 1), 0


def case_err_idle(random):
    base = good_small(random)
    edits = []
    for lane in range(LANES):
        owns = own_rows(base, lane)
        for k in range(lane + 3, 50, 9):
            r = owns[k]
            edits.append((r, lane, with_fields(base.rows[r][lane], bank=7)))
        for r in range(4 * lane + 20, 100, 17):
            if decode_entry(base.rows[r][lane])[0] != 7:
                edits.append((r, lane, with_fields(base.rows[r][lane], bank=7)))
    return edited(base, edits), plain_windows(random, 1), 0


def case_err_missing_own(random):
    base = good_small(random)
    edits = []
    for lane in range(LANES):
        for k, r in own_rows(base, lane).items():
            if (k + lane) % 6 == 0:
                # same bank, next channel of the lane, so no conflict appears
                other = k + 1 if k + 1 < lane_channels(lane) else k - 1
                edits.append((r, lane, with_fields(base.rows[r][lane], row=other)))
    return edited(base, edits), plain_windows(random, 1), 0


def case_err_few_last(random):
    base = good_small(random)
    closes = close_rows_of(base, 2)
    edits = [(closes[k], 2, with_fields(base.rows[closes[k]][2], last=0)) for k in (10, 30)]
    return edited(base, edits), plain_windows(random, 1), 0


def case_err_many_last(random):
    base = good_small(random)
    edits = []
    closes = close_rows_of(base, 3)
    for k in (5, 15, 25):
        r = closes[k] - 1
        edits.append((r, 3, with_fields(base.rows[r][3], last=1)))
    end = close_rows_of(base, 4)[-1]
    for r in range(end + 1, base.sched_len):
        edits.append((r, 4, with_fields(base.rows[r][4], last=1)))
    return edited(base, edits), plain_windows(random, 1), 0


def case_err_order(random):
    # lane 0 closes channels 0 to 75 before lane 1 closes channel 1 in row 40
    rows = [[IDLE] * LANES for _ in range(256)]
    length = 0
    for lane in range(LANES):
        for k in range(lane_channels(lane)):
            if lane == 0:
                first = 2 * k if k < 16 else 41 + 2 * (k - 16)
            elif lane == 1:
                first = 39 if k == 0 else 41 + 2 * (k - 1)
            else:
                first = 39 + 2 * k
            c = k * LANES + lane
            x = c + LANES if c + LANES < CHANNELS else c - LANES
            _, signal, derivative = neighbour_entry(random, x, c)
            rows[first][lane] = encode_entry(lane, x // LANES, signal, derivative)
            _, signal, derivative = own_entry(random, c)
            rows[first + 1][lane] = encode_entry(lane, k, signal, derivative, 1)
            length = max(length, first + 2)
    walk_lead, walk_step = walk_parameters(rows, length)
    return CompiledList(rows, length, walk_lead, walk_step), plain_windows(random, 1), 0


def case_err_bad_bank(random):
    base = good_small(random)
    edits = []
    for lane in range(LANES):
        for r in range(lane * 3 + 1, 100, 11):
            edits.append((r, lane, with_fields(base.rows[r][lane], bank=5 + (r + lane) % 2)))
    return edited(base, edits), plain_windows(random, 1), 0


def case_err_bad_row(random):
    base = good_small(random)
    edits = []
    bad = [(0, 52), (1, 51), (2, 60), (3, 200), (4, 255), (0, 255), (3, 51), (2, 52)]
    for i, (bank, row) in enumerate(bad):
        r = 9 + 11 * i
        lane = i % LANES
        edits.append((r, lane, with_fields(base.rows[r][lane], bank, row)))
    return edited(base, edits), plain_windows(random, 1), 0


def case_err_ahead(random):
    # one beat per row from the first beat: the list reads up to 2.5 channels per row
    base = good_small(random)
    compiled = CompiledList(base.rows, base.sched_len, 1, 16)
    return compiled, plain_windows(random, 1), 1


def bad_word(word, lane, variant):
    # bank codes 5 and 6, or a row past the last channel of the bank
    if variant % 3 < 2:
        return with_fields(word, bank=5 + variant % 3)
    bank = (lane + variant) % LANES
    return with_fields(word, bank, lane_channels(bank) + variant % 40)


def case_err_dense(random):
    # one to five bad entries in half the rows, two to four conflicts in a quarter
    base = good_small(random)
    edits = []
    for r in range(base.sched_len):
        if r % 4 < 2:
            count = 1 + (r // 2) % 5
            first = r % LANES
            for i in range(count):
                lane = (first + i) % LANES
                edits.append((r, lane, bad_word(base.rows[r][lane], lane, r + i)))
        elif r % 4 == 2:
            bank, row, _, _, _ = decode_entry(base.rows[r][0])
            for lane in range(1, 3 + (r // 4) % 3):
                edits.append((r, lane, with_fields(base.rows[r][lane], bank, row)))
    compiled = edited(base, edits)
    beats = plain_windows(random, 1)
    _, counters, _ = run(compiled.rows, compiled.sched_len, compiled.walk_lead,
                         compiled.walk_step, beats)
    require(counters["BAD_ENTRY"] > 64 and counters["BANK_CONFLICT"] > 64,
            "err_dense counts do not pass 64")
    return compiled, beats, 0


def case_err_open_lane(random):
    # lane 4 never closes, so the walk must hold on the credits of lanes 0 to 3 alone
    base = good_small(random)
    edits = [(r, 4, with_fields(base.rows[r][4], last=0)) for r in range(base.sched_len)]
    return edited(base, edits), plain_windows(random, 4), 0


def case_err_release(random):
    # 3 lanes: lanes 0 and 1 never close and lane 2 closes all 85 of its channels,
    # more than its FIFO holds, so the walk stops on credits with the awaited FIFO empty
    lanes = 3
    rows = [[IDLE] * lanes for _ in range(256)]
    for k in range(lane_channels(2, lanes)):
        c = k * lanes + 2
        x = c - 1 if k % 2 == 0 else c + 1
        _, signal, derivative = neighbour_entry(random, x, c)
        rows[2 * k][2] = encode_entry(x % lanes, x // lanes, signal, derivative)
        _, signal, derivative = own_entry(random, c)
        rows[2 * k + 1][2] = encode_entry(2, k, signal, derivative, 1)
    length = 2 * lane_channels(2, lanes)
    walk_lead, walk_step = walk_parameters(rows, length, lanes)
    return CompiledList(rows, length, walk_lead, walk_step), plain_windows(random, 1), 0


def case_err_release_late(random):
    # 3 lanes: lanes 1 and 2 close k 0 to 63 in rows 0 to 63 and fill their FIFOs, so the
    # walk stops on credits and channel 0 is released before lane 0's first close in row
    # 64 issues. That late result is dropped. Lane 0's closes of k 0 and 1 add nothing,
    # so channel 3, which the release can also take, reads zero either way, and k 2 to
    # 85 must come out exact.
    lanes = 3
    rows = [[IDLE] * lanes for _ in range(256)]

    def own_close(row, c):
        _, signal, derivative = own_entry(random, c)
        rows[row][c % lanes] = encode_entry(c % lanes, c // lanes, signal, derivative, 1)

    for k in range(64):
        own_close(k, k * lanes + 1)
        own_close(k, k * lanes + 2)
    for k in range(2):
        rows[64 + k][0] = encode_entry(IDLE_BANK, 0, 0, 0, 1)
    for k in range(2, lane_channels(0, lanes)):
        own_close(64 + k, k * lanes)
    for k in range(64, lane_channels(1, lanes)):
        own_close(86 + k, k * lanes + 1)
        own_close(86 + k, k * lanes + 2)
    return CompiledList(rows, 171, 256, 16), plain_windows(random, 1), 0


def case_framing_early(random):
    tags = window_tags(random, 2)
    beats = window_beats(tags[0], [raw_channel(random) for _ in range(200)])
    beats += window_beats(tags[1], [raw_channel(random) for _ in range(CHANNELS)])
    return good_small(random), beats, 0


def case_framing_late(random):
    tags = window_tags(random, 2)
    beats = window_beats(tags[0], [raw_channel(random) for _ in range(CHANNELS)],
                         beats=300, random=random)
    beats += window_beats(tags[1], [raw_channel(random) for _ in range(CHANNELS)])
    return good_small(random), beats, 0


def case_err_all_bad(random):
    # every entry is bad and closes, so a window adds 1280 to BAD_ENTRY and
    # 1024 to EXTRA_CLOSE, and the bench repeats it past 0xFFFF
    rows = []
    for r in range(256):
        row = []
        for lane in range(LANES):
            signal = random.integer(-512, 511)
            derivative = random.integer(-512, 511)
            word = encode_entry(IDLE_BANK, 0, signal, derivative)
            row.append(with_fields(bad_word(word, lane, r + lane), last=1))
        rows.append(row)
    walk_lead, walk_step = walk_parameters(rows, 256)
    return CompiledList(rows, 256, walk_lead, walk_step), plain_windows(random, 1), 0


def case_tail_paced(random):
    # channel c closes alone in row c, so each result reaches its FIFO as the sequencer awaits it
    compiled = compile_list([[own_entry(random, c)] for c in range(CHANNELS)],
                            close_floor={c: c for c in range(CHANNELS)})
    closing = all(compiled.rows[c][c % LANES] & 1 for c in range(CHANNELS))
    require(compiled.sched_len == 256 and closing, "tail_paced does not close channel c in row c")
    return compiled, plain_windows(random, 2), 0


def case_err_lane_first(random):
    # lane 1 closes all of its channels in rows 0 to 50, before any other lane closes
    rows = [[IDLE] * LANES for _ in range(256)]
    for lane in range(LANES):
        first = 0 if lane == 1 else lane_channels(1)
        for k in range(lane_channels(lane)):
            _, signal, derivative = own_entry(random, k * LANES + lane)
            rows[first + k][lane] = encode_entry(lane, k, signal, derivative, 1)
    length = lane_channels(1) + lane_channels(0)
    walk_lead, walk_step = walk_parameters(rows, length)
    return CompiledList(rows, length, walk_lead, walk_step), plain_windows(random, 5), 0


def case_slot_reuse(random):
    # channels 0 to 254 close in rows 0 to 50 and channel 255 alone in row 255,
    # and every full window is followed by four windows of one beat
    rows = [[IDLE] * LANES for _ in range(256)]
    for c in range(CHANNELS):
        _, signal, derivative = own_entry(random, c)
        r = c // LANES if c < CHANNELS - 1 else 255
        rows[r][c % LANES] = encode_entry(c % LANES, c // LANES, signal, derivative, 1)
    walk_lead, walk_step = walk_parameters(rows, 256)
    beats = []
    for w, tag in enumerate(window_tags(random, 20)):
        length = CHANNELS if w % 5 == 0 else 1
        beats += window_beats(tag, [raw_channel(random) for _ in range(length)])
    return CompiledList(rows, 256, walk_lead, walk_step), beats, 0


# saturation: channels that read their own sample several times, with gains
# beyond the 16-bit range at full scale and results of exactly the limits
CLAMP_HIGH = [(-512, 0)] * 9
CLAMP_LOW = [(511, 0)] * 25


def split_gain(total, count):
    """count signal coefficients from -512 to 511 that add up to total."""
    share = [total // count] * count
    for i in range(total % count):
        share[i] += 1
    require(all(-512 <= value <= 511 for value in share), f"gain {total} does not fit {count} entries")
    return [(value, 0) for value in share]


def limit_channel(target, count):
    """Entries and a sample for which all four results equal target, with the
    pre-sample equal to the samples so that no derivative term acts."""
    for sample in range(4095, 2000, -1):
        for gain in range(-count * 512, count * 511 + 1):
            if ((4096 - gain) * sample + 512) >> 10 == target:
                return split_gain(gain, count), sample
    raise ListError(f"no sample reaches {target}")


def saturated_list(random, lanes):
    """Channel k of each lane: 0 and the last clamp high at full scale, 1
    clamps low, 2 and 3 give exactly 32767 and -32768, the rest are plain.
    Channels close in channel order, and all but the plain ones each in a row
    of its own."""
    high_entries, high_sample = limit_channel(32767, len(CLAMP_HIGH))
    low_entries, low_sample = limit_channel(-32768, len(CLAMP_LOW))
    rows = [[IDLE] * lanes for _ in range(256)]
    free = [0] * lanes
    latest = -1
    for c in range(CHANNELS):
        lane, k = c % lanes, c // lanes
        last = k == lane_channels(lane, lanes) - 1
        entries = {0: CLAMP_HIGH, 1: CLAMP_LOW, 2: high_entries, 3: low_entries}.get(k)
        if last:
            entries = CLAMP_HIGH
        elif entries is None:
            entries = [own_entry(random, c)[1:]]
        close = max(free[lane] + len(entries) - 1, latest + int(k < 4 or last))
        for i, (signal, derivative) in enumerate(entries):
            r = close - len(entries) + 1 + i
            rows[r][lane] = encode_entry(lane, k, signal, derivative, int(r == close))
        free[lane] = close + 1
        latest = close
    walk_lead, walk_step = walk_parameters(rows, latest + 1, lanes)
    return CompiledList(rows, latest + 1, walk_lead, walk_step), high_sample, low_sample


def saturated_window(random, lanes, tag, high, low, limits):
    """One window. high and low are the lanes whose clamping channels get
    full-scale samples, limits the samples of the limit channels or None.
    Channel 0 clamps in all four samples, channel 1 in sample (lane + 1) % 4
    alone and the last channel in sample lane % 4 alone. The last one's result
    stays in the lane while the lane is idle."""
    full = pack_raw([FULL_SCALE] * 4, FULL_SCALE, 0)
    data = []
    for c in range(CHANNELS):
        lane, k = c % lanes, c // lanes
        last = k == lane_channels(lane, lanes) - 1
        if (last and lane in high) or (k == 1 and lane in low):
            pedestal = 200 + random.integer(-10, 10)
            clamped = lane % 4 if last else (lane + 1) % 4
            samples = [FULL_SCALE if j == clamped else pedestal for j in range(4)]
            data.append(pack_raw(samples, pedestal, 0))
        elif last:
            data.append(raw_channel(random, 0))
        elif k == 0 and lane in high:
            data.append(full)
        elif k in (2, 3) and limits:
            sample = limits[k - 2]
            data.append(pack_raw([sample] * 4, sample, random.below(16)))
        elif k < 4:
            data.append(raw_channel(random, 0))
        else:
            data.append(raw_channel(random))
    return window_beats(tag, data)


def saturated_masks(compiled, beats, lanes):
    return [correct_window(compiled.rows, compiled.sched_len, compiled.walk_lead,
                           compiled.walk_step, window["data"], lanes)[1]["SATURATED"]
            for window in frame(beats)]


def case_saturated(random):
    # windows: high clamps in the even lanes, low clamps in the odd lanes, the
    # same swapped, then only results at the limits
    compiled, high_sample, low_sample = saturated_list(random, LANES)
    even = {0, 2, 4}
    odd = {1, 3}
    plan = [(even, set(), None), (set(), odd, None), (odd, set(), None), (set(), even, None),
            (set(), set(), (high_sample, low_sample))]
    beats = []
    for (high, low, limits), tag in zip(plan, window_tags(random, len(plan))):
        beats += saturated_window(random, LANES, tag, high, low, limits)
    require(saturated_masks(compiled, beats, LANES) == [0b10101, 0b01010, 0b01010, 0b10101, 0],
            "saturated does not set the planned lanes")
    return compiled, beats, 0


def case_clamp_lanes3(random):
    # 3 lanes, every clamp and both limits in one window
    lanes = 3
    compiled, high_sample, low_sample = saturated_list(random, lanes)
    every = set(range(lanes))
    beats = saturated_window(random, lanes, window_tags(random, 1)[0], every, every,
                             (high_sample, low_sample))
    require(saturated_masks(compiled, beats, lanes) == [0b111], "clamp_lanes3 does not set every lane")
    return compiled, beats, 0


def own_close_list(random, close_row):
    """Own entries alone, channel c closing in row close_row(c)."""
    rows = [[IDLE] * LANES for _ in range(256)]
    for c in range(CHANNELS):
        _, signal, derivative = own_entry(random, c)
        rows[close_row(c)][c % LANES] = encode_entry(c % LANES, c // LANES, signal, derivative, 1)
    return rows


def case_close_early(random):
    # lane l closes its channel k in row k, as soon as the walk can read it, with a
    # short lead and the largest step, so later windows start emitting before their
    # first results are in the FIFOs
    rows = own_close_list(random, lambda c: c // LANES)
    return CompiledList(rows, 256, 30, 255), plain_windows(random, 4), 0


def case_close_late(random):
    # channels 0 to 254 close two a row in rows 0 to 127 and channel 255 alone in row 255
    rows = own_close_list(random, lambda c: c // 2 if c < CHANNELS - 1 else 255)
    walk_lead, walk_step = walk_parameters(rows, 256)
    return CompiledList(rows, 256, walk_lead, walk_step), plain_windows(random, 1), 0


def case_window_alias(random):
    # channel c closes alone in row c. Window B has one beat and runs with SCHED_LEN 1,
    # the others are full and run with 256
    rows = own_close_list(random, lambda c: c)
    tags = window_tags(random, 4)
    beats = []
    lengths = []
    for w, tag in enumerate(tags):
        count = 1 if w == 1 else CHANNELS
        beats += window_beats(tag, [raw_channel(random) for _ in range(count)])
        lengths.append((1 if w == 1 else 256, count))
    return CompiledList(rows, 256, 256, 16), beats, 0, lengths


CASES = [
    ("workload_even", case_workload_even),
    ("workload_uneven", case_workload_uneven),
    ("workload_late", case_workload_late),
    ("tail_short", case_tail_short),
    ("tail_latest", case_tail_latest),
    ("random_1", case_random),
    ("random_2", case_random),
    ("random_3", case_random),
    ("saturate", case_saturate),
    ("good_small", case_good_small),
    ("err_conflict", case_err_conflict),
    ("err_idle", case_err_idle),
    ("err_missing_own", case_err_missing_own),
    ("err_few_last", case_err_few_last),
    ("err_many_last", case_err_many_last),
    ("err_order", case_err_order),
    ("err_bad_bank", case_err_bad_bank),
    ("err_bad_row", case_err_bad_row),
    ("err_ahead", case_err_ahead),
    ("framing_early", case_framing_early),
    ("framing_late", case_framing_late),
    ("err_dense", case_err_dense),
    ("err_open_lane", case_err_open_lane),
    ("err_release", case_err_release),
    ("err_all_bad", case_err_all_bad),
    ("err_lane_first", case_err_lane_first),
    ("slot_reuse", case_slot_reuse),
    ("tail_paced", case_tail_paced),
    ("saturated", case_saturated),
    ("clamp_lanes3", case_clamp_lanes3),
    ("close_early", case_close_early),
    ("close_late", case_close_late),
    ("window_alias", case_window_alias),
    ("err_release_late", case_err_release_late),
]
SUFFIXES = (".list.hex", ".raw.hex", ".exp.hex", ".cfg.hex")
CLAMP_SUFFIX = ".clamp.hex"

# cases whose lists are written for another number of lanes
CASE_LANES = {"err_release": 3, "clamp_lanes3": 3, "err_release_late": 3}


def run_windows(compiled, beats, lanes, lengths):
    """The model on each run of beats with its own SCHED_LEN, counters added."""
    output = []
    counters = dict.fromkeys(COUNTERS, 0)
    counters["SATURATED"] = 0
    timing = False
    first = 0
    for sched_len, count in lengths:
        part, part_counters, part_timing = run(compiled.rows, sched_len, compiled.walk_lead,
                                               compiled.walk_step, beats[first:first + count], lanes)
        output += part
        for counter in COUNTERS:
            counters[counter] += part_counters[counter]
        counters["SATURATED"] |= part_counters["SATURATED"]
        timing |= part_timing
        first += count
    return output, counters, timing


def write_case(directory, name, compiled, beats, flags, lanes=LANES, lengths=None):
    if lengths is None:
        lengths = [(compiled.sched_len, len(beats))]
    output, counters, timing = run_windows(compiled, beats, lanes, lengths)
    if timing != bool(flags & 1):
        raise ListError(f"{name}: reads ahead of the window do not match its flags")
    windows = sum(beat[0] for beat in output)
    config = [compiled.sched_len, compiled.walk_lead, compiled.walk_step,
              len(beats), len(output), windows]
    config += [counters[counter] for counter in COUNTERS] + [flags, 0, 0]

    prefix = os.path.join(directory, name)
    write_hex(prefix + ".list.hex", compiled.words(), 8)
    write_hex(prefix + ".raw.hex", [pack_beat(*beat) for beat in beats], 21)
    write_hex(prefix + ".exp.hex", [pack_beat(*beat[:3]) for beat in output], 21)
    write_hex(prefix + ".cfg.hex", config, 8)
    # clamp flags beside the beats, only for a case in which a result clamps
    if any(beat[3] for beat in output):
        write_hex(prefix + CLAMP_SUFFIX, [beat[3] for beat in output], 1)
    return config


def make_all(directory, verbose=False):
    for number, (name, build) in enumerate(CASES):
        # one fixed seed per case
        built = build(RandomSource(0x5854430000 + number))
        compiled, beats, flags = built[:3]
        lanes = CASE_LANES.get(name, LANES)
        config = write_case(directory, name, compiled, beats, flags, lanes, *built[3:])
        if verbose:
            rules = sorted({rule for rule, _ in check_list(compiled.rows, compiled.sched_len, lanes)})
            counters = " ".join(f"{counter}={value}" for counter, value
                                in zip(COUNTERS, config[6:13]) if value)
            print(f"{name:16} SCHED_LEN {config[0]:3} WALK_LEAD {config[1]:3} "
                  f"WALK_STEP {config[2]:3} windows {config[5]:2} "
                  f"list {','.join(rules) or 'valid'} {counters}")


def check(directory):
    failures = []
    with tempfile.TemporaryDirectory() as fresh:
        make_all(fresh)
        expected = sorted(file for file in os.listdir(fresh) if file.endswith(".hex"))
        for file in expected:
            committed = os.path.join(directory, file)
            if not os.path.exists(committed):
                failures.append(f"{file}: missing")
            elif not filecmp.cmp(committed, os.path.join(fresh, file), shallow=False):
                failures.append(f"{file}: differs from the generator's output")
        for file in sorted(os.listdir(directory)):
            if file.endswith(".hex") and file not in expected:
                failures.append(f"{file}: not made by the generator")
    for failure in failures:
        print(failure)
    print(f"{len(expected) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases.")
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    arguments = parser.parse_args()
    if arguments.check:
        return check(arguments.out)
    os.makedirs(arguments.out, exist_ok=True)
    make_all(arguments.out, verbose=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
