#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from xtc_model import (CHANNELS, IDLE, IDLE_BANK, LANES, ROWS, decode_entry,
                       encode_entry, entry_channel, lane_channels, list_rows,
                       read_hex)


class ListError(Exception):
    pass


class CompiledList:
    def __init__(self, rows, sched_len, walk_lead, walk_step):
        self.rows = rows
        self.sched_len = sched_len
        self.walk_lead = walk_lead
        self.walk_step = walk_step

    def words(self):
        # file order: row * 8 + lane, lanes past LANES unused
        words = []
        for row in self.rows:
            words += row + [0] * (8 - len(row))
        return words


def close_rows(neighbours, lanes, close_floor):
    close = []
    previous = [-1] * lanes
    for channel in range(CHANNELS):
        lane = channel % lanes
        if not neighbours[channel]:
            raise ListError(f"channel {channel} has no entry")
        row = previous[lane] + len(neighbours[channel])
        if channel:
            row = max(row, close[-1])
        row = max(row, close_floor.get(channel, 0))
        close.append(row)
        previous[lane] = row
    return close


def lane_options(lane_state, span, r, lane, finished):
    """Banks the lane may read in row r, in preference order, with None where
    it may stay idle. The own bank is kept for the close where possible,
    because lanes closing in one row then name distinct banks."""
    if finished:
        return [None]
    start, end = span
    remaining = sum(len(entries) for entries in lane_state)
    banks = [bank for bank, entries in enumerate(lane_state) if entries]
    if r == end:
        return sorted(banks, key=lambda bank: (bank != lane, -len(lane_state[bank])))
    if remaining == 1:
        return [None]
    banks.sort(key=lambda bank: (-len(lane_state[bank]), lane_state[bank][0]))
    reserved = [bank for bank in banks if bank == lane and len(lane_state[bank]) == 1]
    banks = [bank for bank in banks if bank not in reserved]
    idle = [None] if remaining < end - r + 1 else []
    return banks + idle + reserved


def assignments(options):
    chosen = [None] * len(options)
    used = set()

    def extend(lane):
        if lane == len(options):
            yield tuple(chosen)
            return
        for bank in options[lane]:
            if bank in used:
                continue
            chosen[lane] = bank
            if bank is not None:
                used.add(bank)
            yield from extend(lane + 1)
            used.discard(bank)

    return extend(0)


def schedule(spans, queues, length, lanes, limit):
    """Row by row search with backtracking. spans[lane] lists each channel's
    (first row, close row), queues[lane] the matching entries as one tuple
    of entry numbers per bank. Returns the grid of entry numbers, or the
    deepest row reached when the search gives up."""
    def state_after(state, banks, r):
        position, pending = state
        position, pending = list(position), list(pending)
        placed = []
        for lane, bank in enumerate(banks):
            if bank is None:
                placed.append(-1)
                continue
            lane_state = list(pending[lane])
            placed.append(lane_state[bank][0])
            lane_state[bank] = lane_state[bank][1:]
            pending[lane] = tuple(lane_state)
            if spans[lane][position[lane]][1] == r:
                position[lane] += 1
                if position[lane] < len(spans[lane]):
                    pending[lane] = queues[lane][position[lane]]
        return (tuple(position), tuple(pending)), placed

    def choices(state, r):
        position, pending = state
        options = []
        for lane in range(lanes):
            finished = position[lane] == len(spans[lane])
            span = None if finished else spans[lane][position[lane]]
            options.append(lane_options(pending[lane], span, r, lane, finished))
        return assignments(options)

    first = (tuple([0] * lanes), tuple(queues[lane][0] for lane in range(lanes)))
    stack = [(first, choices(first, 0))]
    grid = []
    deepest = 0
    for _ in range(limit):
        r = len(stack) - 1
        state, options = stack[-1]
        banks = next(options, None)
        if banks is None:
            stack.pop()
            if not stack:
                return deepest
            continue
        following, placed = state_after(state, banks, r)
        del grid[r:]
        grid.append(placed)
        if r + 1 == length:
            return grid
        deepest = max(deepest, r + 1)
        stack.append((following, choices(following, r + 1)))
    return deepest


