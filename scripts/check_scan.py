# Scan shift check

import argparse
import os
import re
import sys

from check_common import Tally, run_main, run_planted, run_template, write_cell_models, write_file_list

TILE_CHAINS = 4
TILE_INSTANCES = 8
TOP_CHAINS = 36


# Chain report

def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"length": int(words[2]), "in": words[3], "out": words[4], "flops": []}
            elif current is not None:
                chains[current]["flops"].append(words[0].replace("\\", ""))
    return chains


# Planted faults on a copy of the netlist

def pin_pattern(instance, pin):
    escaped = re.escape(instance)
    return re.compile(r"(\\" + escaped + r" |\b" + escaped + r"\b)(\s*\([^;]*?\." + pin + r"\()([^)]*)(\))", re.S)


def plant_fault(text, chains, fault):
    numbers = sorted(chains)
    if fault == "swap":
        # Swap the scan inputs of the first flops of two chains
        first = chains[numbers[0]]["flops"][0]
        second = chains[numbers[1]]["flops"][0]
        first_match = pin_pattern(first, "SI").search(text)
        second_match = pin_pattern(second, "SI").search(text)
        if not first_match or not second_match:
            return None, f"first flops of chains {numbers[0]} and {numbers[1]} not found in the netlist"
        first_net = first_match.group(3)
        second_net = second_match.group(3)
        text = pin_pattern(first, "SI").sub(lambda match: match.group(1) + match.group(2) + second_net + match.group(4), text, 1)
        text = pin_pattern(second, "SI").sub(lambda match: match.group(1) + match.group(2) + first_net + match.group(4), text, 1)
        return text, f"chains {numbers[0]} and {numbers[1]} swapped at their first flops ({first_net} and {second_net})"

    # Cut a chain in its middle and tie the loose scan input low
    flops = chains[numbers[0]]["flops"]
    middle = flops[len(flops) // 2]
    if not pin_pattern(middle, "SI").search(text):
        return None, f"flop {middle} not found in the netlist"
    text = pin_pattern(middle, "SI").sub(lambda match: match.group(1) + match.group(2) + "1'b0" + match.group(4), text, 1)
    return text, f"chain {numbers[0]} cut at {middle}"


# One level's chains in one simulation

def check_level(args, tally, level):
    work = os.path.join(args.work, level)
    os.makedirs(work, exist_ok=True)
    print(f"scan: level {level}", flush=True)
    inputs = [args.tile_netlist, args.tile_chains]
    if level == "top":
        inputs += [args.top_netlist or "(no top netlist given)", args.top_chains or "(no top chain report given)"]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        tally.expect(f"{level}: inputs present", False, f"missing {', '.join(missing)}")
        return

    # Collect the chains and their lengths
    tile_chains = read_chains(args.tile_chains)
    tally.expect(f"{level}: tile chain report lists {TILE_CHAINS} chains",
                 sorted(tile_chains) == list(range(TILE_CHAINS)), f"found {sorted(tile_chains)}")
    lengths = {}
    if level == "tile":
        shifted, shifted_chains, netlists = args.tile_netlist, tile_chains, [args.tile_netlist]
        for number, chain in tile_chains.items():
            lengths[number] = chain["length"]
    else:
        top_chains = read_chains(args.top_chains)
        shifted, shifted_chains, netlists = args.top_netlist, top_chains, [args.top_netlist, args.tile_netlist]
        for instance in range(TILE_INSTANCES):
            for number, chain in tile_chains.items():
                lengths[instance * TILE_CHAINS + number] = chain["length"]
        for number, chain in top_chains.items():
            lengths[number] = chain["length"]
        tally.expect(f"{level}: {TOP_CHAINS} chains at the top", sorted(lengths) == list(range(TOP_CHAINS)),
                     f"found {sorted(lengths)}")
    for number in sorted(lengths):
        print(f"scan: chain {number} of {lengths[number]} flops, expected at scan_out "
              f"{'inverted' if lengths[number] % 2 else 'as shifted in'}", flush=True)

    # Copy the netlist with the planted fault
    if args.fault:
        with open(shifted) as handle:
            text = handle.read()
        text, note = plant_fault(text, shifted_chains, args.fault)
        if text is None:
            tally.expect(f"{level}: fault placed in the netlist", False, note)
            return
        print(f"scan: fault planted: {note}", flush=True)
        netlists[0] = os.path.join(work, f"faulty_{os.path.basename(shifted)}")
        with open(netlists[0], "w") as handle:
            handle.write(text)

    # Write the file list
    models = write_cell_models(os.path.join(work, "models"))
    file_list = os.path.join(work, "files.f")
    missing = write_file_list(file_list, models + args.macro_models + netlists + args.testbench[level])
    if missing:
        tally.expect(f"{level}: simulation sources present", False, f"missing {', '.join(missing)}")
        return

    # Simulate and take the testbench's verdict per chain
    plusargs = " ".join(f"+length{number}={length}" for number, length in sorted(lengths.items()))
    plusargs += f" +seed={args.seed}"
    log = os.path.join(work, "simulation.log")
    status, closing = run_template(args.simulate, {"files": file_list, "top": f"irc_scan_{level}_tb",
                                                   "seed": args.seed, "plusargs": plusargs}, log, args.timeout,
                                   echo=lambda line: line.startswith(("scan:", "PASS", "FAIL")))
    if closing is None or status != 0:
        tally.expect(f"{level}: simulation ran to its end", False, f"exit {status}, see {log}")
        return
    tally.passed += closing[0]
    tally.failed += closing[1]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("--levels", default="tile", help="tile, top, or both")
    parser.add_argument("--tile-netlist", required=True, help="the tile's stitched netlist")
    parser.add_argument("--tile-chains", required=True, help="the tile's chain report")
    parser.add_argument("--top-netlist", help="the top's stitched netlist")
    parser.add_argument("--top-chains", help="the top's chain report")
    parser.add_argument("--macro-models", nargs="*", default=[], help="models of the SRAMs")
    parser.add_argument("--checker", required=True, help="the shift checker module")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command template with {files}, {top}, {seed} and {plusargs}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--fault", choices=("swap", "cut"), help="plant a fault in a copy of each level's netlist")
    parser.add_argument("--planted", default="", help="faults to plant first, each in a run of its own")
    args = parser.parse_args()

    tally = Tally()
    os.makedirs(args.work, exist_ok=True)
    folder = os.path.dirname(os.path.abspath(args.checker))
    args.testbench = {level: [args.checker, os.path.join(folder, f"irc_scan_{level}_tb.sv")] for level in ("tile", "top")}

    # Plant the faults first
    if args.planted:
        run_planted(tally, args.planted.split(","), args.work, args.timeout)

    for level in args.levels.split(","):
        if level not in ("tile", "top"):
            tally.expect(f"level {level} known", False)
            continue
        check_level(args, tally, level)
    tally.close()


if __name__ == "__main__":
    run_main(main)
