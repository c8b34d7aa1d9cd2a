#!/usr/bin/env python3
"""Cell counts by unit and synchroniser first stages of a hierarchical netlist"""

import argparse
import re
import sys
from collections import defaultdict

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "parameter", "localparam", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
SYNC_MODULE = re.compile(r"^(\\)?(\$paramod\\)?sync_2ff\b")
SYNC_DATA = "data_in"
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    modules = {}
    current = None
    cell = None
    header = False
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            stripped = line.strip()
            if header:
                header = not stripped.endswith(");")
                continue
            if stripped.startswith("module "):
                name = clean(stripped.split()[1].split("(")[0])
                current = {"cells": [], "inputs": set()}
                modules[name] = current
                header = not stripped.endswith(");")
                continue
            if current is None or not stripped or stripped.startswith(("//", "(*")):
                continue
            if stripped == "endmodule":
                current = None
                continue
            if stripped.startswith("input "):
                current["inputs"].update(clean(word.rstrip(";,")) for word in stripped.split()[1:]
                                         if not word.startswith("["))
                continue
            if cell is not None:
                if stripped == ");":
                    cell = None
                    continue
                match = PIN.match(line)
                if not match:
                    sys.exit(f"netlist_units: line {number} can't be parsed: {stripped}")
                cell["pins"][match.group(1)] = match.group(2).strip()
                continue
            match = INSTANCE.match(line)
            if match and clean(match.group(1)) not in KEYWORDS:
                cell = {"type": clean(match.group(1)), "name": clean(match.group(2)), "pins": {}}
                current["cells"].append(cell)
                continue
            if stripped.split()[0] in KEYWORDS or stripped.startswith(("assign", ");")):
                continue
            sys.exit(f"netlist_units: line {number} can't be parsed: {stripped}")
    return modules


def leaf_kind(cell_type):
    if cell_type.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if cell_type.startswith(("DFF", "SDF")):
        return "flops"
    if cell_type.startswith("ICG"):
        return "clock_gates"
    if cell_type.startswith(("DLL", "DHL")):
        return "latches"
    return "logic"


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    count = defaultdict(int)
    for cell in modules[name]["cells"]:
        if cell["type"] in modules:
            for key, value in totals(modules, cell["type"], memo).items():
                count[key] += value
        else:
            count[leaf_kind(cell["type"])] += 1
    memo[name] = count
    return count


def net_of(expression):
    return clean(expression.strip())


def odb_name(name):
    """The name as OpenROAD keeps it, with the brackets of escaped identifiers escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


def sync_first_stages(modules, name, path, found):
    for cell in modules[name]["cells"]:
        child = f"{path}/{odb_name(cell['name'])}" if path else odb_name(cell["name"])
        if cell["type"] in modules:
            if SYNC_MODULE.match(cell["type"]):
                first, second = stages_of(modules[cell["type"]], cell["type"])
                found.append(f"{child}/{odb_name(first)} {child}/{odb_name(second)}")
            else:
                sync_first_stages(modules, cell["type"], child, found)
    return found


def stages_of(module, name):
    drivers = {}
    for cell in module["cells"]:
        for pin in OUTPUT_PINS:
            if pin in cell["pins"]:
                drivers[net_of(cell["pins"][pin])] = cell
    flops = [cell for cell in module["cells"] if leaf_kind(cell["type"]) == "flops"]
    first = [cell for cell in flops if SYNC_DATA in cone(net_of(cell["pins"].get("D", "")), drivers, 8)]
    if len(flops) != 2 or len(first) != 1:
        sys.exit(f"netlist_units: {name} has {len(flops)} flip-flops, {len(first)} fed from {SYNC_DATA}; expected two and one")
    second = [cell for cell in flops if cell is not first[0]]
    return first[0]["name"], second[0]["name"]


def cone(net, drivers, depth):
    """Nets that reach net through combinational cells, net included"""
    found = {net}
    source = drivers.get(net)
    if depth == 0 or source is None or leaf_kind(source["type"]) != "logic":
        return found
    for pin, expression in source["pins"].items():
        if pin not in OUTPUT_PINS:
            found |= cone(net_of(expression), drivers, depth - 1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--sync", required=True)
    args = parser.parse_args()

    print(f"netlist_units: reading {args.netlist}")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"netlist_units: top module {args.top} not found")

    # Count cells under each instance of the top
    memo = {}
    rows = []
    glue = defaultdict(int)
    for cell in modules[args.top]["cells"]:
        if cell["type"] in modules:
            rows.append((cell["name"], cell["type"], totals(modules, cell["type"], memo)))
        else:
            glue[leaf_kind(cell["type"])] += 1
    rows.sort(key=lambda row: -sum(row[2][key] for key in ("logic", "flops", "clock_gates", "latches")))
    rows.append(("(top)", args.top, glue))

    columns = ("logic", "flops", "clock_gates", "latches", "macros")
    lines = [f"# Generated by flow/scripts/netlist_units.py from {args.netlist}",
             f"{'unit':<28} {'module':<34} {'cells':>8} " + " ".join(f"{c:>11}" for c in columns)]
    grand = defaultdict(int)
    for unit, module, count in rows:
        cells = sum(count[key] for key in ("logic", "flops", "clock_gates", "latches"))
        for key in columns:
            grand[key] += count[key]
        lines.append(f"{unit:<28} {module[:34]:<34} {cells:>8} " + " ".join(f"{count[c]:>11}" for c in columns))
    cells = sum(grand[key] for key in ("logic", "flops", "clock_gates", "latches"))
    lines.append(f"{'total':<28} {'':<34} {cells:>8} " + " ".join(f"{grand[c]:>11}" for c in columns))
    with open(args.units, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))

    # List synchroniser stages by flat instance name, first stage then second
    stages = sync_first_stages(modules, args.top, "", [])
    with open(args.sync, "w") as listing:
        listing.write("".join(f"{stage}\n" for stage in stages))
    print(f"netlist_units: {len(stages)} synchronisers written to {args.sync}")


if __name__ == "__main__":
    main()
