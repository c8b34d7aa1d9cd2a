#!/usr/bin/env python3
"""Run a flow stage when the content of its inputs or its command has changed"""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def sections(text, names):
    """The blocks of a settings file whose first line is one of the given comments"""
    kept = []
    for block in text.split("\n\n"):
        lines = block.strip("\n").split("\n")
        if lines and lines[0].startswith("#") and lines[0].lstrip("# ").strip() in names:
            kept.append(block.strip("\n"))
    missing = set(names) - {block.split("\n")[0].lstrip("# ").strip() for block in kept}
    if missing:
        sys.exit(f"stage: sections {', '.join(sorted(missing))} not found")
    return "\n\n".join(kept).encode()


def digest(command, inputs):
    """One hash over the command and the content of every input; PATH::A::B takes only sections A and B"""
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for spec in inputs:
        path, *names = spec.split("::")
        try:
            with open(path, "rb") as handle:
                content = handle.read()
        except OSError as error:
            sys.exit(f"stage: input {path} can't be read: {error}")
        if names:
            content = sections(content.decode(), names)
        total.update(f"\0{spec}\0{hashlib.sha256(content).hexdigest()}".encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command given")

    wanted = digest(command, args.inputs)
    try:
        with open(args.stamp) as stamp:
            current = stamp.read().strip()
    except OSError:
        current = ""
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if current == wanted and not missing:
        print(f"stage: {args.name} is up to date ({wanted[:12]})")
        return

    reason = "outputs missing" if current == wanted else "inputs changed" if current else "never run"
    print(f"stage: running {args.name} ({reason})", flush=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    start = time.time()
    result = subprocess.run(command)
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        sys.exit(f"stage: {args.name} failed after {minutes:.1f} min (exit {result.returncode})")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage: {args.name} left no {' '.join(missing)}")
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as stamp:
        stamp.write(wanted + "\n")
    print(f"stage: {args.name} done in {minutes:.1f} min")


if __name__ == "__main__":
    main()
