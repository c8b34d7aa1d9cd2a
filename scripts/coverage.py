#!/usr/bin/env python3
"""RTL line and branch coverage of both levels"""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEADER = "# SystemC::Coverage-3"
BRANCH_LINE_KINDS = ("case", "elsif")


class CoverageError(Exception):
    pass


def parse_key(text, where):
    """Fields of one Verilator coverage key, which separates names and values by \\001 and \\002."""
    fields = {}
    for part in text.split("\001")[1:]:
        name, separator, value = part.partition("\002")
        if not separator:
            raise CoverageError(f"{where}: field without a value in the key")
        fields[name] = value
    for name in ("f", "l", "t", "page"):
        if name not in fields:
            raise CoverageError(f"{where}: the key has no '{name}' field")
    return fields


def read_data(path):
    """Points of one coverage file as (key fields, count)."""
    if not os.path.isfile(path):
        raise CoverageError(f"{path}: missing")
    points = []
    with open(path, encoding="latin-1") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        raise CoverageError(f"{path}: not a Verilator coverage file (first line {lines[0][:40]!r})"
                            if lines else f"{path}: empty")
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        if not line.startswith("C '"):
            raise CoverageError(f"{where}: can't parse {line[:60]!r}")
        end = line.rfind("' ")
        if end < 3:
            raise CoverageError(f"{where}: can't parse {line[:60]!r}")
        try:
            count = int(line[end + 2:])
        except ValueError:
            raise CoverageError(f"{where}: count {line[end + 2:]!r} is not a number") from None
        points.append((parse_key(line[3:end], where), count))
    if not points:
        raise CoverageError(f"{path}: no coverage points")
    return points


def source_file(name):
    path = os.path.normpath(name if os.path.isabs(name) else os.path.join(ROOT, name))
    return os.path.relpath(path, ROOT)


def level_files(design_folder):
    """RTL files of each level: the slice's own, and those that only the top adds."""
    designs = {}
    for level in ("pde_slice", "pde_top"):
        path = os.path.join(design_folder, f"{level}.json")
        try:
            with open(path) as handle:
                designs[level] = [os.path.normpath(f) for f in json.load(handle)["files"]]
        except (OSError, ValueError, KeyError) as error:
            raise CoverageError(f"{path}: can't read the design's files ({error})") from None
    slice_files = set(designs["pde_slice"])
    top_files = set(designs["pde_top"]) - slice_files
    return {"slice": slice_files, "top": top_files}


def has_procedures(path):
    """True when an RTL file holds a procedure, a condition or a ternary that coverage would count."""
    try:
        with open(os.path.join(ROOT, path), encoding="utf-8") as handle:
            code = " ".join(line.split("//")[0] for line in handle)
    except OSError:
        raise CoverageError(f"{path}: missing") from None
    return bool(re.search(r"\balways\w*\b|\bif\b|\bcase\b|\?", code))


