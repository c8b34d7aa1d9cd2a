#!/usr/bin/env python3
"""Hand-off views of pde_slice and pde_top"""

import argparse
import concurrent.futures
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(SCRIPTS, "..", "metrics"))
import kit  # noqa: E402

LEVELS = ("pde_slice", "pde_top")
CORNERS = ("SS", "TT", "FF")
MACRO_CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
TOOL_TIMEOUT = 3600
MANIFEST = "MANIFEST.tsv"
FIELDS = ("file", "level", "kind", "corner", "mode", "bytes", "sha256", "commit", "run")


class HandoffError(Exception):
    pass


def say(text):
    print(f"handoff: {text}", flush=True)


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            total.update(block)
    return total.hexdigest()


def state(path):
    if not os.path.isfile(path):
        return "missing"
    if os.path.getsize(path) == 0:
        return "empty"
    return digest(path)


def expected_views(modes):
    """(level, kind, corner, mode) of every view the hand-off must hold"""
    views = []
    for level in LEVELS:
        views += [(level, "gds", "", ""), (level, "lef", "", ""), (level, "netlist", "", "")]
        views += [(level, "spef", corner, "") for corner in CORNERS]
        views += [(level, "sdc", corner, mode) for mode in modes[level] for corner in CORNERS]
    views += [("pde_slice", "liberty", corner, "") for corner in CORNERS]
    return views


def view_name(level, kind, corner, mode):
    suffix = {"gds": ".gds", "lef": ".lef", "netlist": ".v"}
    if kind in suffix:
        return f"{level}/{level}{suffix[kind]}"
    if kind == "liberty":
        return f"{level}/{level}_{corner.lower()}.lib"
    if kind == "spef":
        return f"{level}/{level}_{corner}.spef"
    return f"{level}/{level}_{mode}_{corner}.sdc"


# Sign-off records

class Signoff:
    """One level's last sign-off: its configuration, the inputs it read with their digests, and its verdict"""

    def __init__(self, root, level, config, folder):
        self.root = root
        self.level = level
        self.folder = folder
        with open(os.path.join(root, config), "rb") as handle:
            self.config = tomllib.load(handle)
        report = os.path.join(folder, "report.json")
        if not os.path.isfile(report):
            raise HandoffError(f"{level}: no sign-off report {report}")
        with open(report) as handle:
            record = json.load(handle)
        if record.get("top") != level or "inputs" not in record:
            raise HandoffError(f"{report} is not a sign-off report of {level} with its inputs")
        self.inputs = record["inputs"]
        self.verdict = record.get("verdict", "unknown")
        finished = datetime.datetime.fromtimestamp(os.path.getmtime(report), datetime.timezone.utc)
        self.finished = finished.strftime("%Y-%m-%d %H:%M UTC")
        self.modes = [(mode["name"], mode["sdc"]) for mode in self.config.get("mode", [])]
        self.commit = ""

    def expand(self, path):
        for name, value in self.config.get("vars", {}).items():
            path = path.replace(f"${name}", value)
        return path.replace("$FLOW_HOME", kit.FLOW_HOME)

    def macro(self, name):
        for macro in self.config.get("macro", []):
            if macro.get("name") == name:
                return macro
        raise HandoffError(f"{self.level}: the sign-off configuration has no [[macro]] {name}")

    def read(self, path):
        """The digest of a file as this sign-off read it"""
        if path not in self.inputs:
            raise HandoffError(f"{self.level}: sign-off did not read {path}")
        return self.inputs[path]

    def run(self):
        layout = self.inputs.get(self.config["files"]["odb"], "")[:12]
        return f"{self.level} sign-off {self.verdict} {self.finished}, layout {layout}"


def find_copy(what, wanted, candidates, problems):
    """The first candidate whose content is the one sign-off read, with that content's digest"""
    seen = []
    for path in candidates:
        found = state(path)
        if found == wanted:
            return path, wanted
        seen.append(f"{path} {found if found in ('missing', 'empty') else 'has other content'}")
    problems.append(f"{what} as signed off (sha256 {wanted[:12]}) not found: {'; '.join(seen)}")
    return None, wanted


