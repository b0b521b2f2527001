#!/usr/bin/env python3
# ============================================================================
# clock_tree.py                    Clock buffers and wiring of a DEF
# ============================================================================
"""Counts the clock buffers of a routed DEF by cell and region, and the wire
of its clock nets by layer.

    clock_tree.py FINAL.def
"""

import collections
import re
import sys


class Failure(Exception):
    pass


def statements(path, section):
    """Yields the statements of a DEF section, each joined into one line."""
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if not inside:
                inside = word == section
                continue
            if word == "END" and line.split()[1:2] == [section]:
                return
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []
    if not inside:
        raise Failure(f"{path} has no {section} section")


def main():
    if len(sys.argv) != 2:
        raise Failure("give one DEF")
    path = sys.argv[1]

    # Units and regions
    units = None
    regions = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \) \+ TYPE", line)
            if match:
                regions[match.group(1)] = [int(value) for value in match.group(2, 3, 4, 5)]
            if line.startswith("COMPONENTS"):
                break
    if units is None:
        raise Failure(f"{path} gives no units")

    # Clock buffers by cell and region
    buffers = collections.Counter()
    placed = {}
    for statement in statements(path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", statement)
        if not match or not match.group(1).startswith("clkbuf_"):
            continue
        x, y = int(match.group(3)), int(match.group(4))
        region = next((name for name, box in regions.items()
                       if box[0] <= x < box[2] and box[1] <= y < box[3]), "outside")
        buffers[(match.group(2), region)] += 1
        placed[match.group(1)] = (x, y)
    if not buffers:
        raise Failure(f"{path} has no clock buffer")

    # Clock wire by layer
    wire = collections.Counter()
    nets = 0
    for statement in statements(path, "NETS"):
        if "+ USE CLOCK" not in statement:
            continue
        nets += 1
        for layer, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (M\d)(?: TAPER)? \( (\d+) (\d+)[^)]*\) \( (\*|\d+) (\*|\d+)", statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            wire[layer] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    if nets == 0:
        raise Failure(f"{path} has no clock net")

    print(f"Clock buffers of {path}")
    print(f"{'Cell':<22} {'Region':<10} {'Count':>6}")
    for (cell, region), count in sorted(buffers.items()):
        print(f"{cell:<22} {region:<10} {count:>6}")
    print(f"{'total':<33} {sum(buffers.values()):>6}")
    print()
    print(f"Wire of {nets} clock nets, um")
    total = sum(wire.values())
    for layer in sorted(wire, key=lambda name: int(name[1:])):
        print(f"{layer:<6} {wire[layer] / units:10.1f} {100.0 * wire[layer] / total:6.1f}%")
    print(f"{'total':<6} {total / units:10.1f}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"clock_tree: {error}", file=sys.stderr)
        sys.exit(1)