def read_exclusions(path):
    try:
        with open(path, "rb") as handle:
            entries = tomllib.load(handle).get("exclude", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CoverageError(f"{path}: can't read the exclusions ({error})") from None
    for index, entry in enumerate(entries):
        for name in ("file", "reason"):
            if not str(entry.get(name, "")).strip():
                raise CoverageError(f"{path}: exclusion {index + 1} has no {name}")
        if ("text" in entry) == ("function" in entry):
            raise CoverageError(f"{path}: exclusion {index + 1} needs either a text or a function")
    return entries


def excluded_places(entry, places, sources, text_of):
    """Points that one exclusion covers: lines holding its text, or the body of its function."""
    in_file = [p for p in places if p[0] == entry["file"]]
    if "text" in entry:
        matched = [p for p in in_file if entry["text"] in text_of(p)]
    else:
        lines = sources.get(entry["file"], [])
        first = last = 0
        for number, line in enumerate(lines, start=1):
            if not first and "function" in line.split() and f" {entry['function']}(" in line:
                first = number
            elif first and line.strip().startswith("endfunction"):
                last = number
                break
        matched = [p for p in in_file if first and first <= p[1] <= last]
    if "point" in entry:
        matched = [p for p in matched if p[4] == entry["point"]]
    return matched


def merge(paths, merged):
    """Merge the runs' files with verilator_coverage, then read the sum back."""
    for path in paths:
        read_data(path)
    command = ["verilator_coverage", "--write", merged] + paths
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(merged):
        raise CoverageError(f"verilator_coverage failed: {result.stderr.strip()[-400:]}")
    return read_data(merged)


def main():
    parser = argparse.ArgumentParser(description="Line and branch coverage of the slice's and the top's RTL")
    parser.add_argument("data", nargs="+", help="coverage files of the top-level runs and unit benches")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "coverage"))
    parser.add_argument("--designs", default=os.path.join(ROOT, "designs"))
    parser.add_argument("--exclusions", default=os.path.join(ROOT, "scripts", "coverage_exclusions.toml"))
    parser.add_argument("--minimum", type=float, default=90.0)
    args = parser.parse_args()

    try:
        levels = level_files(args.designs)
        exclusions = read_exclusions(args.exclusions)
        os.makedirs(args.out, exist_ok=True)
        print(f"coverage: merging {len(args.data)} files", flush=True)
        points = merge(args.data, os.path.join(args.out, "merged.dat"))
    except CoverageError as error:
        print(f"coverage: FAIL {error}")
        return 1

    # One point a place in the source, covered when any instance reached it
    places = {}
    for fields, count in points:
        name = source_file(fields["f"])
        kind = fields["page"].split("/")[0]
        place = (name, int(fields["l"]), int(fields.get("n", 0)), kind, fields.get("o", ""))
        places[place] = places.get(place, 0) + count

    # Read the source lines for the report and the exclusions
    sources = {}
    for name, *_ in places:
        if name not in sources:
            try:
                with open(os.path.join(ROOT, name), encoding="utf-8") as handle:
                    sources[name] = handle.read().splitlines()
            except OSError:
                sources[name] = []

    def text_of(place):
        lines = sources.get(place[0], [])
        return lines[place[1] - 1].strip() if 0 < place[1] <= len(lines) else ""

    # Apply the exclusions; each must match a point
    excluded = set()
    failures = []
    for entry in exclusions:
        matched = excluded_places(entry, places, sources, text_of)
        if not matched:
            failures.append(f"exclusion matches nothing: {entry['file']}: {entry.get('text', entry.get('function'))!r}")
        excluded.update(matched)

    # Count lines and branches of each level
    uncovered = []
    for level in ("slice", "top"):
        files = levels[level]
        for name in sorted(f for f in files if not any(p[0] == f for p in places)):
            try:
                if has_procedures(name):
                    failures.append(f"{level}: no coverage point in {name}, which no bench compiled")
                else:
                    print(f"coverage: {level} {name} holds no procedure or branch, so it has no points")
            except CoverageError as error:
                failures.append(str(error))
        counted = [p for p in places if p[0] in files and p not in excluded]
        lines = [p for p in counted if p[3] == "v_line"]
        branches = [p for p in counted if p[3] == "v_branch" or (p[3] == "v_line" and p[4] in BRANCH_LINE_KINDS)]
        for title, group in (("line", lines), ("branch", branches)):
            hit = sum(1 for p in group if places[p] > 0)
            percent = 100.0 * hit / len(group) if group else 0.0
            verdict = "ok" if percent >= args.minimum else "LOW"
            print(f"coverage: {level} {title} {percent:.1f}% ({hit} of {len(group)} points) {verdict}")
            if not group or percent < args.minimum:
                failures.append(f"{level} {title} coverage {percent:.1f}% is below {args.minimum:.0f}%")
        uncovered += [p for p in counted if places[p] == 0 and (p in lines or p in branches)]
    print(f"coverage: {len(excluded)} points excluded by {len(exclusions)} entries")

    # List what no run reached
    report = os.path.join(args.out, "uncovered.txt")
    with open(report, "w") as handle:
        for place in sorted(set(uncovered)):
            handle.write(f"{place[0]}:{place[1]}: {place[3][2:]} {place[4]}: {text_of(place)}\n")
    print(f"coverage: {len(set(uncovered))} points not reached, listed in {os.path.relpath(report, ROOT)}")

    for failure in failures:
        print(f"coverage: FAIL {failure}")
    if failures:
        return 1
    print("coverage: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
