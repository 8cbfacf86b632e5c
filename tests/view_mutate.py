#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a bad copy of a hand-off view.")
parser.add_argument("kind", choices=["moved_pin", "missing_pin", "blocked_channel", "changed_arc", "unparsed_line",
                                     "swapped_scan", "moved_spare", "marked_spare"])
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

with open(arguments.source) as file:
    text = file.read()


def replace_once(pattern, replacement, flags=0):
    global text
    text, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"view_mutate: {arguments.kind}: pattern not found in {arguments.source}")


def shift(match):
    numbers = [float(value) for value in match.group(2).split()]
    numbers[0] += 0.48
    numbers[2] += 0.48
    return match.group(1) + " ".join(f"{value:g}" for value in numbers)


if arguments.kind == "moved_pin":
    # raw_data[0] one Metal4 track to the east
    replace_once(r"(  PIN raw_data\[0\]\n(?:(?!  END ).*\n)*?\s*RECT\s+)([-\d. ]+\d)", shift)
elif arguments.kind == "missing_pin":
    replace_once(r"  PIN cor_valid\n(?:.*\n)*?  END cor_valid\n", "")
elif arguments.kind == "blocked_channel":
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text)
    replace_once(r"\n  OBS\n", f"\n  OBS\n    LAYER Metal4 ;\n      RECT 0 0 {size.group(1)} {size.group(2)} ;\n")
elif arguments.kind == "changed_arc":
    # the setup table of raw_valid 0.1 ns later throughout
    start = text.index('pin("raw_valid")')
    setup = text.index("timing_type : setup_rising", start)
    table = text.index("rise_constraint", setup)
    values = text.index("values(", table)
    end = text.index(");", values)
    later = re.sub(r"-?\d+\.?\d*", lambda number: f"{float(number.group(0)) + 0.1:.5f}", text[values + 7:end])
    text = text[:values + 7] + later + text[end:]
elif arguments.kind == "swapped_scan":
    # positions 5 and 6 of chain 0 change places
    replace_once(r"\n0,5,([^,\n]+),([^\n]+)\n0,6,([^,\n]+),", r"\n0,5,\3,\2\n0,6,\1,")
elif arguments.kind == "moved_spare":
    # the first spare cell of the list 10 um further east
    replace_once(r"\n(\d+),(spare_[^,]+),([^,]+),(-?[\d.]+),",
                 lambda match: f"\n{match.group(1)},{match.group(2)},{match.group(3)},{float(match.group(4)) + 10:.3f},")
elif arguments.kind == "marked_spare":
    # the first unused spare cell of the list marked as in use
    replace_once(r"\n(\d+,spare_[^\n]*,)\n", r"\n\1made_up_net\n")
elif arguments.kind == "unparsed_line":
    replace_once(r"(\n  cell \(\"xtc\"\) \{\n)", r"\1    area ~ 12 ;\n")

with open(arguments.target, "w") as file:
    file.write(text)
