#!/usr/bin/env python3
# ============================================================================
# patched_design.py                Design file of a patched copy
# ============================================================================
"""Writes the design file of a patched copy of the sources. Every path of
the copy's design.json that names a file or folder of the copy is given the
copy's folder, so that sign-off, which runs from the project's root, reads
the patched RTL, bench, model and cases. The bench's case folder is passed
as the define TRF_CASES.

    patched_design.py COPY_FOLDER
"""

import json
import os
import sys


def main():
    folder = sys.argv[1].rstrip("/")
    path = os.path.join(folder, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        target = os.path.join(folder, name)
        if not os.path.exists(target):
            sys.exit(f"{path}: {name} is not in the copy")
        return target

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    defines = bench.get("defines")
    if not isinstance(defines, dict) or "TRF_CASES" not in defines:
        sys.exit(f"{path}: the bench has no define TRF_CASES")
    defines["TRF_CASES"] = '"%s/"' % moved("tests/cases")
    design["model"] = moved(design["model"])

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
