# Floorplan and scan target check

import argparse
import glob
import os
import re
import sys

FLOW_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
TILE_TARGET_UTILIZATION = 58.0
CHANNEL_LIMIT_UM = 12.0
DIE_RATIO = 1.6
DIE_RATIO_TOLERANCE = 0.02


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, label, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {label}")
        else:
            self.failed += 1
            print(f"FAIL {label} {detail}".rstrip())


# Library sizes

def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# DEF reading

def read_def(path):
    design = {"pins": {}, "components": []}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
                design["components"].append((words[1], words[2], place))
            elif section == "PINS" and words[0] == "-":
                pin = words[1]
                design["pins"][pin] = {"special": "SPECIAL" in words}
            elif section == "PINS" and pin and ("PLACED" in words or "FIXED" in words):
                numbers = re.findall(r"-?\d+", line.split("(")[1])
                design["pins"][pin]["at"] = (int(numbers[0]), int(numbers[1]))
    return design


def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin).replace("\\", "")


# Pin sides

def check_pin_sides(checker, design, rules):
    misplaced = []
    unplaced = []
    for pin, data in design["pins"].items():
        if data["special"]:
            continue
        if "at" not in data:
            unplaced.append(pin)
            continue
        wanted = next((side for pattern, side in rules if re.match(pattern, bus_name(pin))), None)
        if wanted is None:
            misplaced.append(f"{pin}:no rule")
        elif edge_of(data["at"], design["die"]) != wanted:
            misplaced.append(f"{pin}:{edge_of(data['at'], design['die'])} not {wanted}")
    checker.expect("every signal pin is placed", not unplaced, f"unplaced: {unplaced[:5]}")
    checker.expect("every signal pin is on its planned edge", not misplaced,
                   f"{len(misplaced)} pins off: {misplaced[:5]}")


# Utilization

def standard_cell_area(design, sizes, skip=("FILLER", "DECAP")):
    area = 0.0
    for name, master, place in design["components"]:
        if master not in sizes or any(word in master for word in skip):
            continue
        width, height = sizes[master]
        if height > 1.0:
            continue
        area += width * height
    return area


# Scan chains

def check_chains(checker, path, design, count, avoid):
    if not os.path.exists(path):
        checker.expect("scan chain report present", False, path)
        return
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"length": int(words[2]), "in": words[3], "out": words[4], "flops": []})
            elif chains:
                chains[-1]["flops"].append(words[0].replace("\\", ""))
    checker.expect(f"{count} scan chains", len(chains) == count, f"found {len(chains)}")
    lengths = [len(chain["flops"]) for chain in chains]
    checker.expect("each chain's length as reported", all(len(c["flops"]) == c["length"] for c in chains))
    if lengths:
        checker.expect("chains balanced within 2%", max(lengths) - min(lengths) <= max(1, 0.02 * max(lengths)),
                       f"lengths {lengths}")
    chained = [flop for chain in chains for flop in chain["flops"]]
    scan_flops = [name.replace("\\", "") for name, master, _ in design["components"] if master.startswith("SDFH")]
    checker.expect("every scan flop on exactly one chain",
                   sorted(chained) == sorted(scan_flops) and len(set(chained)) == len(chained),
                   f"{len(chained)} chained, {len(scan_flops)} scan flops")
    plain = [master for _, master, _ in design["components"] if re.match(r"DFF|DHL|DLL", master)]
    checker.expect("no flop left without scan", not plain, f"{len(plain)} plain flops")
    pattern = re.compile(avoid.replace("*", ".*")) if avoid else None
    bad_ends = [chain["flops"][-1] for chain in chains if chain["flops"] and pattern and pattern.fullmatch(chain["flops"][-1])]
    checker.expect("no chain ends on a synchronizer's first stage", not bad_ends, f"{bad_ends}")


# Levels

TILE_PIN_RULES = [
    (r"piv_in_", "west"),
    (r"piv_out_", "east"),
    (r"(feed_|bank_|sol_|clk$|rst_n$|scan_|tile_index)", "south"),
]

TOP_PIN_RULES = [
    (r"(res_|chn_)", "west"),
    (r"wgt_", "east"),
    (r"(clk$|reg_|rst_n$|reg_rst_n$|scan_)", "south"),
]


