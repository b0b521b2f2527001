#!/usr/bin/env python3
# ============================================================================
# random_patterns.py               Random loads in the format of patterns.txt
# ============================================================================
"""Write patterns with random loads and inputs over the five allowed capture
kinds, every expected value and the gate and clamp fields X. With
--observed, take them from a dump of the pattern bench instead."""

import argparse
import hashlib
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "dft"))
from fault_inject import instances, pin_directions  # noqa: E402
from pattern_files import Netlist, read_chains  # noqa: E402

KINDS = [("clk", "none"), ("reg_clk", "none"), ("clk", "rst_n"), ("reg_clk", "rst_n"), ("reg_clk", "reg_rst_n")]
PROTOCOL = ("clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en")


def memory_cones(path, cells, flops, outputs):
    """Flops and outputs whose logic cone reaches a memory output. Their
    values depend on what the memories hold, which differs between a serial
    and a parallel load."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    table = instances(text)
    directions = pin_directions(cells)
    memory_nets = set()
    for name, (cell, start, end, _) in table.items():
        if cell.startswith("fakeram"):
            block = re.search(r"\.rd_out\(\{(.*?)\}\)", text[start:end], re.S)
            memory_nets.update(net.strip() for net in block.group(1).split(","))
    driver = {}
    for name, (cell, _, _, pins) in table.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                driver[net] = name
    reached = {}

    def reaches(net):
        stack, seen = [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in memory_nets or reached.get(net):
                return True
            source = driver.get(net)
            if source is None or table[source][0].startswith(("SDF", "DFF", "DLL", "ICG")):
                continue
            cell, _, _, pins = table[source]
            stack += [n for p, n in pins.items() if directions[cell].get(p) == "input"]
        return False

    masked_flops = {flop for flop in flops if reaches(table[flop][3]["D"])}
    masked_outputs = {name for name in outputs if reaches(name)}
    return masked_flops, masked_outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--observed", help="observed.txt of a bench run with --dump")
    parser.add_argument("--cells", nargs="+", help="cell models, to mask the memory cones of --observed")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    chains = read_chains(options.chains)
    inputs = [name for name in netlist.bits("input") if name not in PROTOCOL and not name.startswith("scan_in[")]
    outputs = [name for name in netlist.bits("output") if not name.startswith("scan_out[")]
    observed = {}
    if options.observed:
        with open(options.observed, encoding="utf-8") as handle:
            for line in handle:
                _, number, po, qn, gate, clamp = line.split()
                observed[int(number)] = (po[::-1].upper(), qn[::-1].upper(), gate.upper(), clamp.upper())
    flops = [flop.name for chain in chains for flop in chain.flops]
    if observed and options.cells:
        masked_flops, masked_outputs = memory_cones(options.netlist, options.cells, flops, outputs)
        for number, (po, qn, gate, clamp) in observed.items():
            po = "".join("X" if name in masked_outputs else bit for name, bit in zip(outputs, po))
            qn = "".join("X" if name in masked_flops else bit for name, bit in zip(flops, qn))
            observed[number] = (po, qn, gate, clamp)
        print(f"{len(masked_flops)} flops and {len(masked_outputs)} outputs behind memory outputs masked")
    with open(options.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()

    chooser = random.Random(options.seed)
    lines = [f"netlist_sha256 {digest}"]
    lines += [f"input {name}" for name in inputs] + [f"output {name}" for name in outputs]
    for number in range(options.count):
        capture, reset = KINDS[number % len(KINDS)]
        po, qn, gate, clamp = observed.get(number, ("X" * len(outputs), "X" * len(flops), "X", "X"))
        lines.append(f"pattern {number} capture {capture} reset {reset} gate {gate} clamp {clamp}")
        for chain in chains:
            lines.append(f"load {chain.index} {''.join(chooser.choice('01') for _ in range(chain.length))}")
        lines.append(f"pi {''.join(chooser.choice('01') for _ in inputs)}")
        lines.append(f"po {po}")
        start = 0
        for chain in chains:
            lines.append(f"unload {chain.index} {qn[start:start + chain.length]}")
            start += chain.length
        lines.append("end")
    with open(options.output, "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
