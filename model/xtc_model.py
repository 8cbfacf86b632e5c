#!/usr/bin/env python3
import sys

LANES = 5
CHANNELS = 256
ROWS = 256
IDLE_BANK = 7
COUNTER_MAX = 0xFFFF
COUNTERS = ("EARLY_LAST", "LATE_LAST", "BANK_CONFLICT", "BAD_ENTRY",
            "READ_AHEAD", "EXTRA_CLOSE", "ZERO_FILL")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# list entry fields
def encode_entry(bank, row, signal=0, derivative=0, last=0):
    return (bank << 29 | row << 21 | (signal & 0x3FF) << 11
            | (derivative & 0x3FF) << 1 | last)


def decode_entry(word):
    return (word >> 29 & 7, word >> 21 & 0xFF, signed(word >> 11, 10),
            signed(word >> 1, 10), word & 1)


IDLE = encode_entry(IDLE_BANK, 0)


def lane_channels(lane, lanes=LANES):
    return (CHANNELS - 1 - lane) // lanes + 1


def entry_channel(bank, row, lanes=LANES):
    # None for idle and bad entries
    if bank == IDLE_BANK or bank >= lanes:
        return None
    channel = row * lanes + bank
    return channel if channel < CHANNELS else None


def walk_threshold(row, walk_lead, walk_step):
    return min(CHANNELS, walk_lead + row * walk_step // 16)


# raw beat fields
def pack_raw(samples, pre_sample, status):
    data = pre_sample << 48 | status << 60
    for j, sample in enumerate(samples):
        data |= sample << 12 * j
    return data


def unpack_raw(data):
    return [data >> 12 * j & 0xFFF for j in range(4)], data >> 48 & 0xFFF


# stream beats of the case files: {2'b00, clamped, last, tag, data}
def pack_beat(last, tag, data, clamped=0):
    return clamped << 81 | last << 80 | tag << 64 | data


def unpack_beat(word):
    return word >> 80 & 1, word >> 64 & 0xFFFF, word & (1 << 64) - 1


def frame(beats):
    windows = []
    window = None
    dropping = False
    for last, tag, data in beats:
        if dropping:
            dropping = not last
            continue
        if window is None:
            window = {"tag": tag, "data": [], "early": False, "late": False}
        window["data"].append(data)
        count = len(window["data"])
        if last and count < CHANNELS:
            window["early"] = True
        elif count == CHANNELS:
            window["late"] = dropping = not last
        else:
            continue
        windows.append(window)
        window = None
    if window is not None or dropping:
        raise ValueError("raw stream ends inside a window")
    return windows


def products(data, signal, derivative):
    samples, previous = unpack_raw(data)
    result = []
    for sample in samples:
        result.append(sample * signal + (sample - previous) * derivative)
        previous = sample
    return result


def rounded(own, accumulator):
    return [(own[j] * 4096 - accumulator[j] + 512) >> 10 for j in range(4)]


def corrected(own, accumulator):
    word = 0
    for j, value in enumerate(rounded(own, accumulator)):
        value = max(-32768, min(32767, value))
        word |= (value & 0xFFFF) << 16 * j
    return word


def clamped(own, accumulator):
    return any(value > 32767 or value < -32768 for value in rounded(own, accumulator))


def correct_window(rows, sched_len, walk_lead, walk_step, data, lanes=LANES):
    """One window through the walk. Returns the 256 corrected words with
    their clamp flags, the window's counters and SATURATED, and whether any
    read depends on timing."""
    count = dict.fromkeys(COUNTERS, 0)
    count["SATURATED"] = 0
    timing = False
    written = len(data)
    close_index = [0] * lanes
    accumulator = [[0] * 4 for _ in range(lanes)]
    own = [[0] * 4 for _ in range(lanes)]
    results = {}

    for r in range(sched_len):
        threshold = walk_threshold(r, walk_lead, walk_step)
        served = set()
        for lane in range(lanes):
            bank, row, signal, derivative, last = decode_entry(rows[r][lane])
            channel = entry_channel(bank, row, lanes)
            operand = None

            # classification
            if bank == IDLE_BANK:
                pass
            elif channel is None:
                count["BAD_ENTRY"] += 1
            elif bank in served:
                count["BANK_CONFLICT"] += 1
            else:
                served.add(bank)
                if threshold > written:
                    # the row waits for the early close
                    operand = data[channel] if channel < written else 0
                elif channel < threshold:
                    operand = data[channel]
                else:
                    # taken as issued on the threshold itself, the earliest case
                    timing = True
                    count["READ_AHEAD"] += 1
                    operand = 0

            # accumulation and own capture
            if operand is not None:
                for j, p in enumerate(products(operand, signal, derivative)):
                    accumulator[lane][j] = signed(accumulator[lane][j] + p, 32)
                if bank == lane and row == close_index[lane]:
                    own[lane] = unpack_raw(operand)[0]

            # close
            if last:
                k = close_index[lane]
                if k < lane_channels(lane, lanes):
                    clamp = clamped(own[lane], accumulator[lane])
                    results[k * lanes + lane] = (corrected(own[lane], accumulator[lane]), int(clamp))
                    count["SATURATED"] |= clamp << lane
                else:
                    count["EXTRA_CLOSE"] += 1
                close_index[lane] = k + 1
                accumulator[lane] = [0] * 4
                own[lane] = [0] * 4

    words = []
    for channel in range(CHANNELS):
        if channel not in results:
            count["ZERO_FILL"] += 1
        words.append(results.get(channel, (0, 0)))
    return words, count, timing


def run(rows, sched_len, walk_lead, walk_step, beats, lanes=LANES):
    """Corrected beats (last, tag, data, clamped), counters with SATURATED
    and the timing flag for a raw stream of (last, tag, data) beats."""
    output = []
    counters = dict.fromkeys(COUNTERS, 0)
    counters["SATURATED"] = 0
    timing = False
    for window in frame(beats):
        words, count, window_timing = correct_window(
            rows, sched_len, walk_lead, walk_step, window["data"], lanes)
        count["EARLY_LAST"] = int(window["early"])
        count["LATE_LAST"] = int(window["late"])
        for name in COUNTERS:
            counters[name] = min(COUNTER_MAX, counters[name] + count[name])
        counters["SATURATED"] |= count["SATURATED"]
        timing |= window_timing
        for channel, (word, clamp) in enumerate(words):
            output.append((int(channel == CHANNELS - 1), window["tag"], word, clamp))
    return output, counters, timing


# case files
def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as stream:
        for value in values:
            stream.write(f"{value:0{digits}x}\n")


def list_rows(words, lanes=LANES):
    return [words[row * 8:row * 8 + lanes] for row in range(ROWS)]


def main(arguments):
    if len(arguments) != 1:
        print("usage: xtc_model.py CASE_PREFIX", file=sys.stderr)
        return 2
    prefix = arguments[0]
    rows = list_rows(read_hex(prefix + ".list.hex"))
    config = read_hex(prefix + ".cfg.hex")
    beats = [unpack_beat(word) for word in read_hex(prefix + ".raw.hex")]
    output, counters, timing = run(rows, config[0], config[1], config[2], beats)
    for beat in output:
        print(f"{pack_beat(*beat):021x}")
    for name in COUNTERS:
        print(f"{name} {counters[name]}", file=sys.stderr)
    print(f"SATURATED {counters['SATURATED']:#x}", file=sys.stderr)
    if timing:
        print("timing dependent: reads ahead of the window", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
