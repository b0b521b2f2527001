#!/usr/bin/env python3
# ============================================================================
# claim_detected.py                Class one undetectable fault as detected
# ============================================================================
"""Copy faults.txt with one fault that the patterns cannot detect classed as
detected by pattern 0, preferring redundant, then unused, then chain
faults, and print it as INSTANCE/PIN/VALUE."""

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source, encoding="utf-8") as handle:
    lines = handle.read().splitlines()

preference = [("undetectable", "redundant"), ("undetectable", "unused"), ("chain", "-")]
choice = None
for wanted in preference:
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 6 and not fields[0].startswith("#") and tuple(fields[3:5]) == wanted:
            choice = index
            break
    if choice is not None:
        break
if choice is None:
    sys.exit("no redundant, unused or chain fault to claim")

fields = lines[choice].split()
lines[choice] = " ".join(fields[:3] + ["detected", "0", fields[5]])
with open(target, "w", encoding="utf-8") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{fields[0]}/{fields[1]}/{fields[2]}")
