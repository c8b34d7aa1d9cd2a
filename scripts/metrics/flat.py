#!/usr/bin/env python3
# Flat setup and hold of the assembled engine

import argparse
import concurrent.futures
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit import SCRIPTS, MetricError, Verdict, liberty, need, number, read_rows, sta, tool_env  # noqa: E402

TABLE = {"instances": 1, "derates": 1, "unannotated": 1, "partial": 1, "missing": 1, "missing_pin": 1,
         "partial_pin": 1, "unconnected": 2, "slack": 4, "path": 4}


def engine_env(args, mode, corner, out):
    with open(f"{out}.libs", "w") as listing:
        listing.write("\n".join(liberty(corner, os.path.join(args.out, "liberty"))) + "\n")
    sdc, block_sdc = args.modes[mode]
    values = {
        "METRICS_LIBERTY": f"{out}.libs",
        "METRICS_TOP": args.top,
        "METRICS_BLOCK": args.block,
        "METRICS_TOP_NETLIST": need(args.top_netlist, "top netlist"),
        "METRICS_SLICE_NETLIST": need(args.slice_netlist, "slice netlist"),
        "METRICS_TOP_SPEF": need(getattr(args, f"top_spef_{corner.lower()}"), f"top parasitics at {corner}"),
        "METRICS_SLICE_SPEF": need(getattr(args, f"slice_spef_{corner.lower()}"), f"slice parasitics at {corner}"),
        "METRICS_SDC": need(sdc, f"top constraints of {mode}"),
        "METRICS_TABLE": f"{out}.tsv",
        "METRICS_CLOCKS": "ideal" if args.ideal_clocks else "propagated",
    }
    if block_sdc:
        values["METRICS_BLOCK_SDC"] = need(block_sdc, f"block constraints of {mode}")
    return tool_env(values)


def session(mode, corner, args):
    out = os.path.join(args.out, f"engine_{mode}_{corner}")
    os.makedirs(args.out, exist_ok=True)
    env = engine_env(args, mode, corner, out)
    if os.path.exists(f"{out}.tsv"):
        os.remove(f"{out}.tsv")
    sta(os.path.join(SCRIPTS, "flat_timing.tcl"), f"{out}.log", env, args.timeout, f"flat {mode} {corner}")
    return read_rows(f"{out}.tsv", TABLE), f"{out}.log"


def count(rows, kind, where, log):
    if len(rows[kind]) != 1 or rows[kind][0][0] == "unparsed":
        raise MetricError(f"{where}: the parasitic annotation report can't be parsed, see {log}")
    return int(number(rows[kind][0][0], where))


def judge(verdict, mode, corner, rows, log, args):
    where = f"flat timing in {mode} at {corner}"
    instances = int(number(rows["instances"][0][0], where)) if rows["instances"] else 0
    verdict.item(f"slice instances in {mode} at {corner}", instances == args.instances,
                 f"{instances} instances of {args.block} with their parasitics, expected {args.instances}")
    if args.modes[mode][1]:
        verdict.note(f"{mode} at {corner}: {rows['derates'][0][0]} cell derates from the block's SDC")

    # Drivers without parasitics, apart from outputs that no net connects
    unannotated = count(rows, "unannotated", where, log)
    partial = count(rows, "partial", where, log)
    missing = count(rows, "missing", where, log)
    unconnected = {stem: int(number(total, where)) for stem, total in rows["unconnected"]}
    if missing + sum(unconnected.values()) != unannotated:
        raise MetricError(f"{where}: {unannotated} unannotated drivers, but {missing} missed and "
                          f"{sum(unconnected.values())} unconnected, see {log}")
    if unconnected:
        stems = ", ".join(f"{total} {stem}*" for stem, total in sorted(unconnected.items(), key=lambda item: -item[1]))
        verdict.note(f"{mode} at {corner}: {sum(unconnected.values())} output pins connected to no net, "
                     f"with no wire to extract ({stems})")
    names = [row[0] for row in rows["missing_pin"] + rows["partial_pin"]]
    verdict.item(f"parasitics in {mode} at {corner}", missing + partial == 0,
                 f"{missing} drivers of nets without parasitics, {partial} partially annotated"
                 + (f", first {' '.join(names[:5])}" if names else ""))

    checks = {row[0]: row[1:] for row in rows["slack"]}
    for check in ("setup", "hold"):
        if check not in checks:
            raise MetricError(f"{where}: no {check} figures, see {log}")
        worst, total, failing = (number(value, where) for value in checks[check])
        key = f"flat_{mode}_{check}"
        verdict.figure(f"{key}_wns_{corner.lower()}_ps", f"{worst:.1f}")
        verdict.figure(f"{key}_tns_{corner.lower()}_ps", f"{total:.1f}")
        verdict.figure(f"{key}_failing_{corner.lower()}", f"{int(failing)}")
        for check_name, slack, start, end in rows["path"]:
            if check_name == check:
                print(f"flat: {mode} {check} at {corner}: {number(slack, where):.1f} ps from {start} to {end}",
                      flush=True)
        verdict.item(f"flat {mode} {check} at {corner}", worst >= 0.0,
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
    parser.add_argument("--mode", action="append", nargs="+", default=[],
                        help="NAME SDC [BLOCK_SDC]: a mode, its top SDC and the block's, whose cell derates are taken")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--ideal-clocks", action="store_true", help="time a level without its clock tree")
    parser.add_argument("--out", default="build/metrics/flat")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()

    verdict = Verdict("flat")
    try:
        if not args.mode or any(len(mode) not in (2, 3) for mode in args.mode):
            raise MetricError("give each mode as --mode NAME SDC [BLOCK_SDC]")
        args.modes = {mode[0]: (mode[1], mode[2] if len(mode) == 3 else None) for mode in args.mode}
        print(f"flat: {args.top} from {args.top_netlist} with {args.slice_netlist} in every {args.block}, "
              f"{'ideal' if args.ideal_clocks else 'propagated'} clocks, modes {' '.join(args.modes)}, "
              f"corners {' '.join(args.corners)}", flush=True)
        sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {key: pool.submit(session, *key, args) for key in sessions}
            results = {key: future.result() for key, future in futures.items()}
        for mode, corner in sessions:
            judge(verdict, mode, corner, *results[(mode, corner)], args)
    except MetricError as error:
        verdict.abort(error)
    verdict.finish()


if __name__ == "__main__":
    main()
