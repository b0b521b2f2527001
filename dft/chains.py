# ============================================================================
# chains.py                        Scan chains traced through the netlist
# ============================================================================

import liberty


class ChainError(ValueError):
    pass


def path_cell(model, index):
    """Inversion of a cell that the shift path may pass, None if it cannot."""
    kind = model.kind[index]
    instance = model.design.instances[index]
    if kind == "latch":
        return 0
    if kind != "comb":
        return None
    cell = model.cells[liberty.base_name(instance.type)]
    if len(cell.outputs) != 1:
        return None
    function = cell.functions[cell.outputs[0]].replace(" ", "")
    if len(cell.inputs) == 1:
        return 1 if function.startswith("!") else 0
    # the scan clamp on the domain chains' outputs
    if "u_clamp_scan" in instance.name and function in ("(A*B)", "A*B"):
        return 0
    return None


def next_stage(model, net, seen):
    """Scan flop input or scan output reached from a net along the shift path."""
    found = []
    stack = [(net, 0, [])]
    while stack:
        current, inversion, cells = stack.pop()
        for load, label in model.loads.get(current, []):
            if load is None:
                if label.startswith("scan_out["):
                    found.append((("port", label), inversion, cells))
                continue
            if model.kind[load] == "scan" and label == "SI":
                found.append((("flop", load), inversion, cells))
                continue
            step = path_cell(model, load)
            if step is None or load in seen:
                continue
            seen.add(load)
            instance = model.design.instances[load]
            outputs = [bits[0] for pin, bits in instance.pins.items()
                       if model.pin_direction[load].get(pin) == "output" and bits]
            for output in outputs:
                stack.append((output, inversion ^ step, cells + [load]))
    return found


def trace(model, count=8):
    chains = []
    for chain in range(count):
        port = f"scan_in[{chain}]"
        net = port
        flops = []
        seen = set()
        while True:
            found = next_stage(model, net, seen)
            if len(found) != 1:
                where = model.design.instances[flops[-1][0]].name if flops else port
                raise ChainError(f"chain {chain}: {len(found)} shift paths leave {where}")
            (kind, target), inversion, cells = found[0]
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} ends at {target}")
                out_inversion = inversion
                break
            if target in (entry[0] for entry in flops):
                raise ChainError(f"chain {chain} loops at {model.design.instances[target].name}")
            flops.append((target, inversion, cells))
            net = model.design.instances[target].pins["QN"][0]
        domain = "domain" if any(model.flop_gated.get(index) for index, _, _ in flops) else "vdd"
        chains.append({"index": chain, "domain": domain, "flops": flops, "out_inversion": out_inversion})
    return chains


def check_report(model, chains, path):
    """Lengths, clocks and last flop against the stitching report."""
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "domain", "in"]:
        raise ChainError(f"{path} is not a chain report")
    rows = {}
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 7 or not fields[0].isdigit():
            raise ChainError(f"{path}: unreadable line '{line}'")
        rows[int(fields[0])] = fields
    problems = []
    for chain in chains:
        row = rows.get(chain["index"])
        if row is None:
            problems.append(f"chain {chain['index']} is not in the report")
            continue
        flops = chain["flops"]
        clk = sum(1 for index, _, _ in flops if model.flop_clock[index] == "clk")
        reg = len(flops) - clk
        last = model.design.instances[flops[-1][0]].name
        if row[1] != chain["domain"]:
            problems.append(f"chain {chain['index']}: domain {chain['domain']}, report {row[1]}")
        if (int(row[3]), int(row[4])) != (clk, reg):
            problems.append(f"chain {chain['index']}: {clk}+{reg} flops, report {row[3]}+{row[4]}")
        if row[5].replace("\\", "") != last:
            problems.append(f"chain {chain['index']}: last flop {last}, report {row[5]}")
    if sorted(rows) != [chain["index"] for chain in chains]:
        problems.append(f"report lists chains {sorted(rows)}")
    return problems


def write(model, chains, path):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("# chain <c> <domain> <length> <out_inversion>\n")
        handle.write("# flop <c> <position> <clock> <si_inversion> <instance>\n")
        for chain in chains:
            handle.write(f"chain {chain['index']} {chain['domain']} {len(chain['flops'])} {chain['out_inversion']}\n")
        for chain in chains:
            for position, (index, inversion, _) in enumerate(chain["flops"]):
                name = model.design.instances[index].name
                handle.write(f"flop {chain['index']} {position} {model.flop_clock[index]} {inversion} {name}\n")
