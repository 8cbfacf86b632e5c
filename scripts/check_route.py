#!/usr/bin/env python3
import argparse
import re
import sys


# the flow's corners under the names that sign-off and signoff/pending use
SIGNOFF_CORNERS = {'slow': 'slow_1p08V_125C', 'fast': 'fast_1p32V_m40C'}


def pending_keys(path):
    keys = []
    try:
        with open(path) as file:
            for line in file:
                line = line.strip()
                if line and not line.startswith('#'):
                    keys.append(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('summary')
    parser.add_argument('--pending', default='signoff/pending')
    parser.add_argument('--name', default='xtc', help='sign-off configuration whose pending rows apply')
    args = parser.parse_args()

    try:
        text = open(args.summary).read()
    except OSError as error:
        print(f'ROUTE FAIL: {error}')
        return 1

    problems = []
    found = {'violations': None, 'antenna': None, 'slack': 0}

    # only the last round of the routed repair counts
    rounds = list(re.finditer(r'^round (\d+) edits:', text, re.MULTILINE))
    if rounds:
        print(f'judging round {rounds[-1].group(1)} of {len(rounds)}')
        text = text[rounds[-1].start():]

    for match in re.finditer(r'detailed route: (\d+) violations', text):
        found['violations'] = int(match.group(1))
    for match in re.finditer(r'detailed route: (\d+) antenna violations', text):
        found['antenna'] = int(match.group(1))
    slacks = re.findall(r'extracted (\w+)\s+(max|min)\s+worst slack (-?[\d.]+) ns', text)
    found['slack'] = len(slacks)

    if found['violations'] is None or found['antenna'] is None or len(slacks) != 4:
        print('ROUTE FAIL: the summary lacks the router, antenna or four slack lines')
        return 1

    print(f"router violations {found['violations']}, antenna violations {found['antenna']}")
    if found['violations']:
        problems.append(f"{found['violations']} router violations")
    if found['antenna']:
        problems.append(f"{found['antenna']} antenna violations")

    listed = pending_keys(args.pending)
    for corner, delay, value in slacks:
        slack = float(value)
        kind = 'setup' if delay == 'max' else 'hold'
        print(f'{corner} {kind} worst slack {slack:.3f} ns')
        if slack < 0:
            # the sign-off key lists a miss in sign-off's own extraction, and
            # route_setup or route_hold one in the flow's extraction alone
            item = f'{args.name}:slack:{kind}/func/{SIGNOFF_CORNERS.get(corner, corner)}'
            covered = any(re.fullmatch(key.replace('*', '.*'), item)
                          or key in (f'{args.name}:slack', f'{args.name}:*', f'route_{kind}') for key in listed)
            if covered:
                print(f'  listed in {args.pending}')
            else:
                problems.append(f'{corner} {kind} slack {slack:.3f} ns is not listed as pending')

    if problems:
        print('ROUTE FAIL: ' + '; '.join(problems))
        return 1
    print('ROUTE PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
