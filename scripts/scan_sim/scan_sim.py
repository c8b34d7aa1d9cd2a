#!/usr/bin/env python3
# Scan shift simulation of every chain

import argparse
import glob
import os
import random
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
MODULE = re.compile(r"^\s*module\s+(\\?\S+?)\s*[(#;]", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[\d+\]\s*)?\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}
CHECK_BITS = 512
SEED = 7


class CheckError(Exception):
    pass


PREFIX = "scan-sim"


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def run(command, log, timeout, what):
    """Run a tool into its own log, failing on a non-zero exit or a time-out."""
    start = time.time()
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{what}: {command[0]} not found")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Stop the whole process group, since Verilator leaves make and the compiler behind
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{what} timed out after {timeout} s (log {log})")
    if status != 0:
        with open(log) as text:
            tail = text.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise CheckError(f"{what} failed with status {status} (log {log})")
    return time.time() - start


def netlist_from(path, out, timeout, role):
    """Return a Verilog netlist, written by OpenROAD when given a database.

    The role (level or block) prefixes the written files, since the level's and a block's
    databases often share a name (6_final.odb)."""
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    if not path.endswith(".odb"):
        return path
    stem = role + "_" + os.path.splitext(os.path.basename(path))[0]
    verilog = os.path.join(out, f"{stem}.v")
    script = os.path.join(out, f"{stem}_write.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {os.path.abspath(verilog)}\n")
    say(f"writing {verilog} from {path}")
    seconds = run(["openroad", "-no_init", "-exit", script], os.path.join(out, f"{stem}_write.log"), timeout,
                  "write_verilog")
    if not os.path.isfile(verilog):
        raise CheckError(f"OpenROAD wrote no {verilog}")
    say(f"netlist written in {seconds:.1f} s")
    return verilog


def cell_models(models, platform, out, timeout):
    """Write the platform's cell models unless they are newer than their generator; return the cell names."""
    generator = os.path.join(HERE, "cell_models.py")
    if not os.path.isfile(models) or os.path.getmtime(models) < os.path.getmtime(generator):
        libraries = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_*VT_TT_nldm_*.lib*")))
        libraries = [path for path in libraries if "FAKE" not in path and "_SRAM_" not in path]
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        if not libraries:
            raise CheckError(f"no Liberty files under {platform}")
        say(f"writing cell models from {len(libraries)} Liberty files")
        os.makedirs(os.path.dirname(os.path.abspath(models)), exist_ok=True)
        fresh = f"{models}.{os.getpid()}"
        run([sys.executable, generator, "--liberty"] + libraries + ["--lef"] + lefs + ["--out", fresh],
            os.path.join(out, "cell_models.log"), timeout, "cell model generation")
        os.replace(fresh, models)
    with open(models) as text:
        return set(name.lstrip("\\") for name in MODULE.findall(text.read()))


def read_modules(path):
    """Return {module: (ports, {instance master: count})} of a structural netlist."""
    with open(path) as text:
        source = text.read()
    modules = {}
    for body in re.split(r"^\s*endmodule\b", source, flags=re.M):
        match = MODULE.search(body)
        if not match:
            continue
        name = match.group(1).lstrip("\\")
        ports = {}
        for direction, high, low, names in DECLARATION.findall(body):
            for port in names.split(","):
                port = port.strip()
                if not re.fullmatch(r"\\?\S+", port):
                    raise CheckError(f"can't read the port declaration '{names}' of {name} in {path}")
                ports[port] = (direction, int(high) if high else None, int(low) if low else None)
        masters = {}
        for master, _ in INSTANCE.findall(body[match.end():]):
            if master in KEYWORDS:
                continue
            masters[master] = masters.get(master, 0) + 1
        modules[name] = (ports, masters)
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


def read_chains(path):
    """Return [(index, length)] from a chain report: chain K scan_in[K] scan_out[K] LENGTH ..."""
    if not os.path.isfile(path):
        raise CheckError(f"missing chain report {path}")
    chains = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip():
                continue
            match = re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)\b", line)
            if not match or not (match.group(1) == match.group(2) == match.group(3)):
                raise CheckError(f"can't read line {number} of {path}: {line.strip()}")
            chains.append((int(match.group(1)), int(match.group(4))))
    if not chains:
        raise CheckError(f"no chain in {path}")
    return chains


def count_flops(modules, top, flop_masters):
    """Count the scan flip-flops under a module, through every level of the hierarchy."""
    _, masters = modules[top]
    total = 0
    for master, count in masters.items():
        if master in flop_masters:
            total += count
        elif master in modules:
            total += count * count_flops(modules, master, flop_masters)
    return total


