#!/usr/bin/env python3
# ============================================================================
# xclamp_state.py                  Domain state and boundary of a netlist
# ============================================================================
"""Flops, memories and boundary nets of a flat netlist for tests/xclamp_tb.sv."""

import argparse
import re
import sys

# ============================================================================
# Cell models
# ============================================================================

MODULE_PATTERN = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule",
                            re.S | re.M)


def read_models(paths):
    """Output pins of every cell, and the kind of the cells that hold state.

    A kit flop or latch is built from a sequential table. A memory model is
    behavioural.
    """
    outputs = {}
    kinds = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in MODULE_PATTERN.finditer(text):
            name, header, body = match.groups()
            pins = set()
            for item in header.split(","):
                words = re.findall(r"\w+", item)
                if words and words[0] == "output":
                    pins.add(words[-1])
            for declaration in re.finditer(r"\boutput\b([^;]*);", body):
                for item in declaration.group(1).split(","):
                    words = re.findall(r"\w+", re.sub(r"\[.*?\]", "", item))
                    if words:
                        pins.add(words[-1])
            outputs[name] = pins
            if re.search(r"\baltos_(?:dff|latch)\w*\s", body):
                kinds[name] = "flop"
            elif re.search(r"\balways_ff\b|\balways\s*@\s*\(\s*(?:pos|neg)edge", body):
                kinds[name] = "memory"
    return outputs, kinds


