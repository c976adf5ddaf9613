# Four-state reset check

import argparse
import os

from check_common import Tally, run_main, run_planted, run_template, write_cell_models, write_file_list


def main():
    parser = argparse.ArgumentParser(description="Reset the top in four states and look for unknown outputs")
    parser.add_argument("--views", default="rtl,tile,top",
                        help="rtl: all RTL; tile: the top's RTL on the tile's netlist; top: both netlists")
    parser.add_argument("--top-sources", nargs="+", required=True, help="the top's RTL, common modules included")
    parser.add_argument("--tile-sources", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True, help="models of the SRAMs")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command template with {files}, {top}, {seed} and {plusargs}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--fault", choices=("no_reset", "undriven"), help="plant a fault in the testbench")
    parser.add_argument("--planted", default="", help="faults to plant first, each in a run of its own")
    args = parser.parse_args()

    tally = Tally()
    os.makedirs(args.work, exist_ok=True)

    # Plant the faults first
    if args.planted:
        run_planted(tally, args.planted.split(","), args.work, args.timeout)
    models = write_cell_models(os.path.join(args.work, "models"))
    plusargs = {"no_reset": "+fault=no_reset", "undriven": "+undriven=reg_req"}.get(args.fault, "")
    if args.fault:
        print(f"planting fault: {plusargs}", flush=True)

    # Sources of each view
    tile_netlist = args.tile_netlist
    views = {
        "rtl": args.macro_models + args.top_sources + args.tile_sources,
        "tile": models + args.macro_models + args.top_sources + [tile_netlist],
        "top": models + args.macro_models + [args.top_netlist, tile_netlist],
    }
    for view in args.views.split(","):
        if view not in views:
            tally.expect(f"view {view} known", False)
            continue
        files = views[view] + [args.testbench]
        if view == "rtl":
            files = models + files
        print(f"reset: view {view}", flush=True)
        file_list = os.path.join(args.work, f"{view}.f")
        missing = write_file_list(file_list, files)
        if missing:
            tally.expect(f"{view}: sources present", False, f"missing {', '.join(missing)}")
            continue

        # Simulate and take the testbench's verdict
        log = os.path.join(args.work, f"{view}.log")
        status, closing = run_template(args.simulate, {"files": file_list, "top": "irc_reset_tb", "seed": args.seed,
                                                       "plusargs": plusargs}, log, args.timeout,
                                       echo=lambda line: line.startswith(("reset:", "FAIL")))
        if closing is None:
            tally.expect(f"{view}: simulation ran to its end", False, f"exit {status}, see {log}")
            continue
        tally.expect(f"{view}: every output known after reset", closing[1] == 0 and closing[0] > 0,
                     f"{closing[1]} outputs unknown, see {log}")

        # Count the simulator's errors, such as failed assertions
        with open(log, errors="replace") as handle:
            errors = [line.rstrip() for line in handle if line.startswith("ERROR")]
        for line in errors[:3]:
            print(f"  {line}", flush=True)
        tally.expect(f"{view}: simulation free of errors and assertion failures", status == 0 and not errors,
                     f"exit {status}, {len(errors)} errors, see {log}")

    tally.close()


if __name__ == "__main__":
    run_main(main)
