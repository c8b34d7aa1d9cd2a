#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_sim"))
import scan_sim  # noqa: E402

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PORT = re.compile(r"\b(input|output|inout)\s+(?:(?:logic|wire|reg|bit)\s+)?(?:signed\s+)?(?:\[([^\]]+)\]\s*)?(\w+)")
CONTROL = r"(valid|ready|credit|busy|last|sop)$|^ring_"
EXCLUDED = r"^scan_out$"
UNKNOWN = re.compile(r"[xXzZ]")

# One error type for this script and the netlist helpers it borrows
CheckError = scan_sim.CheckError
scan_sim.PREFIX = "reset-sim"


def say(text):
    print(f"reset-sim: {text}", flush=True)


def run(command, log, timeout, what):
    """Run a tool into its own log, failing on a non-zero exit or a time-out."""
    start = time.time()
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True, cwd=ROOT)
        except FileNotFoundError:
            raise CheckError(f"{what}: {command[0]} not found")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{what} timed out after {timeout} s (log {log})")
    if status != 0:
        with open(log) as text:
            sys.stdout.write("".join(line for line in text.readlines() if "sorry: constant selects" not in line)[-3000:])
        raise CheckError(f"{what} failed with status {status} (log {log})")
    return time.time() - start


def width_of(text, port):
    """Width of a packed range with constant bounds, such as 63:0 or 8*4-1:0."""
    if not text:
        return 1
    bounds = text.split(":")
    if len(bounds) != 2 or not all(re.fullmatch(r"[\d\s+\-*/()]+", bound) for bound in bounds):
        raise CheckError(f"can't read the range [{text}] of port {port}")
    high, low = (int(eval(bound)) for bound in bounds)
    return abs(high - low) + 1


def read_ports(files, top):
    """Return [(name, direction, width)] of the top module's ANSI port list."""
    for path in files:
        with open(os.path.join(ROOT, path)) as text:
            source = re.sub(r"//[^\n]*", "", text.read())
        match = re.search(rf"^\s*module\s+{top}\b", source, re.M)
        if not match:
            continue
        header = source[match.end():source.index(");", match.end())]
        header = re.sub(r"^\s*#\s*\((.|\n)*?\)\s*\(", "(", header, count=1)
        ports = [(name, direction, width_of(bounds, name)) for direction, bounds, name in PORT.findall(header)]
        if not ports:
            raise CheckError(f"can't read the ports of {top} in {path}")
        return ports
    raise CheckError(f"no module {top} in the design's files")


def macro_models(files, candidates):
    """Pick the model files that define modules which the design's files don't."""
    defined = set()
    for path in files:
        with open(os.path.join(ROOT, path)) as text:
            defined.update(MODULE.findall(text.read()))
    picked = []
    for path in candidates:
        with open(path) as text:
            names = MODULE.findall(text.read())
        if names and not any(name in defined for name in names):
            picked.append(path)
            defined.update(names)
    return picked


def rtl_sources(design, top, models):
    """Return the ports of the RTL top and the files to build, macro models included."""
    files = design.get("files", [])
    if not files:
        raise CheckError(f"the design names no RTL files for {top}")
    for path in files:
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise CheckError(f"missing RTL file {path}")
    ports = read_ports(files, top)
    picked = macro_models(files, models)
    say(f"RTL of {top}: {len(files)} files and {len(picked)} macro models")
    return ports, files + picked


def flat_cells(modules, top, cell_names, counted=None):
    """Count the cells under a module, through every level of the hierarchy."""
    counted = {} if counted is None else counted
    if top not in counted:
        total = 0
        for master, count in modules[top][1].items():
            if master in cell_names:
                total += count
            elif master in modules:
                total += count * flat_cells(modules, master, cell_names, counted)
        counted[top] = total
    return counted[top]


