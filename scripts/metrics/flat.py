#!/usr/bin/env python3
# Flat setup and hold of the assembled engine

import argparse
import concurrent.futures
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit import SCRIPTS, MetricError, Verdict, liberty, need, number, read_rows, sta, tool_env  # noqa: E402

TABLE = {"instances": 1, "unannotated": 1, "partial": 1, "slack": 4}


def engine_env(args, corner, out):
    with open(f"{out}.libs", "w") as listing:
        listing.write("\n".join(liberty(corner, os.path.join(args.out, "liberty"))) + "\n")
    return tool_env({
        "METRICS_LIBERTY": f"{out}.libs",
        "METRICS_TOP": args.top,
        "METRICS_BLOCK": args.block,
        "METRICS_TOP_NETLIST": need(args.top_netlist, "top netlist"),
        "METRICS_SLICE_NETLIST": need(args.slice_netlist, "slice netlist"),
        "METRICS_TOP_SPEF": need(getattr(args, f"top_spef_{corner.lower()}"), f"top parasitics at {corner}"),
        "METRICS_SLICE_SPEF": need(getattr(args, f"slice_spef_{corner.lower()}"), f"slice parasitics at {corner}"),
        "METRICS_SDC": need(args.sdc, "top constraints"),
        "METRICS_TABLE": f"{out}.tsv",
        "METRICS_CLOCKS": "ideal" if args.ideal_clocks else "propagated",
    })


def session(corner, args):
    out = os.path.join(args.out, f"engine_{corner}")
    os.makedirs(args.out, exist_ok=True)
    env = engine_env(args, corner, out)
    if os.path.exists(f"{out}.tsv"):
        os.remove(f"{out}.tsv")
    sta(os.path.join(SCRIPTS, "flat_timing.tcl"), f"{out}.log", env, args.timeout, f"flat {corner}")
    return read_rows(f"{out}.tsv", TABLE), f"{out}.log"


def judge(verdict, corner, rows, log, args):
    where = f"flat timing at {corner}"
    instances = int(number(rows["instances"][0][0], where)) if rows["instances"] else 0
    verdict.item(f"slice instances at {corner}", instances == args.instances,
                 f"{instances} instances of {args.block} with their parasitics, expected {args.instances}")
    for kind in ("unannotated", "partial"):
        if len(rows[kind]) != 1 or rows[kind][0][0] == "unparsed":
            raise MetricError(f"{where}: the parasitic annotation report can't be parsed, see {log}")
    missing = int(number(rows["unannotated"][0][0], where)) + int(number(rows["partial"][0][0], where))
    verdict.item(f"parasitics at {corner}", missing == 0, f"{missing} drivers without full parasitics")

    checks = {row[0]: row[1:] for row in rows["slack"]}
    for check in ("setup", "hold"):
        if check not in checks:
            raise MetricError(f"{where}: no {check} figures, see {log}")
        worst, total, failing = (number(value, where) for value in checks[check])
        verdict.figure(f"flat_{check}_wns_{corner.lower()}_ps", f"{worst:.1f}")
        verdict.figure(f"flat_{check}_tns_{corner.lower()}_ps", f"{total:.1f}")
        verdict.item(f"flat {check} at {corner}", worst >= 0.0,
                     f"WNS {worst:.1f} ps, TNS {total:.1f} ps, {int(failing)} failing endpoints")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="pde_top")
    parser.add_argument("--block", default="pde_slice")
    parser.add_argument("--instances", type=int, default=8)
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-spef-ss")
    parser.add_argument("--top-spef-ff")
    parser.add_argument("--slice-spef-ss")
    parser.add_argument("--slice-spef-ff")
    parser.add_argument("--sdc")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--ideal-clocks", action="store_true", help="time a level without its clock tree")
    parser.add_argument("--out", default="build/metrics/flat")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()

    verdict = Verdict("flat")
    try:
        print(f"flat: {args.top} from {args.top_netlist} with {args.slice_netlist} in every {args.block}, "
              f"{'ideal' if args.ideal_clocks else 'propagated'} clocks", flush=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {corner: pool.submit(session, corner, args) for corner in args.corners}
            results = {corner: future.result() for corner, future in futures.items()}
        for corner in args.corners:
            judge(verdict, corner, *results[corner], args)
    except MetricError as error:
        verdict.abort(error)
    verdict.finish()


if __name__ == "__main__":
    main()
