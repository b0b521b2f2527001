#!/usr/bin/env python3
# ============================================================================
# eco_patch.py                     Functional ECO patch from two netlists
# ============================================================================
"""Finds the registers whose next state differs between the synthesized
netlist of the release and that of the patched RTL, and writes the patch
that turns the one into the other: the new registers, the fan-in cones of
the changed and new registers copied from the new netlist, and the pins
that they drive. The layout stage applies the patch to the routed
database. The same patch applied to the old netlist gives a netlist for the
equivalence proof, which must find no difference.

    eco_patch.py --old OLD.v --new NEW.v --libraries LIST --patch OUT.tcl
                 [--netlist PATCHED.v] [--points FILE] [--report FILE]
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

PREFIX = "eco_split_"
NET_PREFIX = "eco_split_net"
WIDTH = 256
PASSES = 48
BIASES = (0.5, 0.5, 0.5, 0.1, 0.9, 0.03, 0.97, 0.5)


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clocks = set()
        self.sequential = False
        self.macro = False

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        macro_file = "fakeram" in path
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if match:
                cell = Cell(match.group(1))
                cell.macro = macro_file
                cells[cell.name] = cell
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if match and cell is not None:
                pin = match.group(2)
                pin_depth = depth
            if cell is not None:
                if re.match(r"(ff|latch|statetable)\s*\(", stripped) or "clock_gating_integrated_cell" in stripped:
                    cell.sequential = True
                if pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        cell.direction[pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"(.*)\"", stripped)
                    if match:
                        cell.function[pin] = match.group(1)
                    if re.match(r"clock\s*:\s*true", stripped):
                        cell.clocks.add(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
    return cells


def compile_function(expression, inputs):
    """Liberty function to a Python expression on integer bit vectors."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in sorted(inputs, key=len, reverse=True):
        text = re.sub(r"\b%s\b" % name, "v[%r]" % name, text)
    return compile(text, expression, "eval")


# ============================================================================
# Netlist
# ============================================================================

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.text = open(path).read()
        self.cells = cells
        self.inputs = []
        self.outputs = []
        for way, high, low, name in PORT.findall(self.text):
            bits = [name] if high == "" else ["%s[%d]" % (name, b) for b in range(int(low), int(high) + 1)]
            (self.inputs if way == "input" else self.outputs).extend(bits)
        self.instances = {}
        body = self.text[self.text.index(");", self.text.index("module ")) + 2:]
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "endmodule"):
                continue
            if master not in cells:
                raise SystemExit("eco_patch.py: no Liberty cell %s (instance %s)" % (master, name))
            self.instances[clean(name)] = (master, {pin: clean(net) for pin, net in CONNECTION.findall(pins)})
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                if cell.direction.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = (None, port)

    def is_state(self, name):
        cell = self.cells[self.instances[name][0]]
        return cell.sequential or cell.macro

    def endpoints(self):
        """Data inputs of registers, clock gates and macros, and outputs."""
        points = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            if not (cell.sequential or cell.macro):
                continue
            for pin, net in pins.items():
                if cell.direction.get(pin) == "input" and pin not in cell.clocks:
                    points[(name, pin)] = net
        for port in self.outputs:
            points[("", port)] = port
        return points

    def leaf_key(self, net):
        """The state output or port that drives a net, or None for logic."""
        name, pin = self.driver.get(net, (None, None))
        if pin is None:
            return ("undriven", net)
        if name is None:
            return ("port", pin)
        if self.is_state(name):
            return ("state", name, pin)
        return None

    def order(self):
        """Logic instances, each after the logic that drives it."""
        done = set()
        result = []
        for start in self.instances:
            if start in done or self.is_state(start):
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                if expanded:
                    done.add(name)
                    result.append(name)
                    continue
                stack.append((name, True))
                master, pins = self.instances[name]
                for pin, net in pins.items():
                    if self.cells[master].direction.get(pin) != "input":
                        continue
                    driver = self.driver.get(net, (None, None))[0]
                    if driver is not None and driver not in done and not self.is_state(driver):
                        stack.append((driver, False))
        return result


# ============================================================================
# Simulation
# ============================================================================

def leaf_word(key, number):
    seed = hashlib.sha256(repr((key, number)).encode()).digest()
    generator = random.Random(seed)
    bias = BIASES[number % len(BIASES)]
    word = 0
    for bit in range(WIDTH):
        if generator.random() < bias:
            word |= 1 << bit
    return word


def simulate(netlist, number, order, programs):
    mask = (1 << WIDTH) - 1
    value = {}
    for net in list(netlist.driver):
        key = netlist.leaf_key(net)
        if key is not None:
            value[net] = leaf_word(key, number)
    for name in order:
        master, pins = netlist.instances[name]
        inputs = {pin: value.get(net, 0) for pin, net in pins.items()
                  if netlist.cells[master].direction.get(pin) == "input"}
        for pin, program in programs[master].items():
            if pin in pins:
                value[pins[pin]] = eval(program, {}, {"v": inputs}) & mask
    return value