# Sources in git

class Git:
    def __init__(self, root):
        self.root = root
        self.blobs = {}

    def call(self, *args, binary=False):
        result = subprocess.run(["git", "-C", self.root, *args], capture_output=True)
        if result.returncode != 0:
            raise HandoffError(f"git {' '.join(args)}: {result.stderr.decode().strip()}")
        return result.stdout if binary else result.stdout.decode()

    def head(self):
        head = self.call("rev-parse", "HEAD").strip()
        dirty = self.call("status", "--porcelain", "--untracked-files=no").strip()
        return head + ("-dirty" if dirty else "")

    def blob_digest(self, blob):
        if blob not in self.blobs:
            self.blobs[blob] = hashlib.sha256(self.call("cat-file", "blob", blob, binary=True)).hexdigest()
        return self.blobs[blob]

    def commit_of(self, sources, depth=400):
        """The newest commit that holds every source with the content given"""
        for commit in self.call("rev-list", f"--max-count={depth}", "HEAD").split():
            tree = {}
            for line in self.call("ls-tree", "-r", commit, "--", *sources).splitlines():
                info, path = line.split("\t", 1)
                tree[path] = info.split()[2]
            if all(path in tree and self.blob_digest(tree[path]) == wanted for path, wanted in sources.items()):
                return commit
        return None

    def text_of(self, path, commit):
        return self.call("show", f"{commit}:{path}", binary=True)


# Inputs

def kit_lef():
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    return [os.path.join(kit.PLATFORM, "lef", name) for name in names + [f"{sram}.lef" for sram in kit.MACROS]]


def gather(args):
    """Every source of the hand-off, checked against what sign-off read, before any tool runs"""
    root = args.root
    problems = []
    slice_signoff = Signoff(root, "pde_slice", args.slice_config, args.slice_signoff)
    top_signoff = Signoff(root, "pde_top", args.top_config, args.top_signoff)
    signoffs = {"pde_slice": slice_signoff, "pde_top": top_signoff}
    plan = {}
    verified = {}
    for level, signoff in signoffs.items():
        if signoff.verdict not in ("PASS", "OPEN", "FAIL"):
            problems.append(f"{level}: the last sign-off in {signoff.folder} says {signoff.verdict}, not a whole run")

    def take(key, what, wanted, candidates):
        plan[key], verified[key] = find_copy(what, wanted, candidates, problems)

    def local(path):
        return os.path.normpath(os.path.join(root, path))

    # Layouts: the slice the top merged must be the slice signed off
    slice_gds = slice_signoff.config["files"]["gds"]
    macro = top_signoff.macro("pde_slice")
    wanted = slice_signoff.read(slice_gds)
    if top_signoff.read(macro["gds"]) != wanted:
        problems.append(f"the top's sign-off read another slice GDS ({top_signoff.read(macro['gds'])[:12]}) "
                        f"than the slice's sign-off ({wanted[:12]})")
    take(("pde_slice", "gds", "", ""), "pde_slice GDS", wanted, [local(slice_gds)])
    top_gds = top_signoff.config["files"]["gds"]
    take(("pde_top", "gds", "", ""), "pde_top GDS", top_signoff.read(top_gds), [local(top_gds)])

    # Slice abstract and timing views, as the top's sign-off read them
    lef = top_signoff.expand(macro["lef"])
    take(("pde_slice", "lef", "", ""), "pde_slice LEF", top_signoff.read(lef),
         [local(lef), os.path.join(args.slice_views, "pde_slice.lef")])
    for corner in CORNERS:
        liberty = top_signoff.expand(macro["lib"][MACRO_CORNERS[corner]])
        take(("pde_slice", "liberty", corner, ""), f"pde_slice Liberty at {corner}", top_signoff.read(liberty),
             [local(liberty), os.path.join(args.slice_views, f"pde_slice_{corner.lower()}.lib")])

    # Netlists, parasitics and databases that sign-off wrote
    for level, signoff in signoffs.items():
        written = [("netlist", "", os.path.join(signoff.folder, "layout", "final.v")),
                   ("database", "", os.path.join(signoff.folder, "layout", "final.odb"))]
        written += [("spef", corner, os.path.join(signoff.folder, "parasitics", f"{corner}.spef")) for corner in CORNERS]
        for kind, corner, path in written:
            found = state(path)
            if found in ("missing", "empty"):
                problems.append(f"{level} {kind}{' at ' + corner if corner else ''} {path} is {found}")
            else:
                plan[(level, kind, corner, "")] = path

    # Constraints as signed off, from the working tree or from history
    git = Git(root)
    for level, signoff in signoffs.items():
        sources = {path: wanted for path, wanted in signoff.inputs.items() if not path.startswith("build/")}
        signoff.commit = git.commit_of(sources)
        if signoff.commit is None:
            problems.append(f"{level}: no commit holds the sources that sign-off read")
        for mode, files in signoff.modes:
            texts = []
            for path in files:
                wanted = signoff.read(path)
                if state(local(path)) == wanted:
                    with open(local(path), "rb") as handle:
                        texts.append((path, handle.read()))
                elif signoff.commit:
                    texts.append((path, git.text_of(path, signoff.commit)))
                else:
                    problems.append(f"{level} {mode}: {path} as signed off (sha256 {wanted[:12]}) not found")
            plan[(level, "constraints", "", mode)] = texts

    # Kit views
    for path in kit_lef():
        if not os.path.isfile(path):
            problems.append(f"kit view {path} is missing")
    return signoffs, plan, verified, problems, git


