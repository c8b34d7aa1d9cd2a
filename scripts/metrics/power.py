#!/usr/bin/env python3
# Idle against full-load standard-cell power of the engine

import argparse
import concurrent.futures
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit import SCRIPTS, MetricError, Verdict, liberty, need, number, read_rows, run_tool, sta, tool_env  # noqa: E402

DUT_SCOPE = "power_window.bench.dut."
WINDOW_FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
SAIF_HEADER = re.compile(r"^\s*(//.*|\(SAIFVERSION .*\)|\(DIRECTION .*\)|\(PROGRAM_NAME .*\)|\(DIVIDER / \)|\(TIMESCALE 1ps\))\s*$")
INSTANCE_LINE = re.compile(r"^ (\S+) (\\\S+|[A-Za-z_][\w$]*) +\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)")
YOSYS_REGISTER = re.compile(r"^(.*)\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def bench_windows(log):
    """The power windows that the bench's workload run printed"""
    if not os.path.isfile(log):
        raise MetricError(f"bench log {log} not found; run make sim RUN=workload first")
    figures = {}
    with open(log) as text:
        for line in text:
            if line.startswith("FIGURE "):
                fields = line.split()
                if len(fields) != 3:
                    raise MetricError(f"{log}: FIGURE line can't be parsed: {line.strip()}")
                figures[fields[1]] = number(fields[2], log)
    if not any(line.startswith("BENCH PASS") for line in open(log)):
        raise MetricError(f"{log}: the workload run did not pass")
    missing = [name for name in WINDOW_FIGURES if name not in figures]
    if missing:
        raise MetricError(f"{log}: no FIGURE {' '.join(missing)}")
    load = (figures["load_start_ns"], figures["load_end_ns"])
    idle = (figures["idle_start_ns"], figures["idle_end_ns"])
    if not (load[0] < load[1] <= idle[0] < idle[1]):
        raise MetricError(f"{log}: windows out of order: load {load}, idle {idle}")
    return {"load": load, "idle": idle}


def dump(time_ns, args):
    """Run the traced bench from zero to one time and keep its SAIF"""
    saif = os.path.join(args.out, f"activity_{time_ns:.0f}ns.saif")
    log = f"{saif}.log"
    run_tool([need(args.bench, "traced bench"), "+verilator+quiet", f"+test={args.run}", f"+period_ns={args.period_ns}",
              f"+stop_ns={time_ns}", f"+dump={saif}"], log, tool_env({}), args.timeout, f"power bench to {time_ns:.0f} ns")
    with open(log) as text:
        if not any(line.startswith("power_window: activity dumped") for line in text):
            raise MetricError(f"the bench stopped before {time_ns} ns, see {log}")
    return saif


def read_saif(path, scope):
    """Time at 1 and toggle count of every signal bit below scope, with the dump's duration in ps"""
    found = {}
    duration = None
    names = []
    groups = []
    with open(path) as saif:
        for line_number, line in enumerate(saif, 1):
            match = SAIF_NET.match(line)
            if match:
                name = ".".join(names + [match.group(1).replace("\\", "")])
                if name.startswith(scope):
                    found[name[len(scope):]] = (int(match.group(3)), int(match.group(7)))
                continue
            text = line.strip()
            if text.startswith("(INSTANCE "):
                groups.append("instance")
                names.append(text.split(None, 1)[1].replace("\\", ""))
            elif text in ("(SAIFILE", "(NET"):
                groups.append(text)
            elif text == ")" and groups:
                if groups.pop() == "instance":
                    names.pop()
            elif text.startswith("(DURATION "):
                duration = int(number(text[len("(DURATION "):-1], path))
            elif not SAIF_HEADER.match(line):
                raise MetricError(f"{path}:{line_number} can't be parsed: {text[:100]}")
    if duration is None or groups:
        raise MetricError(f"{path} is cut short")
    return found, duration


def netlist_cells(path, module):
    """Instances of one module of a netlist that write_verilog wrote: name, cell and connections"""
    if not os.path.isfile(path):
        raise MetricError(f"netlist {path} not found")
    cells = []
    inside = False
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1] == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            if current is not None:
                current[2].append(line)
                if line.rstrip().endswith(");"):
                    cells.append((current[0], current[1], "".join(current[2])))
                    current = None
                continue
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                current = (match.group(2).lstrip("\\"), match.group(1), [match.group(3)])
                if line.rstrip().endswith(");"):
                    cells.append((current[0], current[1], "".join(current[2])))
                    current = None
    if not cells:
        raise MetricError(f"{path} holds no instance of module {module}")
    return cells


