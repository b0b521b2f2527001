#!/usr/bin/env python3
# ============================================================================
# flip_scan_out.py                 Flip one scan_out compare of the serial vectors
# ============================================================================
"""Copy the vector file of the serial bench with the first scan_out compare
of the second unload inverted, so that the flip falls on a captured value."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "dft"))
from stil_read import load  # noqa: E402

stil_path, source, target = sys.argv[1:4]
outputs = load(stil_path).outputs
columns = [index for index, name in enumerate(outputs) if name.startswith("scan_out[")]

with open(source, encoding="utf-8") as handle:
    lines = handle.read().splitlines()
unloads, done = 0, False
for number, line in enumerate(lines):
    tag, driven, strobed = line.split()
    if tag.endswith(":load_unload:0"):
        unloads += 1
    if unloads < 3 or not tag.split(":")[1].startswith("load_unload"):
        continue
    for column in columns:
        if strobed[column] in "LH":
            strobed = strobed[:column] + {"L": "H", "H": "L"}[strobed[column]] + strobed[column + 1:]
            lines[number] = f"{tag} {driven} {strobed}"
            print(f"{tag}: {outputs[column]} compare flipped to {strobed[column]}")
            done = True
            break
    if done:
        break
if not done:
    sys.exit("no scan_out compare to flip")
with open(target, "w", encoding="utf-8") as handle:
    handle.write("\n".join(lines) + "\n")