# Tool sessions

def run_tool(command, log, env, name):
    say(f"{name}: running, log {log}")
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, timeout=TOOL_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise HandoffError(f"{name}: {command[0]} timed out after {TOOL_TIMEOUT} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    if status != 0 or "handoff: wrote" not in text:
        raise HandoffError(f"{name}: {command[0]} stopped with exit {status}, see {log}")
    # A name that matches nothing changes the constraints or drops parasitics, so it fails the view.
    unmatched = [line for line in text.splitlines() if "not found" in line or line.startswith(("Error", "[ERROR"))]
    if unmatched:
        raise HandoffError(f"{name}: {len(unmatched)} names matched nothing, first: {unmatched[0]}, see {log}")
    say(f"{name}: done")
    return text


def openroad(script, log, values, name):
    env = dict(os.environ)
    env.pop("FLOW_SCAN_EN_FREE", None)
    env.update(values)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(SCRIPTS, script)]
    return run_tool(command, log, env, name)


def write_list(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def session_files(work, level, corner, plan, out, kit_views):
    lef = os.path.join(work, f"{level}.lefs")
    write_list(lef, kit_lef() + ([os.path.join(out, view_name("pde_slice", "lef", "", ""))] if level == "pde_top" else []))
    liberty = os.path.join(work, f"{level}_{corner}.libs")
    block = [os.path.join(out, view_name("pde_slice", "liberty", corner, ""))] if level == "pde_top" else []
    write_list(liberty, kit_views[corner] + block)
    return {"HANDOFF_LEF": lef, "HANDOFF_LIBERTY": liberty, "HANDOFF_DESIGN": level,
            "HANDOFF_NETLIST": plan[(level, "netlist", "", "")]}


# Standalone constraints

DELAY = re.compile(r"^set_(input|output)_delay (\S+) (.*) \[get_ports \{(.*)\}\]$")
PERIOD = re.compile(r"^create_clock -name (\S+) -period (\S+) ")


def port_delays(text, where):
    """{(kind, port, options): value} and {clock: period} of a written SDC"""
    delays, periods = {}, {}
    for line in text.splitlines():
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match:
                raise HandoffError(f"{where}: port delay can't be parsed: {line[:120]}")
            kind, value, options, port = match.groups()
            try:
                delays[(kind, port, options)] = float(value)
            except ValueError:
                raise HandoffError(f"{where}: port delay {value!r} is not a number: {line[:120]}")
        match = PERIOD.match(line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    return delays, periods


def body(text):
    return [line for line in text.splitlines() if line and not line.startswith(("#", "set_units"))]


def standalone_problems(text):
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if line.startswith("#"):
            continue
        if re.match(r"\s*source\b", bare) or "/opt/" in line or "$" in bare or "[expr" in bare:
            problems.append(f"line {number} reads a file or a variable: {line[:100]}")
        if line.startswith(("set_input_delay", "set_output_delay")) and " -clock [get_clocks {" not in line:
            problems.append(f"line {number} gives no clock: {line[:100]}")
    return problems


def units_of(log_text, name):
    units = dict(re.findall(r"^ (time|capacitance) 1(\w+)$", log_text, re.M))
    if set(units) != {"time", "capacitance"}:
        raise HandoffError(f"{name}: the session's time and capacitance units were not reported")
    return units


def write_constraints(level, mode, corner, signoffs, plan, out, work, kit_views):
    name = f"{level} {mode} {corner}"
    sources = []
    for index, (path, text) in enumerate(plan[(level, "constraints", "", mode)]):
        copy = os.path.join(work, f"{level}_{mode}_{index}.sdc")
        with open(copy, "wb") as handle:
            handle.write(text)
        sources.append(copy)
    values = session_files(work, level, corner, plan, out, kit_views)
    stem = os.path.join(work, f"{level}_{mode}_{corner}")
    values.update({"HANDOFF_SPEF": plan[(level, "spef", corner, "")], "HANDOFF_SDC": " ".join(sources),
                   "HANDOFF_OUT": f"{stem}.written.sdc", "HANDOFF_COMMANDS": f"{stem}.commands"})
    units = units_of(openroad("level_sdc.tcl", f"{stem}.log", values, f"constraints {name}"), name)
    with open(f"{stem}.written.sdc") as handle:
        written = handle.read()

    # Keep every kind of constraint that the SDC set
    with open(f"{stem}.commands") as handle:
        ran = set(handle.read().split())
    dropped = sorted(command for command in ran if not re.search(rf"^{command}\b", written, re.M))
    if dropped:
        raise HandoffError(f"{name}: write_sdc left out {', '.join(dropped)}")

    # Port delays exactly as sign-off timed them
    delays, periods = port_delays(written, name)
    if not delays:
        raise HandoffError(f"{name}: the written constraints have no port delay")
    timed_path = os.path.join(signoffs[level].folder, "timing", mode, corner, "effective.sdc")
    if not os.path.isfile(timed_path):
        raise HandoffError(f"{name}: sign-off's constraints as read, {timed_path}, are missing")
    with open(timed_path) as handle:
        timed, timed_periods = port_delays(handle.read(), timed_path)
    clock = next(iter(periods))
    scale = periods[clock] / timed_periods[clock]
    differ = [key for key in set(delays) | set(timed)
              if key not in delays or key not in timed or abs(delays[key] - timed[key] * scale) > 1e-3]
    if differ:
        kind, port, options = sorted(differ)[0]
        raise HandoffError(f"{name}: {len(differ)} port delays differ from sign-off's, first {kind} {port} {options}")

    sdc = os.path.join(out, view_name(level, "sdc", corner, mode))
    origin = ", ".join(path for path, _ in plan[(level, "constraints", "", mode)])
    header = [f"# {level} {mode} mode at {corner}, as signed off",
              f"# Generated by scripts/handoff/handoff.py: {origin} as sign-off read it, on the signed-off netlist",
              f"# and parasitics at {corner}, written out by OpenSTA's write_sdc. Port delays count from the",
              "# reference pin's clock arrival, which sign-off chose nearest the mean arrival at this corner.",
              f"set_units -time {units['time']} -capacitance {units['capacitance']}"]
    text = "\n".join(header) + "\n" + written
    problems = standalone_problems(text)
    if problems:
        raise HandoffError(f"{name}: the written constraints do not stand alone: {problems[0]}")
    with open(sdc, "w") as handle:
        handle.write(text)
    say(f"constraints {name}: {len(delays)} port delays as sign-off timed them, units {units['time']} and "
        f"{units['capacitance']}")
    return sdc


def read_back(level, mode, corner, plan, out, work, kit_views):
    """Read a written SDC into a fresh session and require the same constraints from it"""
    name = f"{level} {mode} {corner} read back"
    sdc = os.path.join(out, view_name(level, "sdc", corner, mode))
    stem = os.path.join(work, f"{level}_{mode}_{corner}.back")
    values = session_files(work, level, corner, plan, out, kit_views)
    values.update({"HANDOFF_SPEF": "", "HANDOFF_SDC": sdc, "HANDOFF_OUT": f"{stem}.sdc", "HANDOFF_COMMANDS": f"{stem}.commands"})
    openroad("level_sdc.tcl", f"{stem}.log", values, f"constraints {name}")
    with open(sdc) as handle:
        first = body(handle.read())
    with open(f"{stem}.sdc") as handle:
        second = body(handle.read())
    if first != second:
        line = next((a for a, b in zip(first, second) if a != b), f"{len(first)} against {len(second)} lines")
        raise HandoffError(f"{name}: the constraints changed on reading, first at {line[:120]}")
    say(f"constraints {name}: same {len(first)} lines")


def write_top_lef(plan, out, work):
    lef = os.path.join(out, view_name("pde_top", "lef", "", ""))
    openroad("top_lef.tcl", os.path.join(work, "pde_top_lef.log"),
             {"HANDOFF_ODB": plan[("pde_top", "database", "", "")], "HANDOFF_LEF": lef}, "pde_top LEF")
    return lef


# Manifest

def write_manifest(out, rows, head, signoffs):
    lines = ["# Hand-off views of pde_slice and pde_top, generated by scripts/handoff/handoff.py",
             f"# Collected at {head}. The commit column is the newest commit that holds every source a level's",
             "# sign-off read, and the run column that sign-off's verdict, its report's time and its layout digest."]
    lines += [f"# {signoffs[level].run()}" for level in LEVELS]
    lines.append("\t".join(FIELDS))
    lines += ["\t".join(str(row[field]) for field in FIELDS) for row in rows]
    with open(os.path.join(out, MANIFEST), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def verify(out, modes):
    """Every view the hand-off must hold is listed, present, not empty and as listed"""
    path = os.path.join(out, MANIFEST)
    if not os.path.isfile(path):
        return [f"no manifest {path}"]
    problems = []
    listed = {}
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    if not rows or tuple(rows[0]) != FIELDS:
        return [f"{path} has no header line {' '.join(FIELDS)}"]
    for number, columns in enumerate(rows[1:], 2):
        if len(columns) != len(FIELDS):
            problems.append(f"{path} row {number} can't be parsed")
            continue
        row = dict(zip(FIELDS, columns))
        listed[(row["level"], row["kind"], row["corner"], row["mode"])] = row
        file = os.path.join(out, row["file"])
        found = state(file)
        if found in ("missing", "empty"):
            problems.append(f"{row['file']} is {found}")
        elif found != row["sha256"] or os.path.getsize(file) != int(row["bytes"]):
            problems.append(f"{row['file']} is not the file listed")
        if not row["commit"] or not row["run"]:
            problems.append(f"{row['file']} has no commit or run")
    for view in expected_views(modes):
        if view not in listed:
            problems.append(f"no {' '.join(part for part in view if part)} listed")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--slice-config", default="signoff/pde_slice.toml")
    parser.add_argument("--top-config", default="signoff/pde_top.toml")
    parser.add_argument("--slice-signoff", default="build/signoff/pde_slice")
    parser.add_argument("--top-signoff", default="build/signoff/pde_top")
    parser.add_argument("--slice-views", default="build/flow/pde_slice/abstract_final")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--verify", action="store_true", help="only check a hand-off folder against its manifest")
    args = parser.parse_args()
    modes = {level: args.modes for level in LEVELS}

    if args.verify:
        problems = verify(args.out, modes)
        for problem in problems:
            say(f"FAIL {problem}")
        say(f"FAIL, {len(problems)} problems in {args.out}" if problems else f"PASS, every view in {args.out} is as listed")
        sys.exit(1 if problems else 0)

    try:
        say("checking every source against what sign-off read")
        signoffs, plan, verified, problems, git = gather(args)
        for level in LEVELS:
            found = [mode for mode, _ in signoffs[level].modes]
            if found != args.modes:
                problems.append(f"{level}: sign-off's modes are {' '.join(found)}, not {' '.join(args.modes)}")
        for problem in problems:
            say(f"FAIL {problem}")
        if problems:
            say(f"FAIL, {len(problems)} sources missing or changed; no view was collected")
            sys.exit(1)
        for level in LEVELS:
            say(f"{signoffs[level].run()}, sources as in commit {signoffs[level].commit[:12]}")
            if signoffs[level].verdict != "PASS":
                say(f"note: {level}'s sign-off says {signoffs[level].verdict}")

        # Start from an empty folder, so no view of an earlier hand-off stays
        out = os.path.abspath(args.out)
        if os.path.isdir(out):
            shutil.rmtree(out)
        work = os.path.join(out, "work")
        for folder in LEVELS + ("work",):
            os.makedirs(os.path.join(out, folder), exist_ok=True)

        # Copy and check the copies, as a stage rebuilding now could change a source under the copy
        copied = {}
        for key in expected_views(modes):
            if key[1] in ("sdc",) or key == ("pde_top", "lef", "", ""):
                continue
            target = os.path.join(out, view_name(*key))
            shutil.copyfile(plan[key], target)
            copied[key] = target
            say(f"copied {plan[key]} to {view_name(*key)}")
        for key, wanted in verified.items():
            if digest(copied[key]) != wanted:
                raise HandoffError(f"{view_name(*key)} changed while it was copied")

        # The kit's sequential views with the clock gates' falling arc unconditional, as the metrics read
        # them. With the kit's own views, scan enable held high in shift leaves the registers behind
        # the gates without arrivals, and the mean arrival then picks another reference pin than sign-off.
        try:
            kit_views = {corner: kit.liberty(corner, os.path.join(work, "liberty")) for corner in CORNERS}
        except kit.MetricError as error:
            raise HandoffError(str(error))

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = [pool.submit(write_top_lef, plan, out, work)]
            jobs += [pool.submit(write_constraints, level, mode, corner, signoffs, plan, out, work, kit_views)
                     for level in LEVELS for mode in args.modes for corner in CORNERS]
            errors = [str(job.exception()) for job in jobs if job.exception()]
            if not errors:
                backs = [pool.submit(read_back, level, mode, corner, plan, out, work, kit_views)
                         for level in LEVELS for mode in args.modes for corner in CORNERS]
                errors = [str(job.exception()) for job in backs if job.exception()]
        for error in errors:
            say(f"FAIL {error}")
        if errors:
            say(f"FAIL, {len(errors)} views not written")
            sys.exit(1)

        # The slice's abstract and timing views are known only as the top's sign-off read them
        def run_of(kind, level):
            if kind in ("lef", "liberty") and level == "pde_slice":
                return f"{signoffs['pde_top'].run()}, which read it"
            return signoffs[level].run()

        rows = []
        for level, kind, corner, mode in expected_views(modes):
            file = view_name(level, kind, corner, mode)
            path = os.path.join(out, file)
            rows.append({"file": file, "level": level, "kind": kind, "corner": corner, "mode": mode,
                         "bytes": os.path.getsize(path) if os.path.isfile(path) else 0,
                         "sha256": state(path), "commit": signoffs[level].commit, "run": run_of(kind, level)})
        write_manifest(out, rows, git.head(), signoffs)
    except HandoffError as error:
        say(f"FAIL, {error}")
        sys.exit(1)

    problems = verify(args.out, modes)
    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        say(f"FAIL, {len(problems)} views missing or empty")
        sys.exit(1)
    say(f"PASS, {len(rows)} views in {args.out}, listed in {MANIFEST}")


if __name__ == "__main__":
    main()