def annotation_plan(args):
    """What the simulation can annotate on the netlist: register values, macro and gate outputs, gate enables"""
    top_cells = netlist_cells(args.top_netlist, args.top)
    slice_cells = netlist_cells(args.slice_netlist, args.block)
    instances = [name for name, cell, _ in top_cells if cell == args.block]
    if not instances:
        raise MetricError(f"{args.top_netlist} has no instance of {args.block}")
    engine = [("", name, cell, text) for name, cell, text in top_cells if cell != args.block]
    for instance in instances:
        engine += [(f"{instance}/", name, cell, text) for name, cell, text in slice_cells]

    plan = {"reg": [], "pin": []}
    totals = {"registers": 0, "gates": 0, "macros": 0}
    for prefix, local, cell, text in engine:
        name = prefix + local
        signal = name.replace("/", ".")
        if re.match(r"^(SDF|DFF|ASYNC_DFF)", cell):
            totals["registers"] += 1
            match = YOSYS_REGISTER.match(signal)
            if match:
                plan["reg"].append((name, match.group(1)))
        elif cell.startswith("fakeram"):
            totals["macros"] += 1
            shape = re.match(r"^fakeram\w*_(\d+)x(\d+)$", cell)
            if not shape:
                raise MetricError(f"SRAM {name} of master {cell} has no width in its name")
            for bit in range(int(shape.group(2))):
                plan["pin"].append((name, f"rd_out[{bit}]", f"{signal}.rd_out[{bit}]"))
        elif cell.startswith("ICG"):
            totals["gates"] += 1
            # A gate placed by hand in the RTL keeps its name, so its output is simulated. An inferred gate's
            # enable is often a named net of the RTL; where it is not, the key matches nothing.
            plan["pin"].append((name, "GCLK", f"{signal}.GCLK"))
            enable = dict(CONNECTION.findall(text)).get("ENA", "").lstrip("\\")
            if enable:
                plan["pin"].append((name, "ENA", (prefix + enable).replace("/", ".")))
    if not totals["registers"]:
        raise MetricError(f"no flip-flop found in {args.top_netlist} and {args.slice_netlist}")
    return plan, totals, instances


def resolve(plan, simulated):
    """Simulated signal of each planned annotation, or None.

    Synthesis names an unpacked array's bits by its first index and a flat bit number. Where it merged
    several elements into one wider word, or kept a second unpacked index in the bit number, the
    element and bit are taken back from the simulation's own element width."""
    widths = {}
    for key in simulated:
        match = re.match(r"^(.*)\[(\d+)\]$", key)
        if match:
            widths[match.group(1)] = widths.get(match.group(1), 0) + 1
    words = {}
    for _, key in plan["reg"]:
        match = re.match(r"^(.*)\[(\d+)\]\[(\d+)\]$", key)
        if match:
            words[match.group(1)] = max(words.get(match.group(1), 0), int(match.group(3)) + 1)

    def simulated_key(key):
        match = re.match(r"^(.*)\[(\d+)\]\[(\d+)\]$", key)
        if match:
            base, word, bit = match.group(1), int(match.group(2)), int(match.group(3))
            width = widths.get(f"{base}[{word}]", 0)
            if width and words[base] > width:
                merged = words[base] // width
                wide = f"{base}[{word * merged + bit // width}][{bit % width}]"
                return wide if wide in simulated else None
            inner = widths.get(f"{base}[{word}][0]", 0)
            if inner and key not in simulated:
                nested = f"{base}[{word}][{bit // inner}][{bit % inner}]"
                return nested if nested in simulated else None
        return key if key in simulated else None

    registers = [(name, simulated_key(key)) for name, key in plan["reg"]]
    pins = [(name, pin, key if key in simulated else None) for name, pin, key in plan["pin"]]
    return {"reg": registers, "pin": pins}


