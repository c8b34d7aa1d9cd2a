# Kit views, tool runs and verdicts of the metric scripts

import os
import subprocess
import sys
import threading
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
NLDM = os.path.join(PLATFORM, "lib", "NLDM")
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
FLAVOURS = ("RVT", "LVT", "SLVT")
MACROS = ("fakeram7_128x64", "fakeram_256x64", "fakeram_256x128")
CORNERS = ("SS", "TT", "FF")


class MetricError(Exception):
    pass


def untimed_gate_fix(path, workdir):
    """Copy of a sequential view whose clock gates keep their falling arc unconditional.

    OpenSTA takes the condition on an ICG's CLK to GCLK fall arc as a mode, so a gate whose enable is
    constant passes no rising clock edge and its registers get no arrival at all. The copy drops that
    condition, and timing through the gate stays as the kit's tables give it."""
    with open(path) as view:
        lines = view.read().split("\n")
    dropped = 0
    for index in range(1, len(lines)):
        if lines[index].strip() == 'when : "(ENA) + (!ENA * SE)";' and "combinational_fall" in lines[index - 1]:
            lines[index] = ""
            dropped += 1
    if dropped == 0:
        raise MetricError(f"{path} has no conditional clock-gate arc to drop; the kit's view has changed")
    os.makedirs(workdir, exist_ok=True)
    copy = os.path.join(workdir, os.path.basename(path))
    # Write aside and rename, because sessions of one corner run side by side.
    partial = f"{copy}.{os.getpid()}.{threading.get_ident()}"
    with open(partial, "w") as view:
        view.write("\n".join(lines))
    os.replace(partial, copy)
    return copy


def liberty(corner, workdir, extra=()):
    """Liberty files of every flavour the flow uses at one corner, the SRAM views and any extra views"""
    if corner not in CORNERS:
        raise MetricError(f"unknown corner {corner}, expected one of {' '.join(CORNERS)}")
    files = []
    for flavour in FLAVOURS:
        files += [f"asap7sc7p5t_AO_{flavour}_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{flavour}_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib",
                  f"asap7sc7p5t_SIMPLE_{flavour}_{corner}_nldm_211120.lib.gz"]
    # The SRAM views are typical only and serve every corner.
    files += [f"{macro}.lib" for macro in MACROS]
    paths = [os.path.join(NLDM, name) for name in files] + list(extra)
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise MetricError(f"Liberty view {missing[0]} not found")
    return [untimed_gate_fix(path, workdir) if "_SEQ_" in path else path for path in paths]


def need(path, what):
    if not path or not os.path.isfile(path):
        raise MetricError(f"{what} {path or '(not given)'} not found")
    return os.path.abspath(path)


def tool_env(values):
    """Environment of a tool session: sign-off's view of the SDC, with scan enable held low"""
    env = dict(os.environ)
    env.pop("FLOW_SCAN_EN_FREE", None)
    env.update({key: str(value) for key, value in values.items()})
    return env


def run_tool(command, log, env, timeout, name):
    """Run a tool to a log; a non-zero exit or a time-out fails the metric"""
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    print(f"{name}: running {' '.join(command[:2])} ..., log {log}", flush=True)
    start = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise MetricError(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise MetricError(f"{command[0]} can't run: {error}")
    if status != 0:
        with open(log) as text:
            tail = [line.rstrip() for line in text.readlines()[-5:]]
        raise MetricError(f"{command[0]} stopped with exit {status}, see {log}: {' | '.join(tail)}")
    print(f"{name}: {command[0]} finished in {time.time() - start:.0f} s", flush=True)


def openroad(script, log, env, timeout, name):
    run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], log, env, timeout, name)


def sta(script, log, env, timeout, name):
    run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script], log, env, timeout, name)


def read_rows(path, fields):
    """Rows of a tab-separated table that a Tcl step wrote; fields maps each tag to its column count"""
    if not os.path.isfile(path):
        raise MetricError(f"table {path} was not written")
    rows = {tag: [] for tag in fields}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            columns = line.rstrip("\n").split("\t")
            if columns[0] not in fields or len(columns) != fields[columns[0]] + 1:
                raise MetricError(f"{path}:{number} can't be parsed: {line.strip()[:120]}")
            rows[columns[0]].append(columns[1:])
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise MetricError(f"{where}: {text!r} is not a number")


class Verdict:
    """Items and figures of one metric, and its PASS or FAIL line"""

    def __init__(self, name):
        self.name = name
        self.misses = []

    def item(self, label, ok, detail):
        print(f"{self.name}: {'pass' if ok else 'FAIL'} {label}: {detail}", flush=True)
        if not ok:
            self.misses.append(label)

    def figure(self, key, value, unit=""):
        print(f"FIGURE {key} {value}{(' ' + unit) if unit else ''}", flush=True)

    def note(self, text):
        print(f"{self.name}: note: {text}", flush=True)

    def finish(self):
        if self.misses:
            print(f"{self.name}: FAIL, {len(self.misses)} missed: {', '.join(self.misses)}", flush=True)
            sys.exit(1)
        print(f"{self.name}: PASS", flush=True)
        sys.exit(0)

    def abort(self, error):
        print(f"{self.name}: FAIL, {error}", flush=True)
        sys.exit(1)
