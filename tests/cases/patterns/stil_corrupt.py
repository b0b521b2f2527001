#!/usr/bin/env python3
# ============================================================================
# stil_corrupt.py                  Flip one scan_in bit of the pattern STIL
# ============================================================================
"""Copy the STIL with the last scan_in character of the first pattern's
load on chain 0 inverted, which changes the QN that the load leaves in the
first flop of that chain."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source, encoding="utf-8") as handle:
    text = handle.read()
match = re.search(r'"pattern \d+": Call "load_unload" \{\s*"scan_in\[0\]" = ([01\s]+);', text)
if not match:
    sys.exit("no load of chain 0 in the STIL")
data = match.group(1).rstrip()
end = match.start(1) + len(data)
flipped = "10"[int(text[end - 1])]
with open(target, "w", encoding="utf-8") as handle:
    handle.write(text[:end - 1] + flipped + text[end:])
print(f"last scan_in[0] bit of the first load set to {flipped}")
