#!/usr/bin/env python3
# ============================================================================
# merge_runs.py                    One result line from the pattern bench shards
# ============================================================================
"""Read the run logs of the shards and print their failure lines and one
pass or fail line for all of them. Exit 1 unless every shard passed."""

import re
import sys

REPORT_LIMIT = 20
PASS = re.compile(r"^PATTERNS PASS (\d+) patterns, (\d+) bits compared")
HEADERS = re.compile(r"^PATTERNS gate and clamp fields: (\d+) compared")

patterns, bits, headers, failed, shown = 0, 0, 0, [], 0
for path in sys.argv[1:]:
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError:
        lines = []
    passes = [PASS.match(line) for line in lines if PASS.match(line)]
    for line in lines:
        if HEADERS.match(line):
            headers += int(HEADERS.match(line).group(1))
        if line.startswith("PATTERNS FAIL") and shown < REPORT_LIMIT:
            print(line)
            shown += 1
    if len(passes) == 1 and not any(line.startswith("PATTERNS FAIL") for line in lines):
        patterns += int(passes[0].group(1))
        bits += int(passes[0].group(2))
    else:
        failed.append(path)

if not sys.argv[1:]:
    failed.append("no shard")
if failed:
    print(f"PATTERNS FAIL {len(failed)} of {len(sys.argv) - 1} shards without a pass line: {' '.join(failed)}")
    sys.exit(1)
print(f"PATTERNS gate and clamp fields: {headers} compared with the enables")
print(f"PATTERNS PASS {patterns} patterns, {bits} bits compared")
