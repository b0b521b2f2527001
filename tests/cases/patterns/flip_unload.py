#!/usr/bin/env python3
# ============================================================================
# flip_unload.py                   Flip one unload bit of the last reg_clk pattern
# ============================================================================
"""Copy patterns.txt with the first 0 or 1 of the last reg_clk pattern's
unload lines inverted."""

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source, encoding="utf-8") as handle:
    lines = handle.read().splitlines()

last, current = None, None
for index, line in enumerate(lines):
    fields = line.split()
    if fields[:1] == ["pattern"]:
        current = fields[1] if fields[3] == "reg_clk" else None
    elif fields[:1] == ["unload"] and current is not None:
        if any(bit in "01" for bit in fields[2]) and (last is None or last[0] != current):
            last = (current, index)
if last is None:
    sys.exit("no reg_clk pattern with a known unload bit")

pattern, index = last
chain, bits = lines[index].split()[1:3]
position = next(p for p, bit in enumerate(bits) if bit in "01")
flipped = bits[:position] + "10"[int(bits[position])] + bits[position + 1:]
lines[index] = f"unload {chain} {flipped}"
with open(target, "w", encoding="utf-8") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"pattern {pattern}: unload of chain {chain} position {position} flipped to {flipped[position]}")
