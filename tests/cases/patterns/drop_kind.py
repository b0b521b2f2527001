#!/usr/bin/env python3
# ============================================================================
# drop_kind.py                     Remove every pattern of one header value
# ============================================================================
"""Copy patterns.txt without the patterns whose header has FIELD VALUE,
numbering the rest again from 0."""

import sys

source, target, field, value = sys.argv[1:5]
out, block, number, dropped = [], [], 0, 0
with open(source, encoding="utf-8") as handle:
    for line in handle:
        fields = line.split()
        if fields[:1] == ["pattern"]:
            block = [fields]
        elif block:
            block.append(fields)
            if fields == ["end"]:
                header = dict(zip(block[0][2::2], block[0][3::2]))
                if header.get(field) == value:
                    dropped += 1
                else:
                    block[0][1] = str(number)
                    number += 1
                    out += [" ".join(item) + "\n" for item in block]
                block = []
        else:
            out.append(line)
with open(target, "w", encoding="utf-8") as handle:
    handle.writelines(out)
print(f"{dropped} patterns with {field} {value} dropped, {number} left")