def model_files(needed, defined, candidates):
    """Pick the model files that define modules the netlists use and don't define."""
    picked = []
    for path in candidates:
        with open(path) as text:
            names = [name.lstrip("\\") for name in MODULE.findall(text.read())]
        if any(name in needed and name not in defined for name in names):
            picked.append(path)
            defined.update(names)
    return picked


def write_bench(path, top, ports, clocks, width, pattern, output):
    lines = ["// Generated by scripts/scan_sim/scan_sim.py; do not edit", "", "module scan_bench;",
             "  logic clock = 1'b0;",
             f"  logic [{width - 1}:0] chain_in = '0;",
             f"  wire [{width - 1}:0] chain_out;",
             "  integer source;",
             "  integer log;",
             "  integer cycle = 0;", ""]
    connections = []
    for port, (direction, _, _) in ports.items():
        name = port.lstrip("\\")
        if port in clocks:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".{name}(chain_in)")
        elif name == "scan_out":
            connections.append(f".{name}(chain_out)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines += ["",
              "  // Drive each line of the pattern while the clock is low and sample just before the rising edge",
              "  initial begin",
              f'    source = $fopen("{pattern}", "r");',
              f'    log = $fopen("{output}", "w");',
              '    while ($fscanf(source, "%b", chain_in) == 1) begin',
              "      #4;",
              '      $fdisplay(log, "%b", chain_out);',
              "      #1 clock = 1'b1;",
              "      #5 clock = 1'b0;",
              "      cycle++;",
              '      if (cycle % 1000 == 0) $display("scan-sim: %0d shift cycles", cycle);',
              "    end",
              "    $fclose(log);",
              "    $finish;",
              "  end",
              "", "endmodule", ""]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


def as_number(bits):
    return sum(1 << t for t, bit in enumerate(bits) if bit)