def programs_for(netlist):
    programs = {}
    for master, _ in netlist.instances.values():
        if master in programs:
            continue
        cell = netlist.cells[master]
        inputs = [pin for pin, way in cell.direction.items() if way == "input"]
        programs[master] = {}
        if cell.sequential or cell.macro:
            continue
        for pin in cell.outputs():
            function = cell.function.get(pin)
            if function is None:
                raise SystemExit("eco_patch.py: %s/%s has no function" % (master, pin))
            function = {"0": "0", "1": "1"}.get(function.strip(), function)
            programs[master][pin] = compile_function(function, inputs)
    return programs


# ============================================================================
# Patch
# ============================================================================

def changed_points(old, new, forced):
    """Endpoints of the new netlist whose function differs from the old."""
    old_points = old.endpoints()
    new_points = new.endpoints()
    old_order, new_order = old.order(), new.order()
    old_programs, new_programs = programs_for(old), programs_for(new)
    fresh = set(point for point in new_points if point not in old_points)
    gone = set(point for point in old_points if point not in new_points)
    changed = set(point for point in forced if point in new_points and point not in fresh)
    for number in range(PASSES):
        old_value = simulate(old, number, old_order, old_programs)
        new_value = simulate(new, number, new_order, new_programs)
        for point, net in new_points.items():
            if point in fresh or point in changed:
                continue
            if old_value.get(old_points[point], 0) != new_value.get(net, 0):
                changed.add(point)
    return fresh, changed, gone


def cone(netlist, nets):
    """Logic instances in the fan-in of the nets, up to state and ports."""
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        name = netlist.driver.get(net, (None, None))[0]
        if name is None or name in found or netlist.is_state(name):
            continue
        found.add(name)
        master, pins = netlist.instances[name]
        for pin, other in pins.items():
            if netlist.cells[master].direction.get(pin) == "input":
                stack.append(other)
    return found


def related_registers(netlist, name):
    """Registers that a register reads or feeds through logic alone."""
    found = set()
    master, pins = netlist.instances[name]
    stack = [pins["D"]]
    seen = set()
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net, (None, None))[0]
        if driver is None or driver in seen:
            continue
        seen.add(driver)
        if netlist.is_state(driver):
            found.add(driver)
            continue
        driver_master, driver_pins = netlist.instances[driver]
        stack.extend(other for pin, other in driver_pins.items()
                     if netlist.cells[driver_master].direction.get(pin) == "input")
    stack = [pins["QN"]]
    seen = set()
    while stack:
        net = stack.pop()
        for load, _ in netlist.loads.get(net, []):
            if load in seen:
                continue
            seen.add(load)
            if netlist.is_state(load):
                found.add(load)
                continue
            load_master, load_pins = netlist.instances[load]
            stack.extend(other for pin, other in load_pins.items()
                         if netlist.cells[load_master].direction.get(pin) == "output")
    found.discard(name)
    return found


def tcl_word(text):
    return "{%s}" % text


def build_patch(old, new, fresh, changed):
    """New registers, copied logic and the pins that they drive."""
    new_registers = sorted(set(name for name, _ in fresh if name))
    for name in new_registers:
        master = new.instances[name][0]
        if not master.startswith("DFF"):
            raise SystemExit("eco_patch.py: new state element %s is a %s, not a flip-flop" % (name, master))
    targets = sorted(changed) + sorted(point for point in fresh if point[0] in new_registers)
    for name, pin in targets:
        if name == "":
            raise SystemExit("eco_patch.py: output %s changes; the patch connects register inputs only" % pin)
    logic = cone(new, [new.endpoints()[point] for point in targets])

    def net_reference(net):
        key = new.leaf_key(net)
        if key is None:
            return "new " + NET_PREFIX + net
        if key[0] == "port":
            return "port " + key[1]
        if key[0] == "state":
            name, pin = key[1], key[2]
            if name in new_registers:
                return "new " + NET_PREFIX + net
            return "pin %s %s" % (name, pin)
        raise SystemExit("eco_patch.py: net %s has no driver" % net)

    registers = []
    for name in new_registers:
        master, pins = new.instances[name]
        clock_net = pins["CLK"]
        clock_driver = new.driver.get(clock_net, (None, None))
        # A register of the old netlist on the same clock net serves as the
        # reference for the clock tree leaf and the scan enable.
        reference = None
        neighbours = [n for n, _ in new.loads.get(clock_net, [])]
        related = related_registers(new, name)
        for other in sorted(neighbours, key=lambda n: (n not in related, n)):
            if other in old.instances and other not in new_registers and new.instances[other][0].startswith("DFF"):
                reference = other
                break
        if reference is None:
            raise SystemExit("eco_patch.py: no register of the release shares the clock of %s" % name)
        if clock_driver[0] is not None and new.is_state(clock_driver[0]) and clock_driver[0] not in old.instances:
            raise SystemExit("eco_patch.py: %s is clocked by a new clock gate" % name)
        registers.append((name, master, reference, net_reference(pins["D"]), NET_PREFIX + pins["QN"]))
    copies = []
    for name in sorted(logic):
        master, pins = new.instances[name]
        cell = new.cells[master]
        connections = []
        for pin, net in sorted(pins.items()):
            if cell.direction.get(pin) == "output":
                connections.append((pin, "new " + NET_PREFIX + net))
            else:
                connections.append((pin, net_reference(net)))
        copies.append((PREFIX + name, master, connections))
    reconnections = []
    for name, pin in sorted(changed):
        reconnections.append((name, pin, net_reference(new.endpoints()[(name, pin)])))
    return registers, copies, reconnections, logic


