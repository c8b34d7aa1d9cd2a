#!/usr/bin/env python3
# Clock insertion, skew and slice latency windows across both levels

import argparse
import concurrent.futures
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit import SCRIPTS, MetricError, Verdict, liberty, need, number, openroad, read_rows, sta, tool_env  # noqa: E402

TABLE = {"port": 4, "sink": 4, "block": 4}


def session(level, corner, args):
    """One openroad session of one level at one corner; returns its table's rows"""
    out = os.path.join(args.out, f"{level}_{corner}")
    os.makedirs(args.out, exist_ok=True)
    extra = []
    if level == "top":
        extra = [need(getattr(args, f"block_liberty_{corner.lower()}"), f"slice timing view at {corner}")]
    with open(f"{out}.libs", "w") as listing:
        listing.write("\n".join(liberty(corner, os.path.join(args.out, "liberty"), extra)) + "\n")
    spef = getattr(args, f"{level}_spef_{corner.lower()}")
    odb = getattr(args, f"{level}_odb")
    netlist = getattr(args, f"{level}_netlist")
    if bool(odb) == bool(netlist):
        raise MetricError(f"give the {level} as a database or as a netlist, one of the two")
    env = tool_env({
        "METRICS_LIBERTY": f"{out}.libs",
        "METRICS_ODB": need(odb, f"{level} database") if odb else "",
        "METRICS_NETLIST": need(netlist, f"{level} netlist") if netlist else "",
        "METRICS_DESIGN": getattr(args, f"{level}_design"),
        "METRICS_SPEF": need(spef, f"{level} parasitics at {corner}") if spef else "",
        "METRICS_SDC": need(getattr(args, f"{level}_sdc"), f"{level} constraints"),
        "METRICS_CLOCK": args.clock,
        "METRICS_TABLE": f"{out}.tsv",
        "METRICS_BLOCK_PINS": args.block_pins if level == "top" else "",
    })
    if os.path.exists(f"{out}.tsv"):
        os.remove(f"{out}.tsv")
    # A database needs openroad; a netlist reads faster in sta
    tool = openroad if odb else sta
    tool(os.path.join(SCRIPTS, "clock_arrivals.tcl"), f"{out}.log", env, args.timeout, f"clock {level} {corner}")
    return read_rows(f"{out}.tsv", TABLE)


def latencies(rows, where):
    """Sink latencies from the clock port, late and early, in ps; the port driver's own delay is left out"""
    if len(rows["port"]) != 1 or "none" in rows["port"][0][2:]:
        raise MetricError(f"{where}: the clock port has no rising arrival")
    port_late = number(rows["port"][0][2], where)
    port_early = number(rows["port"][0][3], where)
    result = {}
    for tag in ("sink", "block"):
        found = []
        for name, kind, late, early in rows[tag]:
            if kind == "other":
                continue
            if late == "none":
                raise MetricError(f"{where}: {name} has no arrival of the clock's rising edge (inverted or unclocked)")
            found.append((name, kind, number(late, where) - port_late, number(early, where) - port_early))
        result[tag] = found
    if not result["sink"]:
        raise MetricError(f"{where}: no flip-flop or SRAM clock pin found")
    result["other"] = sum(1 for row in rows["sink"] + rows["block"] if row[1] == "other")
    return result, port_late


def spread(sinks):
    latest = max(sinks, key=lambda sink: sink[2])
    earliest = min(sinks, key=lambda sink: sink[2])
    return latest, earliest, latest[2] - earliest[2]


def judge_slice(verdict, corner, slice_sinks, args):
    latest, earliest, skew = spread(slice_sinks)
    flops = sum(1 for sink in slice_sinks if sink[1] == "flop")
    srams = sum(1 for sink in slice_sinks if sink[1] == "sram")
    verdict.note(f"slice at {corner}: {flops} flip-flops and {srams} SRAM clock pins, latency {earliest[2]:.1f} "
                 f"({earliest[0]}) to {latest[2]:.1f} ps ({latest[0]})")
    verdict.figure(f"slice_clock_latency_{corner.lower()}_ps", f"{latest[2]:.1f}")
    verdict.figure(f"slice_clock_skew_{corner.lower()}_ps", f"{skew:.1f}")
    verdict.item(f"slice skew at {corner}", skew <= args.skew_max,
                 f"{skew:.1f} ps inside the slice, limit {args.skew_max} ps across both levels")


