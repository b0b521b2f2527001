#!/usr/bin/env python3
# ============================================================================
# unit_cells.py                    Cells per unit of a flat netlist
# ============================================================================
"""Usage: unit_cells.py NETLIST COUNTS LIBERTY_LIST

Only registers, memories and kit cells keep their hierarchical names in the
flat netlist. Every other cell is given the unit that most of its loads
belong to, or failing that most of its drivers, and a cell inside ``u_ca``
only a unit of the domain.
"""

import collections
import gzip
import re
import sys

CELL_PATTERN = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN_PATTERN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*,?\s*$")


def fail(message):
    sys.exit("unit_cells: " + message)


def output_pins(liberty_list):
    outputs = collections.defaultdict(set)
    with open(liberty_list) as listing:
        paths = [line.strip() for line in listing if line.strip()]
    if not paths:
        fail("no Liberty file listed in " + liberty_list)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def unit_of_name(name):
    """Unit of a hierarchical instance or net name, or None for an unnamed one."""
    name = name.lstrip("\\")
    inside_domain = name.startswith("u_ca.")
    if inside_domain:
        name = name[len("u_ca."):]
    if re.fullmatch(r"_\d+_", name):
        return None
    head = re.split(r"[./]", name)[0]
    if re.search(r"[.\/]", name) is None or not (head.startswith("u_") or head.startswith("g_")):
        # a register or net of the module itself
        return "u_ca" if inside_domain else "trf"
    return ("u_ca." + head) if inside_domain else head


def read_netlist(path):
    cells = []
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = CELL_PATTERN.match(line)
                if match:
                    current = {"master": match.group(1), "name": match.group(2).lstrip("\\"), "pins": {}}
                continue
            if line.strip().startswith(");"):
                cells.append(current)
                current = None
                continue
            match = PIN_PATTERN.search(line.strip())
            if match:
                current["pins"][match.group(1)] = match.group(2)
    if not cells:
        fail("no cell found in " + path)
    return cells


def bits(connection):
    """Nets of a pin connection, with constants and concatenations split."""
    connection = connection.strip()
    if connection.startswith("{"):
        connection = connection[1:-1]
    nets = []
    for part in connection.split(","):
        part = part.strip()
        if part and not re.fullmatch(r"\d*'[bhd][0-9a-fA-FxzXZ_]+", part):
            nets.append(part.lstrip("\\").strip())
    return nets


def main():
    if len(sys.argv) != 4:
        fail("usage: unit_cells.py NETLIST COUNTS LIBERTY_LIST")
    netlist_path, counts_path, liberty_list = sys.argv[1:]
    outputs = output_pins(liberty_list)
    cells = read_netlist(netlist_path)

    # Drivers and loads of each net
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        if cell["master"] not in outputs:
            fail("cell %s of unknown master %s" % (cell["name"], cell["master"]))
        for pin, connection in cell["pins"].items():
            for net in bits(connection):
                (drivers if pin in outputs[cell["master"]] else loads)[net].append(index)
        cell["domain"] = cell["name"].startswith("u_ca.")

    # Named cells
    unit = [unit_of_name(cell["name"]) for cell in cells]
    rule = ["name" if value else None for value in unit]

    # Neighbours: loads first, then drivers, until nothing changes
    def neighbour_vote(index, toward_loads):
        cell = cells[index]
        votes = collections.Counter()
        for pin, connection in cell["pins"].items():
            is_output = pin in outputs[cell["master"]]
            if is_output != toward_loads:
                continue
            for net in bits(connection):
                for other in (loads if toward_loads else drivers)[net]:
                    if unit[other] and unit[other].startswith("u_ca") == cell["domain"]:
                        votes[unit[other]] += 1
        return votes.most_common(1)[0][0] if votes else None

    changed = True
    while changed:
        changed = False
        for toward_loads, label in ((True, "loads"), (False, "drivers")):
            progress = True
            while progress:
                progress = False
                for index in range(len(cells)):
                    if unit[index] is None:
                        found = neighbour_vote(index, toward_loads)
                        if found:
                            unit[index], rule[index] = found, label
                            progress = changed = True
    for index, cell in enumerate(cells):
        if unit[index] is None:
            unit[index], rule[index] = ("u_ca" if cell["domain"] else "trf"), "rest"

    # Classes as synthesis counts them
    macros = {master for master in outputs if not master.endswith(tuple("_ASAP7_75t_" + vt for vt in ("L", "R", "SL")))}
    table = collections.defaultdict(collections.Counter)
    for index, cell in enumerate(cells):
        master = cell["master"]
        if master in macros:
            kind = "macros"
        elif master.startswith("TIE"):
            kind = "ties"
        elif re.match(r"(BUF|HB)", master):
            kind = "buffers"
        else:
            kind = "logic"
        table[unit[index]][kind] += 1
        table[unit[index]]["instances"] += 1
        if kind != "macros":
            table[unit[index]]["cells"] += 1
        if re.match(r"(DFF|SDF|DHL|DLL)", master):
            table[unit[index]]["registers"] += 1

    totals = collections.Counter()
    for counter in table.values():
        totals.update(counter)
    columns = ("instances", "macros", "cells", "buffers", "ties", "logic", "registers")
    print("%-28s" % "unit" + "".join("%10s" % column for column in columns))
    for name in sorted(table, key=lambda name: -table[name]["cells"]):
        print("%-28s" % name + "".join("%10d" % table[name][column] for column in columns))
    print("%-28s" % "total" + "".join("%10d" % totals[column] for column in columns))
    by_rule = collections.Counter(rule)
    print("attributed by " + ", ".join("%s %d" % (key, by_rule[key]) for key in ("name", "loads", "drivers", "rest")))

    # Totals against the synthesis counts
    with open(counts_path) as counts_file:
        counts = {line.split()[0]: line.split()[1] for line in counts_file if len(line.split()) == 2}
    pairs = {"instances": "cells", "macros": "macros", "buffers": "buffers", "ties": "ties",
             "logic": "logic", "registers": "registers"}
    for column, name in pairs.items():
        if name not in counts:
            fail("%s has no %s line" % (counts_path, name))
        if int(counts[name]) != totals[column]:
            fail("%s: %d counted against %s in %s" % (name, totals[column], counts[name], counts_path))


if __name__ == "__main__":
    main()
