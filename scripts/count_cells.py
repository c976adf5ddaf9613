#!/usr/bin/env python3
# Placed cells by origin

import argparse
import collections
import re
import sys

# Instance name prefixes that the flow's steps give the cells they add
ORIGINS = [
    ("rebuffer", "setup repair buffers and inverters"),
    ("remap", "setup repair, rebuilt logic"),
    ("hold", "hold repair buffers"),
    ("load", "slew, load and fanout repair buffers"),
    ("clkbuf", "clock tree buffers"),
    ("clock", "clock tree buffers at the root"),
    ("input", "input port buffers"),
    ("output", "output port buffers"),
    ("scan", "scan enable buffers"),
    ("PHY", "tap cells and end caps"),
    ("TAP", "tap cells and end caps"),
    ("FILLER", "fill and decap cells"),
]


def origin_of(instance, master):
    leaf = instance.split("/")[-1].replace("\\", "")
    for prefix, origin in ORIGINS:
        if leaf.startswith(prefix):
            return origin
    if master.startswith(("fakeram", "irc_tile")):
        return "macros and tiles"
    return "synthesis"


def main():
    parser = argparse.ArgumentParser(description="Count a layout's cells by the step that added them")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    # Read the components section
    counts = collections.Counter()
    inside = False
    seen = 0
    with open(arguments.def_file) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                counts[origin_of(fields[1], fields[2])] += 1
                seen += 1
    if not seen:
        print(f"count_cells: no components read from {arguments.def_file}")
        sys.exit(1)

    # Print the table, cells other than fill and taps first
    print(f"{'origin':45s} {'cells':>8s}")
    placed = 0
    for origin, count in counts.most_common():
        print(f"{origin:45s} {count:8d}")
        if origin not in ("fill and decap cells", "tap cells and end caps", "macros and tiles"):
            placed += count
    print(f"{'logic and repair cells, no fill, taps or macros':45s} {placed:8d}")


if __name__ == "__main__":
    main()