# ============================================================================
# Netlist
# ============================================================================

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE_PATTERN = re.compile(r"^\s*(\w+)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN_PATTERN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
BIT_PATTERN = re.compile(r"(\\\S+\s|[A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)")


def split_bits(expression):
    """Bit nets of a pin connection, a concatenation included."""
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    expression += " "
    bits = []
    for match in BIT_PATTERN.finditer(expression):
        name, index, constant = match.groups()
        if constant:
            bits.append(None)
        else:
            bits.append(name.strip() + " " + index.replace(" ", "") if index else name.strip())
    return bits


def clean_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    header_end = body.find(";")
    statements = body[header_end + 1:].split(";")

    ports = {}
    instances = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            direction, _, high, low, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                if high is None:
                    ports[name] = direction
                else:
                    for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name} [{i}]"] = direction
            continue
        if word in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if word == "assign":
            sys.exit(f"assign statements are not handled: {statement[:80]}")
        match = INSTANCE_PATTERN.match(statement)
        if not match:
            sys.exit(f"statement not understood: {statement[:80]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin in PIN_PATTERN.finditer(connections):
            pins[pin.group(1)] = split_bits(pin.group(2))
        instances.append((cell, clean_name(name), pins))
    return ports, instances


# ============================================================================
# Output
# ============================================================================

def read_group(path, group):
    """Members of one group of a DEF, with the escapes of the DEF removed."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path} has no GROUPS section")
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) > 1 and fields[0] == "-" and fields[1] == group:
            return {field.replace("\\", "") for field in fields[2:] if not field.startswith("+")}
    sys.exit(f"{path} has no group {group}")


def reference(scope, net):
    """Hierarchical reference to a net of the design instance."""
    name, _, index = net.partition(" ")
    if name.startswith("\\"):
        return f"{scope}.{name} {index}"
    return f"{scope}.{name}{index}"


def instance_reference(scope, name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return f"{scope}.{name}"
    return f"{scope}.\\{name} "


def state_vector(lines, scope, vector, entries):
    lines.append(f"  logic [{vector.upper()}_COUNT-1:0] {vector};")
    lines.append(f"  string {vector}_name [{vector.upper()}_COUNT];")
    lines.append("")
    for i, (net, label) in enumerate(entries):
        lines.append(f"  assign {vector}[{i}] = {reference(scope, net)};")
    lines.append("")
    lines.append("  initial begin")
    for i, (net, label) in enumerate(entries):
        lines.append(f"    {vector}_name[{i}] = \"{label}\";")
    lines.append("  end")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="trf")
    parser.add_argument("--domain", default="u_ca.", help="instance name prefix of the domain")
    parser.add_argument("--def", dest="layout", help="placed DEF whose group gives the domain's cells")
    parser.add_argument("--group", default="VDD_CA", help="domain group of the DEF")
    parser.add_argument("--clamp", default=r"u_clamp_\w+\.", help="pattern of clamp gate names")
    parser.add_argument("--clamp-data-pin", default="A")
    parser.add_argument("--scope", default="xclamp_tb.dut", help="design instance in the testbench")
    parser.add_argument("--output", required=True)
    parser.add_argument("models", nargs="+", help="cell and macro models")
    options = parser.parse_args()

    outputs, kinds = read_models(options.models)
    ports, instances = read_netlist(options.netlist, options.top)
    clamp_pattern = re.compile(options.clamp)

    # Drivers and readers of every net
    cells = {name: (cell, pins) for cell, name, pins in instances}
    driver = {}
    readers = {}
    for cell, name, pins in instances:
        if cell not in outputs:
            sys.exit(f"no model for cell {cell} of {name}")
        for pin, bits in pins.items():
            for net in bits:
                if net is None:
                    continue
                if pin in outputs[cell]:
                    driver[net] = name
                else:
                    readers.setdefault(net, []).append((name, pin))

    # A cell that the layout adds carries no domain prefix. With a layout, the
    # fence's group decides. Without one, a cell whose every driven input
    # comes from the domain, such as a repair buffer on a domain net, is
    # counted in the domain, since it stands in the fence.
    domain = {name for _, name, _ in instances if name.startswith(options.domain)}
    inputs = {}
    for cell, name, pins in instances:
        inputs[name] = [net for pin, bits in pins.items() if pin not in outputs[cell]
                        for net in bits if net is not None and net in driver]
    grown = options.layout is None
    if options.layout:
        members = read_group(options.layout, options.group)
        named = {name for _, name, _ in instances}
        outside = sorted(name for name in domain if name not in members)
        if outside:
            sys.exit(f"{len(outside)} cells of the domain stand outside its group, first {outside[0]}")
        domain |= members & named
    while grown:
        grown = False
        for cell, name, pins in instances:
            if name in domain or clamp_pattern.search(name) or not inputs[name]:
                continue
            if all(driver[net] in domain for net in inputs[name]):
                domain.add(name)
                grown = True
    added = len(domain) - sum(1 for _, name, _ in instances if name.startswith(options.domain))

    def in_domain(name):
        return name in domain

    def is_clamp(name):
        return bool(clamp_pattern.search(name)) and not in_domain(name)

    clamp_count = sum(1 for _, name, _ in instances if is_clamp(name))
    if clamp_count == 0:
        sys.exit(f"no clamp gate matches {options.clamp}")

    # Nets leaving the domain, and those among them that reach a cell or a
    # port other than the data input of a clamp gate
    crossing = []
    unclamped = []
    for net, source in sorted(driver.items()):
        if not in_domain(source):
            continue
        outside = [(name, pin) for name, pin in readers.get(net, []) if not in_domain(name)]
        if not outside and ports.get(net) != "output":
            continue
        crossing.append(net)
        if ports.get(net) == "output" or any(not (is_clamp(name) and pin == options.clamp_data_pin)
                                             for name, pin in outside):
            unclamped.append(net)

    # Every clamp gate of one kind must take its enable from one source,
    # traced back through buffers and inverters. A gate whose enable is a
    # constant or comes from elsewhere passes the domain through.
    def enable_source(net):
        seen_nets = set()
        while net is not None and net in driver and net not in seen_nets:
            seen_nets.add(net)
            cell, pins = cells[driver[net]]
            if cell.startswith("TIE"):
                return None
            sources = [bit for pin, bits in pins.items() if pin not in outputs[cell] for bit in bits]
            if len(sources) != 1:
                return driver[net]
            net = sources[0]
        return net

    enables = {}
    for cell, name, pins in instances:
        if not is_clamp(name):
            continue
        for pin, bits in pins.items():
            if pin != options.clamp_data_pin and pin not in outputs[cell]:
                for net in bits:
                    kind = re.match(r"[A-Z]+", cell).group(0)
                    enables.setdefault(kind, []).append((f"{name}.{pin}", enable_source(net)))
    wrong_enables = []
    for kind, entries in enables.items():
        sources = [source for _, source in entries if source is not None]
        common = max(set(sources), key=sources.count) if sources else None
        wrong_enables += [pin for pin, source in entries if source is None or source != common]

    # Clamp inputs that no domain cell drives, such as constant scan outputs
    # before the chains are stitched, are not outputs of the domain.
    undriven_clamps = sorted({net for net, entries in readers.items()
                              for name, pin in entries
                              if is_clamp(name) and pin == options.clamp_data_pin
                              and not in_domain(driver.get(net, ""))})

    # State inside and outside the domain. The domain state is that of its
    # flops, since a domain memory that has not been read since the restart
    # still shows unknown read data.
    domain_state = []
    domain_flops = 0
    domain_memories = 0
    memories = []
    vdd_state = []
    for cell, name, pins in instances:
        if cell not in kinds:
            continue
        if kinds[cell] != "flop":
            memories.append(name)
        if in_domain(name):
            if kinds[cell] != "flop":
                domain_memories += 1
                continue
            domain_flops += 1
        for pin in sorted(outputs[cell]):
            bits = pins.get(pin, [])
            for i, net in enumerate(bits):
                if net is None:
                    continue
                label = f"{name}.{pin}" if len(bits) == 1 else f"{name}.{pin}[{len(bits) - 1 - i}]"
                (domain_state if in_domain(name) else vdd_state).append((net, label))

    # VDD flops and memories that a clamp output reaches through logic alone.
    # Any unknown that passes a clamp lands in one of them first.
    frontier = [net for cell, name, pins in instances if is_clamp(name)
                for pin, bits in pins.items() if pin in outputs[cell] for net in bits if net is not None]
    seen = set(frontier)
    first_stage = set()
    while frontier:
        net = frontier.pop()
        for name, _ in readers.get(net, []):
            if in_domain(name):
                continue
            cell, pins = cells[name]
            if cell in kinds:
                first_stage.add(name)
                continue
            for pin, bits in pins.items():
                if pin in outputs[cell]:
                    for bit in bits:
                        if bit is not None and bit not in seen:
                            seen.add(bit)
                            frontier.append(bit)
    clamp_state = [(net, label) for net, label in vdd_state if label.rsplit(".", 1)[0] in first_stage]

    if not vdd_state or not domain_state or not crossing or not clamp_state:
        sys.exit("no VDD state, no domain state or no net leaving the domain")
    scope = options.scope

    # Package and module
    lines = [
        "// " + "=" * 76,
        f"// {'xclamp_state.sv':<32} Generated by tests/xclamp_state.py",
        "// " + "=" * 76,
        f"// Netlist {options.netlist}",
        f"// {len(domain)} domain cells, {added} of them without the prefix",
        f"// {clamp_count} clamp gates, {len(crossing)} nets leave the domain, "
        f"{len(unclamped)} of them past the clamps",
    ]
    for net in unclamped:
        lines.append(f"// not clamped: {net}")
    for pin in wrong_enables:
        lines.append(f"// clamp enable from another source: {pin}")
    for net in undriven_clamps:
        lines.append(f"// clamp input driven outside the domain: {net}")
    lines += [
        "",
        "package xclamp_sizes;",
        f"  localparam int VDD_STATE_COUNT    = {len(vdd_state)};",
        f"  localparam int DOMAIN_STATE_COUNT = {len(domain_state)};",
        f"  localparam int CLAMP_STATE_COUNT  = {len(clamp_state)};",
        f"  localparam int CLAMP_FAULT_COUNT  = {len(unclamped) + len(wrong_enables)};",
        "endpackage",
        "",
        "module xclamp_state;",
        "  import xclamp_sizes::*;",
        "",
    ]
    state_vector(lines, scope, "vdd_state", vdd_state)
    state_vector(lines, scope, "domain_state", domain_state)
    state_vector(lines, scope, "clamp_state", clamp_state)

    lines.append("  task automatic force_domain();")
    for net in crossing:
        lines.append(f"    force {reference(scope, net)} = 1'bx;")
    lines.append("  endtask")
    lines.append("")

    # An SRAM holds arbitrary but known data at power-up, so the memory
    # models are filled with random words instead of unknowns.
    lines.append("  task automatic fill_memories();")
    for name in memories:
        macro = instance_reference(scope, name)
        lines.append(f"    foreach ({macro}.memory[i]) {macro}.memory[i] = {{8{{$urandom()}}}};")
        lines.append(f"    {macro}.rd_out = {{8{{$urandom()}}}};")
    lines.append("  endtask")
    lines.append("")

    lines.append("  task automatic release_domain();")
    for net in crossing:
        lines.append(f"    release {reference(scope, net)};")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")

    with open(options.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{len(domain)} domain cells, {added} of them without the prefix")
    print(f"{len(vdd_state)} VDD state bits, {len(clamp_state)} of them behind the clamps, "
          f"{len(memories)} memories, {domain_flops} domain flops, "
          f"{domain_memories} of the memories in the domain, {clamp_count} clamp gates, "
          f"{len(crossing)} nets leave the domain, {len(unclamped)} of them past the clamps, "
          f"{len(undriven_clamps)} clamp inputs driven outside the domain")
    for net in unclamped[:20]:
        print(f"not clamped: {net}")
    for pin in wrong_enables:
        print(f"clamp enable from another source: {pin}")


if __name__ == "__main__":
    main()
