#!/usr/bin/env python3
# ============================================================================
# fault_inject.py                  Netlist copy with selectable stuck-at faults
# ============================================================================
"""Pick a seeded sample of detected faults and one stuck-inactive reset gate
fault, and write a netlist copy in which each picked pin is tied to its stuck
value while pattern_fault::select holds the fault's number, with the runs
file of the pattern bench."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pattern_files import INSTANCE, Netlist, read_chains, read_faults, read_patterns, stop  # noqa: E402

SYNC_CELL = re.compile(r"DFFASRHQN")
PASS_CELL = re.compile(r"^(BUF|INV|HB)")


def spelled(net):
    """An escaped name ends at white space, which the pin reader strips."""
    return net + " " if net.startswith("\\") else net


def pin_directions(paths):
    directions = {}
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)endmodule", text, re.M | re.S):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(2), re.M):
                for name in names.split(","):
                    pins[name.strip()] = direction
            directions[match.group(1)] = pins
    return directions


def instances(text):
    """Bare instance name to (cell, start, end, {pin: connection})."""
    table = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        table[name[1:] if name.startswith("\\") else name] = (cell, match.start(), match.end(), pins)
    return table


def reset_trees(table, directions):
    """Nets reached from every synchronizer QN through buffers and
    inverters, with the value each has once the reset is released."""
    loads = {}
    for name, (cell, _, _, pins) in table.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "input":
                loads.setdefault(net, []).append((name, cell, pin))
    released, queue = {}, []
    for name, (cell, _, _, pins) in table.items():
        if SYNC_CELL.match(cell) and pins.get("QN"):
            released[pins["QN"]] = 0
            queue.append(pins["QN"])
    while queue:
        net = queue.pop()
        for name, cell, pin in loads.get(net, []):
            if PASS_CELL.match(cell):
                output = next(n for p, n in table[name][3].items() if directions[cell].get(p) == "output")
                if output not in released:
                    released[output] = released[net] ^ cell.startswith("INV")
                    queue.append(output)
    return released


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--seed", type=int, default=20)
    parser.add_argument("--include", help="INSTANCE/PIN/VALUE of a detected fault to add to the sample")
    parser.add_argument("--output", required=True, help="folder of the faulty netlist and runs file")
    options = parser.parse_args()

    chains = read_chains(options.chains)
    patterns = read_patterns(options.patterns, chains).patterns
    faults = read_faults(options.faults)
    directions = pin_directions(options.cells)
    with open(options.netlist, encoding="utf-8") as handle:
        text = handle.read()
    Netlist(options.netlist)
    table = instances(text)

    detected = [fault for fault in faults if fault.fault_class == "detected"]
    if not detected:
        stop(f"{options.faults} classes no fault as detected")
    for fault in detected:
        if int(fault.detail) >= len(patterns):
            stop(f"fault {fault.instance} {fault.pin} names pattern {fault.detail}, beyond the last")
    chooser = random.Random(options.seed)
    sample = chooser.sample(detected, min(options.count, len(detected)))
    if options.include:
        named = [fault for fault in detected if f"{fault.instance}/{fault.pin}/{fault.value}" == options.include]
        if not named:
            stop(f"{options.include} is not a detected fault of {options.faults}")
        sample = [fault for fault in sample if fault is not named[0]] + named

    released = reset_trees(table, directions)
    gates = []
    for fault in chooser.sample(detected, len(detected)):
        entry = table.get(fault.instance)
        if entry is None or SYNC_CELL.match(entry[0]) or PASS_CELL.match(entry[0]):
            continue
        net = entry[3].get(fault.pin)
        if net in released and fault.value == released[net] and patterns[int(fault.detail)].reset != "none":
            gates.append(fault)
    if not gates:
        stop("no detected fault is a stuck-inactive reset gate first detected by a reset pattern")
    reset_gate = gates[0]
    picked = [(fault, "sample") for fault in sample if fault is not reset_gate] + [(reset_gate, "reset_gate")]

    # Netlist copy, edits applied from the end of the file
    edits = []
    for number, (fault, _) in enumerate(picked, 1):
        entry = table.get(fault.instance)
        if entry is None:
            stop(f"fault instance {fault.instance} is not in {options.netlist}")
        cell, start, end, pins = entry
        direction = directions.get(cell, {}).get(fault.pin)
        net = pins.get(fault.pin)
        if direction is None or not net:
            stop(f"fault pin {fault.instance} {fault.pin}: no such connected pin of {cell}")
        block = text[start:end]
        pin = re.compile(rf"\.{fault.pin}\s*\(\s*{re.escape(net)}\s*\)")
        stuck = f"1'b{fault.value}"
        net = spelled(net)
        if direction == "input":
            block = pin.sub(lambda _: f".{fault.pin}((pattern_fault::select == {number}) ? {stuck} : {net})", block, 1)
        else:
            block = pin.sub(lambda _: f".{fault.pin}(fault_net_{number})", block, 1)
            block = (f" wire fault_net_{number};\n{block}\n"
                     f" assign {net} = (pattern_fault::select == {number}) ? {stuck} : fault_net_{number};")
        edits.append((start, end, block))
    for start, end, block in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + block + text[end:]

    os.makedirs(options.output, exist_ok=True)
    with open(os.path.join(options.output, "trf_faults.v"), "w", encoding="utf-8") as out:
        out.write("package pattern_fault;\n  int select = 0;\nendpackage\n\n" + text)

    first = sorted({int(fault.detail) for fault, _ in picked})
    with open(os.path.join(options.output, "runs.txt"), "w", encoding="utf-8") as out:
        out.write("# select label patterns, each fault run with its first detecting pattern\n")
        out.write(f"run 0 fault-free patterns {' '.join(map(str, first))}\n")
        for number, (fault, role) in enumerate(picked, 1):
            pattern = patterns[int(fault.detail)]
            label = f"{role}:{fault.instance}/{fault.pin}/sa{fault.value}:{pattern.capture}/{pattern.reset}"
            out.write(f"run {number} {label} patterns {fault.detail}\n")
            print(f"fault {number:2d}  {role:<10}  {fault.instance} {fault.pin} stuck-at {fault.value}, "
                  f"first detected by pattern {fault.detail} ({pattern.capture}, reset {pattern.reset})")


if __name__ == "__main__":
    main()
