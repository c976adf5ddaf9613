# Tile port check

import argparse
import json
import os
import re

from check_common import Tally, run_main, run_planted, run_template, write_cell_models, write_file_list

SUMMARY = re.compile(r"\] tile ports: (\d+) groups admitted")
TILES = 8
OCCUPANCY = tuple(f"occupancy_tile{tile}" for tile in range(TILES))
FIGURES = {"workload": ("group_cycles", "mac_cells") + OCCUPANCY}
FAULT_RUNS = {"extra_credit": "edges", "hidden_row": "stall", "wrong_block": "gaps", "late_send": "edges",
              "wrong_triangle": "edges"}

# Latency figures of every run, each with the option that gives its limit
LATENCY_LIMITS = {"accumulate_cycles": "accumulate_limit",
                  "operand_stages_bank_pair": "operand_stage_limit", "operand_stages_bank_row": "operand_stage_limit",
                  "operand_stages_residual": "operand_stage_limit", "operand_stages_column": "operand_stage_limit",
                  "hop_cycles": "hop_limit", "hop_cycles_spine": "hop_limit"}
LATENCY_COUNTS = ("send_direct_count", "triangle_starts_checked")
ECHOED_FAILURES = 3

# Occupancy per group of tiles 0 to 7 at N = 1 on the sustained workload, from the schedule model
# (python3 model/schedule.py --cells 1, sixteen groups, at 2032f63, copied in by hand)
MODEL_OCCUPANCY = (3330, 3271, 3264, 3237, 3202, 2977, 2668, 2245)


# Lines of one run's log

def read_run(log):
    verdict = None
    failures = []
    port_failures = []
    errors = 0
    admitted = None
    figures = {}
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip()
            if line.startswith("BENCH FAIL ") and ":" in line:
                failures.append(line)
                if ": tile ports: " in line:
                    port_failures.append(line)
            if line.startswith(("BENCH PASS", "BENCH FAIL")):
                verdict = line
            if line.startswith("ERROR"):
                errors += 1
            match = SUMMARY.search(line)
            if match:
                admitted = int(match.group(1))
            if line.startswith("FIGURE "):
                fields = line.split()
                figures[fields[1]] = int(fields[2]) if len(fields) > 2 and fields[2].lstrip("-").isdigit() else None
    return verdict, failures, port_failures, errors, admitted, figures


# Compare each tile's occupancy with the schedule model's, and hold the busiest tile to the bar
def compare_occupancy(tally, figures, limit):
    measured = [figures.get(name) for name in OCCUPANCY]
    if None in measured:
        return
    tally.expect("workload: occupancy measured at N = 1, where the schedule model's figures hold",
                 figures.get("mac_cells") == 1, f"MAC cells {figures.get('mac_cells')}")
    print("occupancy per group on the workload, cycles:", flush=True)
    print(f"  {'tile':>4} {'model':>6} {'RTL':>6}  difference", flush=True)
    for tile, (model, rtl) in enumerate(zip(MODEL_OCCUPANCY, measured)):
        print(f"  {tile:>4} {model:>6} {rtl:>6} {rtl - model:>+6} ({100 * (rtl - model) / model:+.1f}%)", flush=True)
    busiest = max(measured)
    tile = measured.index(busiest)
    tally.expect(f"workload: busiest tile occupied at most {limit} cycles a group",
                 busiest <= limit, f"tile {tile} at {busiest}")