def measure(sent, seen, cycles):
    """Return (lag, inverted) at which the output repeats the input exactly, or (None, None)."""
    for lag in range(1, cycles - 64):
        window = (1 << (cycles - lag)) - 1
        difference = ((seen >> lag) ^ sent) & window
        if difference == 0:
            return lag, False
        if difference == window:
            return lag, True
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, help="the level's netlist, Verilog or an OpenROAD database")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that the level instantiates")
    parser.add_argument("--chains", required=True, help="the chain report of the level's stitching")
    parser.add_argument("--models", nargs="*", default=[], help="extra model files (macros), used where needed")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--clocks", nargs="*", default=None, help="clock ports (default: inputs named *clk)")
    parser.add_argument("--flop", default=r"^SDF", help="pattern of the scan flip-flop cells")
    parser.add_argument("--cells", default=os.path.join(ROOT, "build", "simchecks", "asap7_cells.sv"),
                        help="cell models, written from the platform's Liberty when missing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    start = time.time()

    try:
        # Netlists and chain report
        level = netlist_from(arguments.netlist, arguments.out, arguments.timeout, "level")
        blocks = [netlist_from(path, arguments.out, arguments.timeout, f"block{index}")
                  for index, path in enumerate(arguments.block)]
        chains = read_chains(arguments.chains)
        modules = {}
        for path in blocks + [level]:
            modules.update(read_modules(path))
        if arguments.top not in modules:
            raise CheckError(f"no module {arguments.top} in {level}")
        ports, _ = modules[arguments.top]
        say(f"{arguments.top}: {len(modules)} modules, {len(ports)} ports, {len(chains)} chains in {arguments.chains}")

        # Chains against the scan ports
        for name in ("scan_en", "scan_in", "scan_out"):
            if name not in ports:
                raise CheckError(f"{arguments.top} has no port {name}")
        _, high, low = ports["scan_out"]
        width = 1 if high is None else high - low + 1
        if low not in (None, 0) or ports["scan_in"][1:] != ports["scan_out"][1:]:
            raise CheckError("scan_in and scan_out must both run from bit 0 with the same width")
        indices = sorted(index for index, _ in chains)
        if indices != list(range(width)):
            raise CheckError(f"the chain report lists chains {indices[:4]}... but {arguments.top} has {width} scan outputs")
        clocks = arguments.clocks
        if clocks is None:
            clocks = [port for port, (kind, _, _) in ports.items() if kind == "input" and port.endswith("clk")]
        if not clocks or any(clock not in ports for clock in clocks):
            raise CheckError(f"clock ports {clocks} not all found on {arguments.top}")
        say(f"shift clock on {' '.join(clocks)}, scan_en held at 1")

        # Cell models from Liberty, made once for the platform
        models = arguments.cells
        cell_names = cell_models(models, arguments.platform, arguments.out, arguments.timeout)

        # Every scan flip-flop must lie on a listed chain
        flop_masters = {name for name in cell_names if re.search(arguments.flop, name)}
        flops = count_flops(modules, arguments.top, flop_masters)
        listed = sum(length for _, length in chains)
        say(f"{flops} scan flip-flops in the netlist, {listed} on the listed chains")
        if flops != listed:
            raise CheckError(f"the netlist has {flops} scan flip-flops but the chains hold {listed}")

        # Models of what the netlists use
        needed = set()
        for _, masters in modules.values():
            needed.update(masters)
        defined = set(modules) | cell_names
        extra = model_files(needed, defined, arguments.models)
        missing = sorted(name for name in needed if name not in defined)
        if missing:
            raise CheckError(f"no model for {', '.join(missing[:8])}")

        # Pattern: a pseudo-random sequence of its own for every chain. It runs for twice the longest
        # chain, so that a chain made longer by a wrong link is still measured.
        longest = max(length for _, length in chains)
        cycles = 2 * longest + CHECK_BITS
        sent = {}
        for index, _ in chains:
            stream = random.Random(SEED * 1000 + index)
            sent[index] = [stream.randint(0, 1) for _ in range(cycles)]
        pattern = os.path.abspath(os.path.join(arguments.out, "pattern.mem"))
        output = os.path.abspath(os.path.join(arguments.out, "chain_out.txt"))
        with open(pattern, "w") as memory:
            for cycle in range(cycles):
                memory.write("".join(str(sent[index][cycle]) for index in reversed(range(width))) + "\n")

        # Build with Verilator
        bench = os.path.join(arguments.out, "scan_bench.sv")
        write_bench(bench, arguments.top, ports, clocks, width, pattern, output)
        objects = os.path.join(arguments.out, "obj")
        sources = [bench, models] + extra + blocks + [level]
        say(f"building the simulation of {arguments.top} with Verilator ({arguments.threads} jobs)")
        # Build without Verilator's data-flow pass and without C++ optimisation. A shift takes seconds
        # either way, and the build took a fifth longer with the pass and twice as long at -Os.
        seconds = run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
                       "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--timescale", "1ns/1ps", "-fno-dfg",
                       "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                       "--top-module", "scan_bench", "--Mdir", objects, "-o", "scan_bench"] + sources,
                      os.path.join(arguments.out, "build.log"), arguments.timeout, "Verilator build")
        say(f"built in {seconds:.0f} s")

        # Shift
        if os.path.exists(output):
            os.remove(output)
        say(f"shifting {cycles} cycles through {len(chains)} chains")
        seconds = run([os.path.abspath(os.path.join(objects, "scan_bench")), "+verilator+quiet"],
                      os.path.join(arguments.out, "run.log"), arguments.timeout, "shift simulation")
        say(f"simulated in {seconds:.0f} s")
        with open(output) as text:
            samples = [line.strip() for line in text if line.strip()]
        if len(samples) != cycles or any(len(line) != width or set(line) - {"0", "1"} for line in samples):
            raise CheckError(f"{output} holds {len(samples)} samples, expected {cycles} of {width} bits")

        # Compare each chain's output with its own input
        failures = 0
        inputs = {index: as_number(bits) for index, bits in sent.items()}
        for index, length in sorted(chains):
            seen = as_number([int(line[width - 1 - index]) for line in samples])
            lag, inverted = measure(inputs[index], seen, cycles)
            expected_inversion = length % 2 == 1
            good = lag == length and inverted == expected_inversion
            failures += not good
            found = "no lag repeats the input" if lag is None else \
                f"comes out after {lag}, {'inverted' if inverted else 'not inverted'}"
            say(f"chain {index}: {length} flip-flops, {'inverted' if expected_inversion else 'not inverted'} "
                f"expected, {found}: {'PASS' if good else 'FAIL'}")

            # Name the chain whose input comes out here instead
            if lag is None:
                for other in sorted(inputs):
                    other_lag, other_inverted = measure(inputs[other], seen, cycles)
                    if other_lag is not None and other != index:
                        say(f"chain {index}: scan_out[{index}] repeats scan_in[{other}] after {other_lag}, "
                            f"{'inverted' if other_inverted else 'not inverted'}")
        if failures:
            raise CheckError(f"{failures} of {len(chains)} chains fail")
    except CheckError as error:
        say(f"{error}")
        say(f"FAIL {arguments.top} after {time.time() - start:.0f} s")
        return 1
    say(f"PASS {arguments.top}: {len(chains)} chains, {listed} flip-flops, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