def top_ports():
    """The engine's input ports whose activity the bench gives"""
    ports = [f"{name}[{bit}]" for name, width in (("pix_tdata", 64), ("pix_tuser", 2), ("ring_in_data", 8))
             for bit in range(width)]
    return ports + ["pix_tvalid", "pix_tlast", "det_tready", "core_rst_n", "ring_rst_n", "ring_in_valid", "ring_in_sop",
                    "scan_en"]


def port_keys(ports, simulated):
    """Simulated signal of each input port: the port's own, or the copy that the units below the top see.

    The traced bench keeps no signal for the top's own ports, and a port left out gets the power tool's
    default activity (top run 4: scan_en at 0.1 toggles a cycle on every scan flip-flop and clock gate)."""
    keys = {}
    for port in ports:
        if port in simulated:
            keys[port] = port
            continue
        copies = sorted(key for key in simulated if key.count(".") == 1 and key.split(".", 1)[1] == port)
        if not copies:
            raise MetricError(f"input port {port} has no signal in the simulation")
        if len({simulated[key] for key in copies}) != 1:
            raise MetricError(f"input port {port}: its copies {' '.join(copies)} differ in the simulation")
        keys[port] = copies[0]
    return keys


def window_activity(resolved, ports, start, end, path):
    """Write one window's annotation from the dumps at its start and end; returns how much was written"""
    (first, first_ps), (last, last_ps) = start, end
    span = (last_ps - first_ps) * 1e-12
    if span <= 0:
        raise MetricError("a window of no length")
    found = {"reg": 0, "pin": 0, "port": 0}

    def activity(key):
        if key is None or key not in last:
            return None
        high = last[key][0] - first.get(key, (0, 0))[0]
        toggles = last[key][1] - first.get(key, (0, 0))[1]
        return toggles / span, min(1.0, max(0.0, high * 1e-12 / span))

    with open(path, "w") as out:
        for name, key in resolved["reg"]:
            value = activity(key)
            if value:
                out.write(f"reg\t{name}\t{value[0]:.6g}\t{value[1]:.4f}\n")
                found["reg"] += 1
        for name, pin, key in resolved["pin"]:
            value = activity(key)
            if value:
                out.write(f"pin\t{name}\t{pin}\t{value[0]:.6g}\t{value[1]:.4f}\n")
                found["pin"] += 1
        for port, key in ports.items():
            value = activity(key)
            if value:
                out.write(f"port\t{port}\t{value[0]:.6g}\t{value[1]:.4f}\n")
                found["port"] += 1
    return found


def power_session(window, args):
    out = os.path.join(args.out, f"power_{window}")
    with open(f"{out}.libs", "w") as listing:
        listing.write("\n".join(liberty(args.corner, os.path.join(args.out, "liberty"))) + "\n")
    env = tool_env({
        "METRICS_LIBERTY": f"{out}.libs",
        "METRICS_TOP": args.top,
        "METRICS_BLOCK": args.block,
        "METRICS_TOP_NETLIST": need(args.top_netlist, "top netlist"),
        "METRICS_SLICE_NETLIST": need(args.slice_netlist, "slice netlist"),
        "METRICS_TOP_SPEF": need(args.top_spef, "top parasitics"),
        "METRICS_SLICE_SPEF": need(args.slice_spef, "slice parasitics"),
        "METRICS_SDC": need(args.sdc, "top constraints"),
        "METRICS_ACTIVITY": f"{out}.activity",
        "METRICS_TABLE": f"{out}.tsv",
        "METRICS_CLOCKS": "propagated",
    })
    for stale in (f"{out}.tsv", f"{out}.tsv.json"):
        if os.path.exists(stale):
            os.remove(stale)
    sta(os.path.join(SCRIPTS, "window_power.tcl"), f"{out}.log", env, args.timeout, f"power {window}")
    rows = read_rows(f"{out}.tsv", {"annotated": 2, "unparsed": 1})
    if rows["unparsed"]:
        raise MetricError(f"power {window}: the activity file has lines the session could not read")
    try:
        with open(f"{out}.tsv.json") as report:
            groups = json.load(report)
    except (OSError, ValueError) as error:
        raise MetricError(f"power {window}: the power report can't be read: {error}")
    return {kind: int(number(count, out)) for kind, count in rows["annotated"]}, groups


