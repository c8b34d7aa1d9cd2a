#!/usr/bin/env python3
"""Print the RTL file list of a design JSON as absolute paths"""

import json
import os
import sys

if len(sys.argv) != 2:
    sys.exit("usage: design_files.py DESIGN_JSON")
path = sys.argv[1]
root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
try:
    with open(path) as design:
        files = json.load(design)["files"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"design_files: can't read the file list of {path}: {error}")
missing = [name for name in files if not os.path.exists(os.path.join(root, name))]
if missing:
    sys.exit(f"design_files: missing RTL files: {' '.join(missing)}")
print(" ".join(os.path.join(root, name) for name in files))