def netlist_sources(arguments, top, out):
    """Return the ports of the netlist's top and the files to build, cell and macro models included."""
    level = scan_sim.netlist_from(arguments.netlist, out, arguments.timeout, "level")
    blocks = [scan_sim.netlist_from(path, out, arguments.timeout, f"block{index}")
              for index, path in enumerate(arguments.block)]

    # Modules of every netlist, each defined once
    modules = {}
    home = {}
    for path in blocks + [level]:
        for name, module in scan_sim.read_modules(path).items():
            if name in home:
                raise CheckError(f"module {name} is defined in both {home[name]} and {path}")
            home[name] = path
            modules[name] = module
    if top not in modules:
        raise CheckError(f"no module {top} in {level}")
    for path in arguments.block:
        say(f"block netlist {path}")
    say(f"netlist of {top}: {arguments.netlist}, {len(modules)} module{'s' if len(modules) > 1 else ''}")

    # Ports in declaration order
    ports = []
    for port, (direction, high, low) in modules[top][0].items():
        width = 1 if high is None else abs(high - low) + 1
        ports.append((port.lstrip("\\"), direction, width))

    # Cell models, and macro models only where no netlist or cell defines the module
    cell_names = scan_sim.cell_models(arguments.cells, arguments.platform, out, arguments.timeout)
    needed = set()
    for _, masters in modules.values():
        needed.update(masters)
    defined = set(modules) | cell_names
    extra = scan_sim.model_files(needed, defined, arguments.models)
    missing = sorted(name for name in needed if name not in defined)
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:8])}")
    say(f"{flat_cells(modules, top, cell_names)} cell instances through the hierarchy, {len(extra)} macro models")
    files = [arguments.cells] + extra + blocks + [level]
    return ports, [os.path.abspath(path) for path in files]


def release_steps(resets, stagger_ns, indent):
    lines = []
    for number, reset in enumerate(resets):
        if number:
            lines.append(f"{indent}#({stagger_ns:.4f});")
        lines.append(f"{indent}{reset['port']} = 1'b{1 if reset['active'] == 'low' else 0};")
        lines.append(f'{indent}$fdisplay(log, "release {reset["port"]} %0t", $realtime);')
    return lines


def write_bench(path, top, ports, resets, clocks, hold_ns, stagger_ns, check_ns):
    """Write the bench; +reverse releases the resets in the reverse order and +samples=FILE names its log."""
    fastest = min(clocks, key=lambda clock: clock["period_ns"])
    lines = ["// Generated by scripts/reset_sim/reset_sim.py; do not edit", "", "`timescale 1ns/1ps", "",
             "module reset_bench;"]
    for clock in clocks:
        lines.append(f"  logic {clock['port']} = 1'b0;")
        lines.append(f"  always #({clock['period_ns'] / 2:.4f}) {clock['port']} = ~{clock['port']};")
    for reset in resets:
        lines.append(f"  logic {reset['port']} = 1'b{0 if reset['active'] == 'low' else 1};")
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    for name, width in outputs:
        lines.append(f"  wire [{width - 1}:0] {name};")

    # Ready inputs high, every other input low, scan enable among them
    connections = []
    clock_names = {clock["port"] for clock in clocks}
    reset_names = {reset["port"] for reset in resets}
    for name, direction, width in ports:
        if name in clock_names or name in reset_names or direction == "output":
            connections.append(f".{name}({name})")
        elif re.search(r"ready$", name):
            connections.append(f".{name}({{{width}{{1'b1}}}})")
        else:
            connections.append(f".{name}({width}'d0)")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines += ["  );", "",
              "  // Hold every reset from power-up with the clocks running, then release them in turn",
              "  integer log;",
              "  string samples;",
              "  initial begin",
              '    if (!$value$plusargs("samples=%s", samples))',
              '      $fatal(1, "no +samples=FILE");',
              "    log = $fopen(samples, \"w\");",
              f"    #({hold_ns:.4f});",
              '    if ($test$plusargs("reverse")) begin']
    lines += release_steps(list(reversed(resets)), stagger_ns, "      ")
    lines.append("    end else begin")
    lines += release_steps(resets, stagger_ns, "      ")
    lines += ["    end",
              f"    #({check_ns:.4f});",
              '    $fdisplay(log, "end %0t", $realtime);',
              "    $fclose(log);",
              "    $finish;",
              "  end", "",
              f"  // Sample every output at each falling edge of {fastest['port']}",
              f"  always @(negedge {fastest['port']})",
              "    $fdisplay(log, \"sample %0t " + " ".join("%b" for _ in outputs) + "\", $realtime"
              + "".join(f", {name}" for name, _ in outputs) + ");",
              "", "endmodule", ""]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))
    return [name for name, _ in outputs]