def write_tcl(path, registers, copies, reconnections):
    lines = ["# Generated by scripts/eco_patch.py, do not edit", ""]
    lines.append("set eco_registers {")
    for name, master, reference, data, output in registers:
        lines.append("    {%s %s %s {%s} %s}" % (tcl_word(name), master, tcl_word(reference), data, tcl_word(output)))
    lines.append("}")
    lines.append("set eco_cells {")
    for name, master, connections in copies:
        pins = " ".join("{%s {%s}}" % (pin, reference) for pin, reference in connections)
        lines.append("    {%s %s {%s}}" % (tcl_word(name), master, pins))
    lines.append("}")
    lines.append("set eco_pins {")
    for name, pin, reference in reconnections:
        lines.append("    {%s %s {%s}}" % (tcl_word(name), pin, reference))
    lines.append("}")
    open(path, "w").write("\n".join(lines) + "\n")


def escape(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def write_netlist(path, old, registers, copies, reconnections):
    """The old netlist with the patch applied, for the equivalence proof."""
    def net_name(reference):
        kind, rest = reference.split(" ", 1)
        if kind == "new":
            return escape(rest)
        if kind == "port":
            return escape(rest)
        name, pin = rest.rsplit(" ", 1)
        return escape(old.instances[name][1][pin])

    text = old.text
    wires = set()
    for name, pin, reference in reconnections:
        master, pins = old.instances[name]
        match = re.search(r"^\s*%s\s+%s\s*\((.*?)\)\s*;" % (re.escape(master), re.escape(escape(name).strip())), text, re.M | re.S)
        if match is None:
            raise SystemExit("eco_patch.py: %s not found in the old netlist" % name)
        body = re.sub(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, ".%s(%s)" % (pin, net_name(reference)), match.group(1))
        text = text[:match.start(1)] + body + text[match.end(1):]
    added = []
    for name, master, reference, data, output in registers:
        added.append("  %s %s(.CLK(%s), .D(%s), .QN(%s));" % (
            master, escape(name), escape(old.instances[reference][1]["CLK"]), net_name(data), escape(output)))
        wires.add(escape(output))
    for name, master, connections in copies:
        pins = ", ".join(".%s(%s)" % (pin, net_name(reference)) for pin, reference in connections)
        added.append("  %s %s(%s);" % (master, escape(name), pins))
        for pin, reference in connections:
            if reference.startswith("new "):
                wires.add(net_name(reference))
    # Wires are declared ahead of the instances that use them.
    head = text.index("\n", text.index(");", text.index("module "))) + 1
    declarations = "".join("  wire %s;\n" % wire for wire in sorted(wires))
    end = text.rindex("endmodule")
    text = text[:head] + declarations + text[head:end] + "\n".join(added) + "\n" + text[end:]
    open(path, "w").write(text)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--libraries", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--points")
    parser.add_argument("--report")
    options = parser.parse_args()

    paths = open(options.libraries).read().split()
    cells = read_liberty(paths)
    old = Netlist(options.old, cells)
    new = Netlist(options.new, cells)
    forced = set()
    if options.points:
        for line in open(options.points):
            if line.strip():
                name, pin = line.split()
                forced.add((name, pin))

    fresh, changed, gone = changed_points(old, new, forced)
    if gone:
        raise SystemExit("eco_patch.py: the new netlist drops %d endpoints, such as %s" % (len(gone), sorted(gone)[0]))
    registers, copies, reconnections, logic = build_patch(old, new, fresh, changed)
    write_tcl(options.patch, registers, copies, reconnections)
    if options.netlist:
        write_netlist(options.netlist, old, registers, copies, reconnections)

    by_unit = defaultdict(int)
    for name, _ in changed:
        by_unit[name.split(".")[0]] += 1
    lines = [
        "Endpoints changed      %6d" % len(changed),
        "Endpoints forced       %6d" % len(forced),
        "Registers added        %6d" % len(registers),
        "Logic cells copied     %6d" % len(copies),
        "Pins reconnected       %6d" % len(reconnections),
        "",
        "Changed endpoints by unit:",
    ]
    lines += ["  %-20s %6d" % (unit, count) for unit, count in sorted(by_unit.items())]
    lines += ["", "Registers added:"] + ["  " + entry[0] for entry in registers]
    lines += ["", "Changed endpoints:"] + ["  %s %s" % point for point in sorted(changed)]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        open(options.report, "w").write(text)


if __name__ == "__main__":
    main()
