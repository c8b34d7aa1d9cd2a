#!/usr/bin/env python3
"""Print the RTL file list of a design JSON as absolute paths"""

import argparse
import json
import os
import re
import sys


def files_of(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    try:
        with open(path) as design:
            data = json.load(design)
        return root, data["top"], data["files"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"design_files: can't read the file list of {path}: {error}")


parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--hardened", action="append", default=[],
                    help="design JSON of a hardened block, whose top module file is left out")
args = parser.parse_args()

root, _, files = files_of(args.design)
missing = [name for name in files if not os.path.exists(os.path.join(root, name))]
if missing:
    sys.exit(f"design_files: missing RTL files: {' '.join(missing)}")

# Leave out the file that defines a hardened block, which the flow reads as a macro
for block in args.hardened:
    _, top, _ = files_of(block)
    pattern = re.compile(rf"^\s*module\s+{re.escape(top)}\b", re.MULTILINE)
    defining = [name for name in files if pattern.search(open(os.path.join(root, name)).read())]
    if len(defining) != 1:
        sys.exit(f"design_files: {len(defining)} files define {top}, expected one")
    files.remove(defining[0])

print(" ".join(os.path.join(root, name) for name in files))
