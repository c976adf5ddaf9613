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
CLOCK_OUTPUTS = ("Y", "GCLK")

# Kinds of cells, by the start of the cell's name
# Taps, fill and decap cells are physical, and the shares leave them out.
KIND_PREFIXES = (("TAPCELL", "tap"), ("FILLER", "filler"), ("DECAP", "decap"), ("ICG", "clock gate"),
                 ("SDF", "flop"), ("DFF", "flop"), ("DHL", "latch"), ("DLL", "latch"), ("HB", "hold buffer"))
KIND_ORDER = ("logic", "hold buffer", "flop", "latch", "clock gate", "clock tree", "tap", "filler", "decap")
PHYSICAL_KINDS = ("tap", "filler", "decap")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


# Cell masters of a DEF or a netlist
# A DEF also gives the cells that drive a clock net, which a netlist does not tell apart.

def read_def_masters(path):
    masters = {}
    clock_drivers = set()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-" and len(words) >= 3:
                masters[words[1]] = words[2]
            elif section == "NETS":
                statement += words
                if statement[-1] != ";":
                    continue
                if "CLOCK" in statement:
                    text = " ".join(statement)
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                        if pin in CLOCK_OUTPUTS:
                            clock_drivers.add(instance)
                statement = []
    return list(masters.values()), [masters[name] for name in clock_drivers if name in masters]


def read_netlist_masters(path):
    masters = []
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters.append(match.group(1))
    return masters, []


# Sort a cell into its kind

def kind_of(base):
    for prefix, kind in KIND_PREFIXES:
        if base.startswith(prefix):
            return kind
    return "logic"


# Count by flavour, and by kind and flavour

def count(masters, clock_masters=()):
    counts = {"R": 0, "L": 0, "SL": 0}
    left_out = {}
    others = {}
    kinds = {}
    clock_left = {}
    for master in clock_masters:
        clock_left[master] = clock_left.get(master, 0) + 1
    for master in masters:
        match = STANDARD_CELL.match(master)
        if not match:
            others[master] = others.get(master, 0) + 1
            continue
        kind = kind_of(match.group(1))
        if kind != "clock gate" and clock_left.get(master, 0):
            clock_left[master] -= 1
            kind = "clock tree"
        kinds.setdefault(kind, {"R": 0, "L": 0, "SL": 0})[match.group(2)] += 1
        if kind in PHYSICAL_KINDS:
            left_out[kind] = left_out.get(kind, 0) + 1
            continue
        counts[match.group(2)] += 1
    return counts, left_out, others, kinds


# Print the table of kinds

def print_kinds(name, kinds):
    print(f"level {name}: cells by kind, RVT / LVT / SLVT:")
    totals = {"R": 0, "L": 0, "SL": 0}
    for kind in KIND_ORDER:
        if kind not in kinds:
            continue
        row = kinds[kind]
        number = sum(row.values())
        print(f"  {kind:<11} {number:>7}: {row['R']:>7} / {row['L']:>6} / {row['SL']:>6}"
              f"  ({100.0 * row['SL'] / number:.1f}% SLVT)")
        for flavour in totals:
            totals[flavour] += row[flavour]
    number = sum(totals.values())
    print(f"  {'every cell':<11} {number:>7}: {totals['R']:>7} / {totals['L']:>6} / {totals['SL']:>6}"
          f"  (RVT {100.0 * totals['R'] / number:.1f}%, LVT {100.0 * totals['L'] / number:.1f}%,"
          f" SLVT {100.0 * totals['SL'] / number:.1f}%)")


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
    print(f"counting every standard cell by kind; the shares leave out taps, fill and decap, "
          f"and macros (SRAMs, hardened tiles)")
    for entry in args.level:
        name, _, path = entry.partition("=")
        print(f"level {name}: reading {path}")
        if not path or not os.path.exists(path):
            tally.expect(f"{name}: input present", False, path)
            continue
        masters, clock_masters = read_def_masters(path) if path.endswith(".def") else read_netlist_masters(path)

        # Plant a fault
        if args.fault == "slvt-heavy":
            masters += ["INVx1_ASAP7_75t_SL"] * (2 * len(masters) + 1)
            print(f"level {name}: fault planted: SLVT cells added, twice the level's count")
        elif args.fault == "rvt-starved":
            masters = [re.sub(r"_R$", "_L", master) for master in masters]
            print(f"level {name}: fault planted: every RVT cell swapped to LVT")

        counts, left_out, others, kinds = count(masters, clock_masters)
        print_kinds(name, kinds)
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