# Hold each latency figure to its limit; a figure that is missing or unparsed fails
def check_latency(tally, run, figures, args, log):
    for figure, option in LATENCY_LIMITS.items():
        limit = getattr(args, option)
        value = figures.get(figure)
        tally.expect(f"{run}: FIGURE {figure} at most {limit}", value is not None and value <= limit,
                     f"measured {value if value is not None else 'nothing'}, see {log}")
    for figure in LATENCY_COUNTS:
        value = figures.get(figure)
        tally.expect(f"{run}: FIGURE {figure} printed", value is not None, f"see {log}")
    tally.expect(f"{run}: operand words tracked without a loss", figures.get("operand_tracking_errors") == 0,
                 f"errors {figures.get('operand_tracking_errors')}, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Run the bench with the tile port monitor bound into every tile")
    parser.add_argument("--design", required=True, help="the design's JSON, which names the RTL and the bench")
    parser.add_argument("--macro-models", nargs="+", required=True, help="models of the SRAMs")
    parser.add_argument("--tile-checks", nargs="+", required=True,
                        help="the sampler, the monitor and the file that binds them, in that order")
    parser.add_argument("--runs", default="edges,reset_clk,stall,gaps,workload", help="bench runs, by +test name")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command template with {files}, {top}, {seed} and {plusargs}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--fault", choices=sorted(FAULT_RUNS),
                        help="extra_credit: tile 2's sampler reports one feed credit twice; "
                             "hidden_row: tile 0's sampler hides the writes of row 31; "
                             "wrong_block: tile 3's sampler shows a y beat of column 1 applied with L(3,0); "
                             "late_send: tile 2's sampler shows its first direct send a cycle late; "
                             "wrong_triangle: tile 0's sampler shows its first column triangle on the next column up")
    parser.add_argument("--occupancy-limit", type=int, default=3400,
                        help="cycles a group that the busiest tile may be occupied on the workload")
    parser.add_argument("--accumulate-limit", type=int, default=1,
                        help="cycles from a product's write to the next product into that accumulator")
    parser.add_argument("--operand-stage-limit", type=int, default=5,
                        help="register stages from an SRAM read to the MAC cell's operand register, on each path")
    parser.add_argument("--hop-limit", type=int, default=3, help="cycles of a pivot beat between neighbouring tiles")
    parser.add_argument("--planted", default="", help="faults to plant first, each in a run of its own")
    args = parser.parse_args()

    tally = Tally()
    os.makedirs(args.work, exist_ok=True)

    # Plant the faults first
    if args.planted:
        run_planted(tally, args.planted.split(","), args.work, args.timeout)

    # Sources: the kit's cells, the SRAMs, the RTL, the sign-off bench and the tile port check
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    timescale = os.path.join(args.work, "timescale.sv")
    with open(timescale, "w") as handle:
        handle.write(f"`timescale {bench.get('timescale', '1ns/1ps')}\n")
    models = write_cell_models(os.path.join(args.work, "models"))
    files = [timescale] + models + args.macro_models + design["files"] + bench["files"] + args.tile_checks
    file_list = os.path.join(args.work, "files.f")
    missing = write_file_list(file_list, files)
    if missing:
        tally.expect("sources present", False, f"missing {', '.join(missing)}")
        tally.close()
    period = design["clocks"][0]["period_ns"]

    # A planted fault needs one run, and only the tile port items count, so that the weights cannot fail it
    runs = args.runs.split(",")
    if args.fault:
        runs = [FAULT_RUNS[args.fault]]
        print(f"planting fault: +tile_fault={args.fault} in run {runs[0]}", flush=True)

    for run in runs:
        print(f"ports: run {run}", flush=True)
        plusargs = f"+test={run} +period_ns={period}"
        if args.fault:
            plusargs += f" +tile_fault={args.fault}"
        log = os.path.join(args.work, f"{run}.log")
        echoed = []

        # Echo progress, the figures and the first few failures
        def echo(line):
            if line.startswith("BENCH FAIL ") and ":" in line:
                echoed.append(line)
                return len(echoed) <= ECHOED_FAILURES
            if line.startswith("[") and "] tile ports" in line:
                return True
            return "fault planted:" in line or line.startswith("FIGURE")

        status, _ = run_template(args.simulate, {"files": file_list, "top": bench["top"], "seed": args.seed,
                                                 "plusargs": plusargs}, log, args.timeout, echo=echo)
        verdict, failures, port_failures, errors, admitted, figures = read_run(log)
        if verdict is None:
            tally.expect(f"{run}: simulation ran to its verdict", False, f"exit {status}, see {log}")
            continue
        tally.expect(f"{run}: tile ports keep to the specification", not port_failures,
                     f"{len(port_failures)} failures, the first: {port_failures[0] if port_failures else ''}")
        if args.fault:
            continue
        tally.expect(f"{run}: bench passes, free of errors",
                     status == 0 and verdict == "BENCH PASS" and not failures and errors == 0,
                     f"exit {status}, {len(failures)} failures, {errors} errors, see {log}")
        tally.expect(f"{run}: tile port summary printed", admitted is not None and admitted > 0,
                     f"groups admitted {admitted}, see {log}")
        for figure in FIGURES.get(run, ()):
            tally.expect(f"{run}: FIGURE {figure} printed", figures.get(figure) is not None, f"see {log}")
        check_latency(tally, run, figures, args, log)
        if run == "workload":
            compare_occupancy(tally, figures, args.occupancy_limit)

    tally.close()


if __name__ == "__main__":
    run_main(main)