def read_samples(path, outputs, resets):
    """Return (release times, rows after the last release, every row) from the bench's log."""
    if not os.path.isfile(path):
        raise CheckError(f"the simulation wrote no {path}")
    released = {}
    rows = []
    finished = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["release"] and len(words) == 3:
                released[words[1]] = int(words[2])
            elif words[:1] == ["sample"] and len(words) == 2 + len(outputs):
                rows.append((int(words[1]), words[2:]))
            elif words[:1] == ["end"] and len(words) == 2:
                finished = True
            else:
                raise CheckError(f"can't read '{line.strip()}' in {path}")
    if not finished:
        raise CheckError(f"{path} ends before the bench did")
    if len(released) != len(resets):
        raise CheckError(f"the bench released {len(released)} of {len(resets)} resets")
    last_release = max(released.values())
    after = [(moment, values) for moment, values in rows if moment > last_release]
    if len(after) < 4:
        raise CheckError(f"only {len(after)} samples after the last reset ended")
    return after, rows


def judge(outputs, after, rows, control_pattern, excluded_pattern):
    """Report each output over the samples after the last release; return the unknown control outputs."""
    failures = []
    for index, output in enumerate(outputs):
        if re.search(excluded_pattern, output):
            say(f"{output}: left out")
            continue
        control = re.search(control_pattern, output) is not None
        kind = "control" if control else "data"
        unknown = [(moment, values[index]) for moment, values in after if UNKNOWN.search(values[index])]
        if not unknown:
            last_unknown = next((moment for moment, values in reversed(rows) if UNKNOWN.search(values[index])), None)
            since = "in every sample" if last_unknown is None else f"after {last_unknown / 1000:.2f} ns"
            say(f"{kind} {output}: known {since}")
            continue
        first_moment, first_value = unknown[0]
        bits = sum(value in "xXzZ" for value in after[-1][1][index])
        text = (f"{kind} {output}: unknown in {len(unknown)} of {len(after)} samples after reset, "
                f"first at {first_moment / 1000:.2f} ns ({first_value}), {bits} of {len(first_value)} bits at the end")
        if control:
            failures.append(output)
            say(f"{text}: FAIL")
        else:
            say(f"{text}: reported")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--design", required=True, help="design description (designs/NAME.json): top, clocks, resets")
    parser.add_argument("--netlist", help="the level's netlist, Verilog or an OpenROAD database (default: the RTL)")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that the level instantiates")
    parser.add_argument("--models", nargs="*", default=[], help="macro model files, used where nothing else defines them")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--cells", default=os.path.join(ROOT, "build", "simchecks", "asap7_cells.sv"),
                        help="cell models, written from the platform's Liberty when missing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--hold-cycles", type=int, default=8,
                        help="cycles of the slowest clock in reset, and at least four times as many of the fastest")
    parser.add_argument("--check-cycles", type=int, default=8,
                        help="cycles of the slowest clock checked after reset, and at least eight times as many of the fastest")
    parser.add_argument("--control", default=CONTROL, help="pattern of the control outputs")
    parser.add_argument("--exclude", default=EXCLUDED, help="pattern of outputs left out")
    parser.add_argument("--order", choices=("forward", "reverse", "both"), default="forward",
                        help="release the resets in the design's order, the reverse order, or each in turn")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    start = time.time()
    name = os.path.basename(arguments.design)

    try:
        # Design, clocks and resets
        if not os.path.isfile(arguments.design):
            raise CheckError(f"missing design description {arguments.design}")
        try:
            with open(arguments.design) as text:
                design = json.load(text)
            top = design["top"]
        except (ValueError, KeyError) as error:
            raise CheckError(f"can't read {arguments.design}: {error}")
        name = top
        clocks = design.get("clocks", [])
        resets = [design["reset"]] + design.get("more_resets", []) if "reset" in design else []
        if not clocks or not resets:
            raise CheckError(f"{arguments.design} names no clock or no reset")
        for reset in resets:
            if reset.get("active") not in ("low", "high"):
                raise CheckError(f"reset {reset.get('port')} has no active level")
        orders = ["forward", "reverse"] if arguments.order == "both" else [arguments.order]
        if len(resets) == 1:
            orders = orders[:1]

        # Sources of the level
        if arguments.netlist:
            ports, sources = netlist_sources(arguments, top, out)
        else:
            ports, sources = rtl_sources(design, top, arguments.models)
        port_names = {port for port, _, _ in ports}
        for item in clocks + resets:
            if item["port"] not in port_names:
                raise CheckError(f"{item['port']} is no port of {top}")
        outputs = [port for port, direction, _ in ports if direction == "output"]
        controls = [port for port in outputs
                    if re.search(arguments.control, port) and not re.search(arguments.exclude, port)]
        if not controls:
            raise CheckError(f"no output of {top} matches the control pattern '{arguments.control}'")
        held = [port for port, direction, _ in ports if direction == "input" and re.search(r"^(scan|test)_", port)]

        # Times from the clocks
        slowest = max(clock["period_ns"] for clock in clocks)
        fastest = min(clock["period_ns"] for clock in clocks)
        hold_ns = max(arguments.hold_cycles * slowest, 4 * arguments.hold_cycles * fastest) + 0.3 * fastest
        stagger_ns = 2.5 * slowest
        check_ns = max(arguments.check_cycles * slowest, 8 * arguments.check_cycles * fastest)
        say(f"{top}: {len(ports)} ports, {len(controls)} control outputs, clocks {', '.join(c['port'] for c in clocks)}, "
            f"resets {', '.join(r['port'] for r in resets)} held {hold_ns:.1f} ns, then checked for {check_ns:.1f} ns")
        say(f"held low: {', '.join(held) if held else 'no scan or test input'}")

        # Build with Icarus, every flip-flop starting at X
        bench = os.path.join(out, "reset_bench.sv")
        outputs = write_bench(bench, top, ports, resets, clocks, hold_ns, stagger_ns, check_ns)
        simulation = os.path.join(out, "reset_bench.vvp")
        say(f"building with Icarus: {len(sources)} files")
        seconds = run(["iverilog", "-g2012", "-o", simulation, "-s", "reset_bench", bench] + sources,
                      os.path.join(out, "build.log"), arguments.timeout, "Icarus build")
        say(f"built in {seconds:.1f} s")

        # Simulate and judge each order of release
        failed_orders = []
        for order in orders:
            sequence = list(reversed(resets)) if order == "reverse" else resets
            label = " then ".join(reset["port"] for reset in sequence)
            samples = os.path.join(out, f"samples_{order}.txt")
            if os.path.exists(samples):
                os.remove(samples)
            command = ["vvp", "-n", simulation, f"+samples={samples}"] + (["+reverse"] if order == "reverse" else [])
            say(f"releasing {label}")
            seconds = run(command, os.path.join(out, f"run_{order}.log"), arguments.timeout, f"simulation ({label})")
            say(f"simulated {hold_ns + stagger_ns * (len(resets) - 1) + check_ns:.0f} ns in {seconds:.1f} s")
            after, rows = read_samples(samples, outputs, resets)
            failures = judge(outputs, after, rows, arguments.control, arguments.exclude)
            if failures:
                say(f"FAIL with {label}: control outputs unknown after reset: {', '.join(failures)}")
                failed_orders.append(label)
        if failed_orders:
            raise CheckError(f"control outputs unknown after releasing {' and after releasing '.join(failed_orders)}")
    except CheckError as error:
        say(f"{error}")
        say(f"FAIL {name} after {time.time() - start:.0f} s")
        return 1
    what = f"netlist {arguments.netlist}" if arguments.netlist else "RTL"
    say(f"PASS {top} ({what}): no control output unknown after reset, "
        f"{len(orders)} release order{'s' if len(orders) > 1 else ''}, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