def check_tile(checker, args, design, sizes):
    die = design["die"]
    units = design["units"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    print(f"tile outline {width:.3f} x {height:.3f} um")
    checker.expect("tile long edge faces the spine (width above height)", width > height, f"{width} x {height}")
    check_pin_sides(checker, design, TILE_PIN_RULES)

    settings = read_make_settings(args.config)
    core = [float(value) for value in settings.get("CORE_AREA", "0 0 0 0").split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = standard_cell_area(design, sizes)
    utilization = 100.0 * area / core_area if core_area else 0.0
    print(f"tile cells and taps {area:.1f} um2 over a core of {core_area:.1f} um2: {utilization:.1f}%")
    limit = TILE_TARGET_UTILIZATION if args.stage == "routed" else TILE_TARGET_UTILIZATION
    checker.expect(f"tile utilization at most {limit}% ({args.stage})", 0 < utilization <= limit,
                   f"{utilization:.1f}%")
    if args.stage == "routed":
        checker.expect("routed tile utilization within 2 points of 58%",
                       abs(utilization - TILE_TARGET_UTILIZATION) <= 2.0, f"{utilization:.1f}%")
    checker.expect("tile routes on M1 to M6", settings.get("MAX_ROUTING_LAYER") == "M6",
                   settings.get("MAX_ROUTING_LAYER", "unset"))
    check_chains(checker, args.chains, design, 4, settings.get("SCAN_AVOID_LAST", ""))


def check_top(checker, args, design, sizes):
    die = design["die"]
    units = design["units"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    ratio = width / height
    print(f"top die {width:.3f} x {height:.3f} um, ratio {ratio:.3f}")
    checker.expect("die is a 1.6:1 rectangle, wide in x", abs(ratio - DIE_RATIO) <= DIE_RATIO * DIE_RATIO_TOLERANCE,
                   f"{ratio:.3f}")
    check_pin_sides(checker, design, TOP_PIN_RULES)
    settings = read_make_settings(args.config)
    checker.expect("top routes on M1 to M7", settings.get("MAX_ROUTING_LAYER") == "M7",
                   settings.get("MAX_ROUTING_LAYER", "unset"))

    # Collect the tiles and their boxes
    tiles = {}
    banks = {}
    for name, master, place in design["components"]:
        match = re.fullmatch(r"u_tile(\d)", name)
        if match and place and master in sizes:
            tiles[int(match.group(1))] = (place, sizes[master])
        match = re.fullmatch(r"u_bank(\d)\S*", name)
        if match and place and master.startswith("fakeram") and master in sizes:
            banks[int(match.group(1))] = (place, sizes[master])
    checker.expect("eight tiles placed", sorted(tiles) == list(range(8)), f"{sorted(tiles)}")
    checker.expect("eight banks placed", sorted(banks) == list(range(8)), f"{sorted(banks)}")
    if sorted(tiles) != list(range(8)):
        return

    def box(entry):
        (x, y, orient), (w, h) = entry
        x /= units
        y /= units
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return (x, y, x + w, y + h)

    boxes = {index: box(entry) for index, entry in tiles.items()}
    orients = {index: entry[0][2] for index, entry in tiles.items()}
    checker.expect("tiles 0 to 3 in orientation N", all(orients[i] == "N" for i in range(4)), f"{orients}")
    checker.expect("tiles 4 to 7 in orientation S", all(orients[i] == "S" for i in range(4, 8)), f"{orients}")
    top_row = [boxes[i] for i in range(4)]
    bottom_row = [boxes[i] for i in range(4, 8)]
    checker.expect("tiles 0 to 3 run west to east", all(top_row[i][0] < top_row[i + 1][0] for i in range(3)))
    checker.expect("tiles 4 to 7 run east to west", all(bottom_row[i][0] > bottom_row[i + 1][0] for i in range(3)))
    checker.expect("the top row lies above the bottom row", min(b[1] for b in top_row) > max(b[3] for b in bottom_row))

    # Measure the channels between tiles and to the die edge
    gaps = []
    for row in (sorted(top_row), sorted(bottom_row)):
        gaps.append(("west edge", row[0][0] - die[0] / units))
        gaps.append(("east edge", die[2] / units - row[-1][2]))
        for left, right in zip(row, row[1:]):
            gaps.append(("between tiles", right[0] - left[2]))
    gaps.append(("north edge", die[3] / units - max(b[3] for b in top_row)))
    gaps.append(("south edge", min(b[1] for b in bottom_row) - die[1] / units))
    wide = [f"{label} {gap:.2f} um" for label, gap in gaps if gap > CHANNEL_LIMIT_UM + 1e-6]
    print("channels: " + ", ".join(f"{label} {gap:.2f}" for label, gap in gaps))
    checker.expect(f"channels at most {CHANNEL_LIMIT_UM} um", not wide, f"{wide}")

    # Keep each bank within its tile's span
    if sorted(banks) == list(range(8)):
        outside = []
        for index in range(8):
            bank = box(banks[index])
            tile = boxes[index]
            if bank[0] < tile[0] - 1e-6 or bank[2] > tile[2] + 1e-6:
                outside.append(index)
        checker.expect("each bank within its tile's span", not outside, f"banks {outside}")


# Injected faults, to show that the check fails

def inject(design, fault):
    if fault == "pin-side":
        for data in design["pins"].values():
            if not data["special"] and "at" in data:
                die = design["die"]
                data["at"] = (die[2], data["at"][1])
                break
    elif fault == "flop":
        design["components"].append(("injected_flop", "DFFHQNx1_ASAP7_75t_R", (0, 0, "N")))


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan and scan targets of a placed level")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", default="")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    parser.add_argument("--inject", choices=("pin-side", "flop"), help="plant a fault to show that the check fails")
    args = parser.parse_args()

    checker = Checker()
    for path in [args.def_file, args.config]:
        if not os.path.exists(path):
            print(f"FAIL missing input {path}")
            print("0 passed, 1 failed")
            sys.exit(1)
    lefs = glob.glob(os.path.join(FLOW_LEF_DIR, "*.lef")) + args.lef
    sizes = read_macro_sizes(lefs)
    print(f"reading {args.def_file}")
    design = read_def(args.def_file)
    checker.expect("DEF has a die area and units", "die" in design and "units" in design)
    if args.inject:
        print(f"injecting fault {args.inject}")
        inject(design, args.inject)
    if args.level == "tile":
        check_tile(checker, args, design, sizes)
    else:
        check_top(checker, args, design, sizes)
    print(f"{checker.passed} passed, {checker.failed} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
