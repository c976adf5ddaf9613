# Flat clock and timing checks across the hierarchy

import argparse
import os

from check_common import Tally, run_main, run_planted, run_template

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def session(args, tally, label, script, environment, log):
    os.environ.update(environment)
    status, closing = run_template(args.layout, {"script": os.path.join(SCRIPTS, script)}, log, args.timeout,
                                   echo=lambda line: line.startswith(("PASS", "FAIL", "flat:", "clock ", "parasitics:")))
    if closing is None or status != 0:
        tally.expect(f"{label}: session ran to its end", False, f"exit {status}, see {log}")
        return
    tally.passed += closing[0]
    tally.failed += closing[1]


# Netlist and parasitics of a placed level
# A placed database gives both through the layout tool's estimate; a routed level names its
# netlist and extracted SPEF files instead.

def level_views(args, tally, level, design, netlist, spefs, lefs):
    if design:
        if not os.path.exists(design):
            tally.expect(f"{level}: database present", False, design)
            return None
        folder = os.path.join(args.work, level)
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, f"{level}.v")
        spef = os.path.join(folder, f"{level}.spef")
        print(f"{level}: estimating parasitics of {design}", flush=True)
        environment = {"LEVEL_LEF": " ".join(lefs), "LEVEL_LIBERTY": " ".join(args.slow_liberty + args.sram_liberty),
                       "LEVEL_DESIGN": design, "LEVEL_NETLIST": netlist, "LEVEL_SPEF": spef, "LEVEL_RC": args.rc}
        os.environ.update(environment)
        status, _ = run_template(args.layout, {"script": os.path.join(SCRIPTS, "write_parasitics.tcl")},
                                 os.path.join(folder, "parasitics.log"), args.timeout,
                                 echo=lambda line: line.startswith("parasitics:"))
        if status != 0 or not os.path.exists(spef):
            tally.expect(f"{level}: parasitics estimated", False, f"exit {status}")
            return None
        return netlist, {"slow": spef, "fast": spef}
    missing = [path for path in [netlist] + list(spefs.values()) if not path or not os.path.exists(path)]
    if missing:
        tally.expect(f"{level}: netlist and parasitics present", False, f"missing {missing}")
        return None
    return netlist, spefs


def main():
    parser = argparse.ArgumentParser(description="Time the hierarchy flat: clock arrivals, or setup and hold")
    parser.add_argument("--check", choices=("arrival", "timing"), required=True)
    parser.add_argument("--tile-design", help="placed tile database, whose parasitics are estimated")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-spef-slow")
    parser.add_argument("--tile-spef-fast")
    parser.add_argument("--top-design", help="placed top database; without a top, the tile is timed alone")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef-slow")
    parser.add_argument("--top-spef-fast")
    parser.add_argument("--tile-instances", nargs="*", default=[])
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--sram-lef", nargs="*", default=[])
    parser.add_argument("--tile-lef", help="the tile's abstract, to read the top's database")
    parser.add_argument("--slow-liberty", nargs="+", required=True)
    parser.add_argument("--fast-liberty", nargs="+", required=True)
    parser.add_argument("--sram-liberty", nargs="*", default=[])
    parser.add_argument("--rc", required=True)
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--clock-tree-built", choices=("0", "1"), default="1")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--insertion-limit", type=float, default=600.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--layout", required=True, help="command template with {script}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--fault", choices=("late-spine", "slow-leaf", "uncertainty"),
                        help="plant a fault to show that the check fails")
    parser.add_argument("--planted", default="", help="faults to plant first, each in a run of its own")
    args = parser.parse_args()

    tally = Tally()
    os.makedirs(args.work, exist_ok=True)

    # Plant the faults first, in the first mode alone
    if args.planted:
        run_planted(tally, args.planted.split(","), args.work, args.timeout, ["--modes", args.modes.split(",")[0]])

    # Gather the levels
    with_top = bool(args.top_design or args.top_netlist)
    tile = level_views(args, tally, "tile", args.tile_design, args.tile_netlist,
                       {"slow": args.tile_spef_slow, "fast": args.tile_spef_fast}, args.cell_lef)
    top = None
    if with_top:
        top = level_views(args, tally, "top", args.top_design, args.top_netlist,
                          {"slow": args.top_spef_slow, "fast": args.top_spef_fast},
                          args.cell_lef + args.sram_lef + ([args.tile_lef] if args.tile_lef else []))
    if tile is None or (with_top and top is None):
        tally.close()

    # Describe the flat design
    environment = {
        "FLAT_LEF": " ".join(args.cell_lef + args.sram_lef),
        "FLAT_SLOW_LIBERTY": " ".join(args.slow_liberty + args.sram_liberty),
        "FLAT_FAST_LIBERTY": " ".join(args.fast_liberty + args.sram_liberty),
        "FLAT_CLOCK_TREE_BUILT": args.clock_tree_built,
        "CHECK_FAULT": args.fault or "",
    }
    if with_top:
        if not args.tile_instances:
            tally.expect("tile instances named", False)
            tally.close()
        print(f"flat: the top with {len(args.tile_instances)} tiles", flush=True)
        environment.update({
            "FLAT_TOP": "irc_top", "FLAT_SDC": args.top_sdc, "FLAT_NETLISTS": f"{top[0]} {tile[0]}",
            "FLAT_BLOCK_INSTANCES": " ".join(args.tile_instances),
            "FLAT_SLOW_SPEF": top[1]["slow"], "FLAT_FAST_SPEF": top[1]["fast"],
            "FLAT_BLOCK_SLOW_SPEF": tile[1]["slow"], "FLAT_BLOCK_FAST_SPEF": tile[1]["fast"],
        })
    else:
        print("flat: the tile alone, since no top is given", flush=True)
        environment.update({
            "FLAT_TOP": "irc_tile", "FLAT_SDC": args.tile_sdc, "FLAT_NETLISTS": tile[0], "FLAT_BLOCK_INSTANCES": "",
            "FLAT_SLOW_SPEF": tile[1]["slow"], "FLAT_FAST_SPEF": tile[1]["fast"],
        })

    # Clock arrivals at the slow corner in the functional mode
    if args.check == "arrival":
        environment.update({"FLAT_CORNERS": "slow", "SIGNOFF_MODE": "func",
                            "CHECK_INSERTION_LIMIT_PS": str(args.insertion_limit),
                            "CHECK_SKEW_LIMIT_PS": str(args.skew_limit),
                            "CHECK_ARRIVALS": os.path.join(args.work, "arrivals.txt")})
        print("flat: clock arrivals at the slow corner, mode func", flush=True)
        session(args, tally, "arrival", "check_clock_arrival.tcl", environment,
                os.path.join(args.work, "arrival.log"))
        tally.close()

    # Setup at the slow corner and hold at the fast corner, in every mode
    for mode in args.modes.split(","):
        for side, corner in (("setup", "slow"), ("hold", "fast")):
            name = f"{side}_{mode}_{corner}"
            environment.update({"FLAT_CORNERS": corner, "SIGNOFF_MODE": mode, "CHECK_SIDE": side,
                                "CHECK_PATHS": os.path.join(args.work, f"{name}_paths.txt")})
            print(f"flat: {side} in mode {mode} at the {corner} corner", flush=True)
            session(args, tally, name, "check_flat_timing.tcl", environment, os.path.join(args.work, f"{name}.log"))
    tally.close()


if __name__ == "__main__":
    run_main(main)
