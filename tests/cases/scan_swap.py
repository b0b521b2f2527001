#!/usr/bin/env python3
# ============================================================================
# scan_swap.py                     Netlist with two chain links exchanged
# ============================================================================
"""Exchanges the scan inputs of two scan flops of a flat netlist."""

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"^\s*SDF\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\([^;]*?\.SI\(\s*([^()]*?)\s*\)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--first", type=int, default=1, help="flop in netlist order, counted from 1")
    parser.add_argument("--second", type=int, default=2)
    options = parser.parse_args()

    with open(options.netlist, encoding="utf-8") as handle:
        text = handle.read()

    # Flops fed straight from a scan_in port are passed over
    links = [match for match in SCAN_INPUT.finditer(text) if not match.group(2).startswith("scan_in")]
    if max(options.first, options.second) > len(links) or options.first == options.second:
        sys.exit(f"cannot exchange flops {options.first} and {options.second} of {len(links)}")
    early, late = sorted((links[options.first - 1], links[options.second - 1]), key=lambda match: match.start())
    if early.group(2) == late.group(2):
        sys.exit(f"{early.group(1)} and {late.group(1)} share one scan input")

    # An escaped name ends at white space
    def net(match):
        return match.group(2) + " " if match.group(2).startswith("\\") else match.group(2)

    text = (text[:early.start(2)] + net(late) + text[early.end(2):late.start(2)]
            + net(early) + text[late.end(2):])
    with open(options.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"scan inputs exchanged: {early.group(1)} ({early.group(2)}) and {late.group(1)} ({late.group(2)})")


if __name__ == "__main__":
    main()
