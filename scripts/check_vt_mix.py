# Threshold voltage mix check

import argparse
import os
import re
import sys

from check_common import Tally, run_main, run_planted

# The specification's Vt mix, per tile and at the top
SLVT_LIMIT_PCT = 28.0
RVT_LIMIT_PCT = 30.0

STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


# Cell masters of a DEF or a netlist

def read_def_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
            elif inside and words[0] == "-" and len(words) >= 3:
                masters.append(words[2])
    return masters


def read_netlist_masters(path):
    masters = []
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters.append(match.group(1))
    return masters


# Count by flavour

def count(masters):
    counts = {"R": 0, "L": 0, "SL": 0}
    left_out = {}
    others = {}
    for master in masters:
        match = STANDARD_CELL.match(master)
        if not match:
            others[master] = others.get(master, 0) + 1
            continue
        kind = next((word for word in LEFT_OUT if match.group(1).startswith(word)), None)
        if kind:
            left_out[kind] = left_out.get(kind, 0) + 1
            continue
        counts[match.group(2)] += 1
    return counts, left_out, others


def main():
    parser = argparse.ArgumentParser(description="Check the share of SLVT and RVT cells of a level")
    parser.add_argument("--level", action="append", default=[], metavar="NAME=FILE",
                        help="a level and its placed or routed DEF, or its netlist (.v)")
    parser.add_argument("--fault", choices=("slvt-heavy", "rvt-starved"),
                        help="plant a fault to show that the check fails")
    parser.add_argument("--work", default="build/checks/vt_mix")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--planted", default="", help="faults to plant first, each in a run of its own")
    args = parser.parse_args()

    tally = Tally()
    os.makedirs(args.work, exist_ok=True)

    # Plant the faults first
    if args.planted:
        run_planted(tally, args.planted.split(","), args.work, args.timeout)

    if not args.level:
        tally.expect("levels given", False)
    print(f"counting every standard cell; taps, fill and decap are left out, "
          f"and so are macros (SRAMs, hardened tiles)")
    for entry in args.level:
        name, _, path = entry.partition("=")
        print(f"level {name}: reading {path}")
        if not path or not os.path.exists(path):
            tally.expect(f"{name}: input present", False, path)
            continue
        masters = read_def_masters(path) if path.endswith(".def") else read_netlist_masters(path)

        # Plant a fault
        if args.fault == "slvt-heavy":
            masters += ["INVx1_ASAP7_75t_SL"] * (2 * len(masters) + 1)
            print(f"level {name}: fault planted: SLVT cells added, twice the level's count")
        elif args.fault == "rvt-starved":
            masters = [re.sub(r"_R$", "_L", master) for master in masters]
            print(f"level {name}: fault planted: every RVT cell swapped to LVT")

        counts, left_out, others = count(masters)
        total = sum(counts.values())
        if total == 0:
            tally.expect(f"{name}: standard cells found", False)
            continue
        shares = {flavour: 100.0 * number / total for flavour, number in counts.items()}
        print(f"level {name}: {total} standard cells counted: " + ", ".join(
            f"{FLAVOURS[flavour]} {counts[flavour]} ({shares[flavour]:.1f}%)" for flavour in ("R", "L", "SL")))
        print(f"level {name}: left out " + (", ".join(f"{kind} {number}" for kind, number in sorted(left_out.items()))
                                             or "nothing") +
              (f"; other masters {sum(others.values())} ({', '.join(sorted(others)[:4])})" if others else ""))

        # Judge the shares
        tally.expect(f"{name}: SLVT {shares['SL']:.1f}% against at most {SLVT_LIMIT_PCT:.0f}%",
                     shares["SL"] <= SLVT_LIMIT_PCT)
        tally.expect(f"{name}: RVT {shares['R']:.1f}% against at least {RVT_LIMIT_PCT:.0f}%",
                     shares["R"] >= RVT_LIMIT_PCT)

    tally.close()


if __name__ == "__main__":
    run_main(main)