def compile_list(neighbours, lanes=LANES, close_floor=None, limit=4000):
    """neighbours[c] is the list of (channel, signal, derivative) that channel
    c accumulates, its own channel included, in the preferred read order."""
    floor = dict(close_floor or {})

    for _ in range(64):
        close = close_rows(neighbours, lanes, floor)
        length = close[-1] + 1
        if length > ROWS:
            raise ListError(f"list needs {length} rows, more than {ROWS}")

        entries = []
        spans = [[] for _ in range(lanes)]
        queues = [[] for _ in range(lanes)]
        previous = [-1] * lanes
        for channel in range(CHANNELS):
            lane = channel % lanes
            spans[lane].append((previous[lane] + 1, close[channel]))
            previous[lane] = close[channel]
            by_bank = [[] for _ in range(lanes)]
            for item in neighbours[channel]:
                by_bank[item[0] % lanes].append(len(entries))
                entries.append(item)
            queues[lane].append(tuple(tuple(entries) for entries in by_bank))

        grid = schedule(spans, queues, length, lanes, limit)
        if not isinstance(grid, int):
            break
        # give the span that covers the row where the search stopped one row more
        channel = min(c for c in range(CHANNELS) if close[c] >= grid)
        floor[channel] = close[channel] + 1
    else:
        raise ListError("no conflict-free schedule found")

    rows = []
    for r in range(length):
        row = []
        for lane in range(lanes):
            entry = grid[r][lane]
            if entry < 0:
                row.append(IDLE)
                continue
            channel, signal, derivative = entries[entry]
            last = int(r in close[lane::lanes])
            row.append(encode_entry(channel % lanes, channel // lanes,
                                    signal, derivative, last))
        rows.append(row)
    rows += [[IDLE] * lanes for _ in range(ROWS - length)]
    walk_lead, walk_step = walk_parameters(rows, length, lanes)
    return CompiledList(rows, length, walk_lead, walk_step)


def walk_parameters(rows, sched_len, lanes=LANES):
    """WALK_STEP from the list length, then the smallest WALK_LEAD for which
    no row reads a channel at or past its walk threshold."""
    walk_step = min(255, -(-16 * CHANNELS // sched_len))
    walk_lead = 0
    for r in range(sched_len):
        for word in rows[r][:lanes]:
            bank, row, _, _, _ = decode_entry(word)
            channel = entry_channel(bank, row, lanes)
            if channel is not None:
                walk_lead = max(walk_lead, channel + 1 - r * walk_step // 16)
    return min(walk_lead, CHANNELS), walk_step


def check_list(rows, sched_len, lanes=LANES):
    """Problems found as (rule, text). The three list rules are length,
    conflict and order. Bad entries and close counts are reported as well,
    because the block counts them."""
    problems = []

    # rule 1: length
    if not 1 <= sched_len <= ROWS:
        problems.append(("length", f"SCHED_LEN {sched_len} outside 1 to {ROWS}"))
    for r in range(max(sched_len, 0), ROWS):
        if any(decode_entry(word)[0] != IDLE_BANK or word & 1 for word in rows[r][:lanes]):
            problems.append(("length", f"row {r} holds entries past SCHED_LEN {sched_len}"))
            break
    walked = rows[:min(max(sched_len, 0), ROWS)]

    # rule 2: bank conflicts
    for r, row in enumerate(walked):
        named = {}
        for lane, word in enumerate(row[:lanes]):
            bank, entry_row, _, _, _ = decode_entry(word)
            if entry_channel(bank, entry_row, lanes) is None:
                if bank != IDLE_BANK:
                    problems.append(("entry", f"row {r} lane {lane}: bank {bank} row {entry_row} names no channel"))
                continue
            if bank in named:
                problems.append(("conflict", f"row {r}: lanes {named[bank]} and {lane} name bank {bank}"))
            else:
                named[bank] = lane

    # rule 3: close order
    close_row = {}
    for lane in range(lanes):
        k = 0
        for r, row in enumerate(walked):
            if row[lane] & 1:
                if k < lane_channels(lane, lanes):
                    close_row[k * lanes + lane] = r
                k += 1
        if k != lane_channels(lane, lanes):
            problems.append(("closes", f"lane {lane} closes {k} times for {lane_channels(lane, lanes)} channels"))
    latest = -1
    for channel in sorted(close_row):
        if close_row[channel] < latest:
            problems.append(("order", f"channel {channel} closes in row {close_row[channel]}, after a lower channel closed in row {latest}"))
        latest = max(latest, close_row[channel])
    return problems


def main(arguments):
    if len(arguments) != 2 or arguments[0] != "check":
        print("usage: list_compiler.py check CASE_PREFIX", file=sys.stderr)
        return 2
    prefix = arguments[1]
    rows = list_rows(read_hex(prefix + ".list.hex"))
    sched_len = read_hex(prefix + ".cfg.hex")[0]
    problems = check_list(rows, sched_len)
    for rule, text in problems:
        print(f"{rule}: {text}")
    print("list fails" if problems else "list passes")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
