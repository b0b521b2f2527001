#!/usr/bin/env python3
# ============================================================================
# lane_stage.py                    RTL copies with a lane cost stage added
# ============================================================================
"""Copies the RTL of a patched copy with one more stage on the lane costs.

    lane_stage.py late_lane1 SOURCE_RTL OUTPUT_RTL
    lane_stage.py lane1_add SOURCE_RTL OUTPUT_RTL
    lane_stage.py both_sides SOURCE_RTL OUTPUT_RTL

late_lane1 delays lane 1's cost on the domain boundary by one cycle and
leaves the tags alone. lane1_add doubles the stagger, so that lane 1's cost
and its tag both come a cycle later and the cost is added at 15 cycles.
both_sides delays both lanes and lengthens the tag line to match, which
spends the spare cycle of the latency limit.
"""

import os
import shutil
import sys

LANE_DELAY = ".OUTPUT_DELAY (lane * trf_pkg::LANE_STAGGER)"
TAG_LATENCY = "parameter int LANE_COST_LATENCY  = 10;"
STAGGER = "parameter int LANE_STAGGER       = 1;"


def replace(path, old, new):
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        sys.exit(f"{path}: expected one '{old}'")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("late_lane1", "lane1_add", "both_sides"):
        sys.exit(__doc__)
    fault, source, output = sys.argv[1:]
    shutil.rmtree(output, ignore_errors=True)
    shutil.copytree(source, output)

    if fault == "late_lane1":
        replace(os.path.join(output, "trf_ca.sv"), LANE_DELAY,
                ".OUTPUT_DELAY (lane * (trf_pkg::LANE_STAGGER + 1))")
    elif fault == "lane1_add":
        replace(os.path.join(output, "trf_pkg.sv"), STAGGER,
                "parameter int LANE_STAGGER       = 2;")
    else:
        replace(os.path.join(output, "trf_ca.sv"), LANE_DELAY,
                ".OUTPUT_DELAY (lane * trf_pkg::LANE_STAGGER + 1)")
        replace(os.path.join(output, "trf_pkg.sv"), TAG_LATENCY,
                "parameter int LANE_COST_LATENCY  = 11;")


if __name__ == "__main__":
    main()
