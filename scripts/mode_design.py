#!/usr/bin/env python3
# ============================================================================
# mode_design.py                   Design file for a power mode's bench
# ============================================================================
"""Writes a copy of the derivative's design file whose bench serves the
power of one mode. The RTL, clocks and resets stay as they are. The bench
either keeps its files and gains more (a monitor bound into it), or is
replaced by another top, and its runs are replaced.

    mode_design.py --design IN --output OUT [--top TOP] [--files F ...]
                   [--add F ...] --plusargs "+test=A" ["+test=B" ...]
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top")
    parser.add_argument("--files", nargs="+", default=[])
    parser.add_argument("--add", nargs="+", default=[])
    parser.add_argument("--plusargs", nargs="+", required=True)
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)
    bench = design["bench"]

    if options.top:
        if not options.files:
            sys.exit("a new bench top needs its files")
        bench["top"] = options.top
        bench["files"] = list(options.files)
        bench["data"] = []
    bench["files"] += options.add
    bench["plusargs"] = list(options.plusargs)

    for name in bench["files"]:
        if not os.path.exists(name):
            sys.exit(f"{options.output}: the bench file {name} does not exist")
    if len(bench["plusargs"]) > 12:
        sys.exit(f"{options.output}: {len(bench['plusargs'])} bench runs, sign-off takes 12")

    os.makedirs(os.path.dirname(options.output) or ".", exist_ok=True)
    with open(options.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