def group_total(groups, name, window):
    for key, value in groups.items():
        if key.lower() == name and isinstance(value, dict) and "total" in value:
            return float(value["total"])
    raise MetricError(f"power {window}: no {name} group in the power report")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench-log", required=True, help="log of the workload run that printed the windows")
    parser.add_argument("--bench", help="the bench built with SAIF tracing")
    parser.add_argument("--run", default="workload")
    parser.add_argument("--period-ns", default="0.941")
    parser.add_argument("--top", default="pde_top")
    parser.add_argument("--block", default="pde_slice")
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--slice-spef")
    parser.add_argument("--sdc")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--ratio-max", type=float, default=15.0)
    parser.add_argument("--annotated-min", type=float, default=90.0, help="least share of registers annotated, in %%")
    parser.add_argument("--out", default="build/metrics/power")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--ports-saif", help="only find the input ports' signals in this activity dump")
    args = parser.parse_args()

    verdict = Verdict("power")
    try:
        if args.ports_saif:
            ports = port_keys(top_ports(), read_saif(args.ports_saif, DUT_SCOPE)[0])
            verdict.item("input ports", True, f"all {len(ports)} found in {args.ports_saif}")
            verdict.finish()
        os.makedirs(args.out, exist_ok=True)
        windows = bench_windows(args.bench_log)
        for window, (start, end) in windows.items():
            verdict.note(f"{window} window {start:.0f} to {end:.0f} ns ({(end - start) / float(args.period_ns):.0f} cycles)")

        # Simulate to each window edge, while the netlist is read for what can be annotated
        times = sorted({time for window in windows.values() for time in window})
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            dumps = {time: pool.submit(dump, time, args) for time in times}
            plan, totals, instances = annotation_plan(args)
            saifs = {time: future.result() for time, future in dumps.items()}
        activity = {time: read_saif(saifs[time], DUT_SCOPE) for time in times}
        resolved = resolve(plan, activity[times[-1]][0])
        ports = port_keys(top_ports(), activity[times[-1]][0])

        for window, (start, end) in windows.items():
            found = window_activity(resolved, ports, activity[start], activity[end],
                                    os.path.join(args.out, f"power_{window}.activity"))
            share = 100.0 * found["reg"] / totals["registers"]
            verdict.note(f"{window}: annotated {found['reg']} of {totals['registers']} flip-flop outputs ({share:.1f}%), "
                         f"{found['pin']} SRAM output, clock-gate output and clock-gate enable pins, {found['port']} input ports; "
                         f"every other net is propagated, among them the outputs of the clock gates that synthesis "
                         f"inferred and the clock tree below every gate")
            verdict.item(f"{window} annotation", share >= args.annotated_min,
                         f"{share:.1f}% of the flip-flops, at least {args.annotated_min}% wanted")
            verdict.item(f"{window} ports", found["port"] == len(ports),
                         f"{found['port']} of {len(ports)} input ports annotated")

        # Report each window's power on the assembled engine
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {window: pool.submit(power_session, window, args) for window in windows}
            results = {window: future.result() for window, future in futures.items()}
        power = {}
        for window, (counts, groups) in results.items():
            if counts.get("missing", 0):
                verdict.note(f"{window}: {counts['missing']} annotations named nothing in the netlist")
            total = group_total(groups, "total", window)
            macro = group_total(groups, "macro", window)
            power[window] = total - macro
            verdict.note(f"{window}: {total * 1e3:.3f} mW in all, {macro * 1e3:.3f} mW of SRAMs, "
                         f"{power[window] * 1e3:.3f} mW of standard cells at {args.corner}")
        ratio = 100.0 * power["idle"] / power["load"]
        verdict.figure("power_load_mw", f"{power['load'] * 1e3:.3f}")
        verdict.figure("power_idle_mw", f"{power['idle'] * 1e3:.3f}")
        verdict.figure("power_idle_pct", f"{ratio:.2f}")
        verdict.item("idle power", ratio <= args.ratio_max,
                     f"{power['idle'] * 1e3:.3f} mW idle against {power['load'] * 1e3:.3f} mW at full load "
                     f"({ratio:.2f}%), limit {args.ratio_max}%")
    except MetricError as error:
        verdict.abort(error)
    verdict.finish()


if __name__ == "__main__":
    main()
