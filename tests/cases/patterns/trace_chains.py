#!/usr/bin/env python3
# ============================================================================
# trace_chains.py                  Chains of a netlist traced from its scan ports
# ============================================================================
"""Trace every chain from scan_out back to scan_in through buffers,
inverters, the lockup latch and the scan clamp gates, and write it in the
format of chains.txt, to make test inputs and to compare with the engine's."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "dft"))
from fault_inject import instances, pin_directions  # noqa: E402

PASS = ("BUF", "INV", "HB", "DLL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.netlist, encoding="utf-8") as handle:
        table = instances(handle.read())
    directions = pin_directions(options.cells)
    driver = {}
    for name, (cell, _, _, pins) in table.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                driver[net] = (name, cell, pin)

    def back(net):
        """Walk back from a net to a scan flop QN or a port, counting inversions."""
        parity = 0
        while net in driver:
            name, cell, _ = driver[net]
            pins = table[name][3]
            if cell.startswith("SDFH"):
                return name, parity
            if cell.startswith(PASS):
                parity ^= cell.startswith("INV")
                net = pins["D" if cell.startswith("DLL") else "A"]
            elif cell.startswith("AND2"):
                found = [back(pins[pin]) for pin in ("A", "B")]
                chained = [item for item in found if item[0] and item[0] in table]
                if len(chained) != 1:
                    sys.exit(f"clamp gate {name}: no single chain input")
                return chained[0][0], parity ^ chained[0][1]
            else:
                return None, parity
        return net, parity

    def clock_of(name):
        net = table[name][3]["CLK"]
        while net in driver:
            source, cell, _ = driver[net]
            net = table[source][3]["CLK" if cell.startswith("ICG") else "A"]
        return net

    lines = []
    for index in range(options.chains):
        flops = []
        last, out_inversion = back(f"scan_out[{index}]")
        name = last
        while True:
            source, parity = back(table[name][3]["SI"])
            flops.append((name, parity))
            if source == f"scan_in[{index}]":
                break
            if source not in table:
                sys.exit(f"chain {index}: SI of {name} comes from {source}")
            name = source
        flops.reverse()
        domain = "domain" if flops[0][0].startswith("u_ca.") else "vdd"
        lines.append(f"chain {index} {domain} {len(flops)} {out_inversion}")
        for position, (name, parity) in enumerate(flops):
            lines.append(f"flop {index} {position} {clock_of(name)} {parity} {name}")
        print(f"chain {index}: {len(flops)} flops, out inversion {out_inversion}")
    with open(options.output, "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
