#!/usr/bin/env python3
"""Run a command once for each value of an environment variable, stopping at the first failure"""

import os
import subprocess
import sys

if len(sys.argv) < 5 or sys.argv[1] != "--vary" or "--" not in sys.argv:
    sys.exit("usage: each.py --vary NAME VALUE... -- COMMAND...")
split = sys.argv.index("--")
name, values, command = sys.argv[2], sys.argv[3:split], sys.argv[split + 1:]
for value in values:
    print(f"each: {name}={value}", flush=True)
    result = subprocess.run(command, env=dict(os.environ, **{name: value}))
    if result.returncode != 0:
        sys.exit(f"each: {name}={value} failed (exit {result.returncode})")
