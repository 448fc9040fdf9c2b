#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# patched_design.py  design file of the patched copy
# -----------------------------------------------------------------------------
"""Writes the design file of ECO 1: the project's own, with its RTL and bench
files taken from the patched copy. Everything else stays as it is."""

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
args = parser.parse_args()

design = json.load(open(args.design))
copy = pathlib.Path(args.copy)


def moved(path):
    target = copy / path
    if not target.is_file():
        sys.exit(f"patched_design: {target} is missing")
    return str(target)


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