def judge_engine(verdict, corner, slice_sinks, top, args):
    flops = top["sink"]
    blocks = top["block"]
    if not blocks:
        raise MetricError(f"no slice clock pin matches {args.block_pins} at the top")

    # Slice latency at each instance's clock pin against the stated window
    low, high = args.window[corner]
    outside = 0
    for name, _, late, early in sorted(blocks):
        inside = low <= early and late <= high
        outside += 0 if inside else 1
        verdict.item(f"window {name} at {corner}", inside,
                     f"{early:.1f} to {late:.1f} ps, window {low:g} to {high:g} ps")
    verdict.figure(f"clock_window_{corner.lower()}_outside", outside)
    pins = [late for _, _, late, _ in blocks]
    verdict.note(f"slice clock pins at {corner}: {min(pins):.1f} to {max(pins):.1f} ps, "
                 f"{max(pins) - min(pins):.1f} ps apart")

    # Every sink of the engine: the top's own, and each slice instance's pin plus the slice's internal latency
    engine = [(name, kind, late, early) for name, kind, late, early in flops]
    for pin, _, pin_late, pin_early in blocks:
        instance = pin.rsplit("/", 1)[0]
        engine += [(f"{instance}/{name}", kind, pin_late + late, pin_early + early) for name, kind, late, early in slice_sinks]
    latest, earliest, skew = spread(engine)
    own_latest, own_earliest, own_skew = spread(flops) if flops else (None, None, 0.0)
    if flops:
        verdict.note(f"top at {corner}: {len(flops)} own sinks, latency {own_earliest[2]:.1f} ({own_earliest[0]}) to "
                     f"{own_latest[2]:.1f} ps ({own_latest[0]})")
        verdict.figure(f"top_clock_latency_{corner.lower()}_ps", f"{own_latest[2]:.1f}")
        verdict.figure(f"top_clock_skew_{corner.lower()}_ps", f"{own_skew:.1f}")
    verdict.note(f"engine at {corner}: {len(engine)} sinks, latency {earliest[2]:.1f} ({earliest[0]}) to "
                 f"{latest[2]:.1f} ps ({latest[0]})")
    verdict.figure(f"clock_insertion_{corner.lower()}_ps", f"{latest[2]:.1f}")
    verdict.figure(f"clock_skew_{corner.lower()}_ps", f"{skew:.1f}")
    verdict.item(f"insertion at {corner}", latest[2] <= args.insertion_max,
                 f"{latest[2]:.1f} ps to {latest[0]}, limit {args.insertion_max} ps")
    verdict.item(f"skew at {corner}", skew <= args.skew_max,
                 f"{skew:.1f} ps across both levels, limit {args.skew_max} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("slice", "engine"), required=True,
                        help="slice: the slice alone; engine: the top and the slice together")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--slice-odb")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-design", default="pde_slice")
    parser.add_argument("--slice-sdc")
    parser.add_argument("--slice-spef-ss")
    parser.add_argument("--slice-spef-ff")
    parser.add_argument("--top-odb")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-design", default="pde_top")
    parser.add_argument("--top-sdc")
    parser.add_argument("--top-spef-ss")
    parser.add_argument("--top-spef-ff")
    parser.add_argument("--block-liberty-ss")
    parser.add_argument("--block-liberty-ff")
    parser.add_argument("--block-pins", default="u_slice*/core_clk")
    parser.add_argument("--window", nargs=3, action="append", default=[], metavar=("CORNER", "LOW_PS", "HIGH_PS"))
    parser.add_argument("--insertion-max", type=float, default=595.0)
    parser.add_argument("--skew-max", type=float, default=100.0)
    parser.add_argument("--out", default="build/metrics/clock")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    verdict = Verdict(f"clock {args.level}")
    try:
        windows = {}
        for corner, low, high in args.window:
            windows[corner] = (number(low, "--window"), number(high, "--window"))
        args.window = windows
        if args.level == "engine":
            missing = [corner for corner in args.corners if corner not in windows]
            if missing:
                raise MetricError(f"no latency window stated at {' '.join(missing)}")

        # Time each level at each corner, one corner a session
        jobs = [("slice", corner) for corner in args.corners]
        if args.level == "engine":
            jobs += [("top", corner) for corner in args.corners]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {job: pool.submit(session, job[0], job[1], args) for job in jobs}
            tables = {job: future.result() for job, future in futures.items()}

        for corner in args.corners:
            slice_latency, _ = latencies(tables[("slice", corner)], f"slice at {corner}")
            judge_slice(verdict, corner, slice_latency["sink"], args)
            if args.level == "engine":
                top_latency, port = latencies(tables[("top", corner)], f"top at {corner}")
                verdict.note(f"top clock port at {corner}: arrival of {port:.1f} ps taken off every latency, "
                             f"{top_latency['other']} sinks on other clocks left out")
                judge_engine(verdict, corner, slice_latency["sink"], top_latency, args)
    except MetricError as error:
        verdict.abort(error)
    verdict.finish()


if __name__ == "__main__":
    main()
