#!/usr/bin/env python3
# ============================================================================
# crosscheck.py                    Pattern responses from the kit's cell models
# ============================================================================
"""Works out the responses of some patterns again from the gate primitives of
the kit's Verilog cell models, apart from the fault simulator, and compares
them with patterns.txt. A sample of the detected faults is injected in the
same evaluation, and each must change a known response bit of its first
detecting pattern."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import liberty  # noqa: E402
import netlist as verilog  # noqa: E402


def read_chains(path):
    chains = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "flop":
                chains.setdefault(int(fields[1]), []).append((fields[3], fields[5]))
    return [chains[index] for index in sorted(chains)]


def read_patterns(path, wanted):
    patterns = []
    inputs, outputs = [], []
    current = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            key = fields[0]
            if key == "input":
                inputs.append(fields[1])
            elif key == "output":
                outputs.append(fields[1])
            elif key == "pattern":
                number = int(fields[1])
                current = {"number": number, "capture": fields[3], "reset": fields[5], "gate": fields[7],
                           "clamp": fields[9], "load": {}, "unload": {}} if number in wanted else None
            elif current is None:
                continue
            elif key in ("load", "unload"):
                current[key][int(fields[1])] = fields[2]
            elif key in ("pi", "po"):
                current[key] = fields[1]
            elif key == "end":
                patterns.append(current)
    return inputs, outputs, patterns


def unknown_or(values):
    if 1 in values:
        return 1
    return None if None in values else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder of chains.txt and patterns.txt")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--patterns", default="0,1,2,3", help="pattern numbers, or first:last[:step]")
    parser.add_argument("--faults", type=int, default=0, help="detected faults to see again")
    options = parser.parse_args()

    if ":" in options.patterns:
        parts = [int(part) for part in options.patterns.split(":")]
        wanted = set(range(parts[0], parts[1] + 1, parts[2] if len(parts) > 2 else 1))
    else:
        wanted = {int(part) for part in options.patterns.split(",")}
    models = liberty.read_models(os.path.join(options.flow_home, "platforms", "asap7", "verilog", "stdcell"))
    design = verilog.read(options.netlist)
    chains = read_chains(os.path.join(options.out, "chains.txt"))

    # every so many detected faults, in file order
    detected = []
    with open(os.path.join(options.out, "faults.txt"), encoding="utf-8") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6 and fields[3] == "detected":
                detected.append((fields[0], fields[1], fields[2], int(fields[4])))
    step = max(1, len(detected) // options.faults) if options.faults else 0
    sampled = detected[::step][:options.faults] if step else []
    inputs, outputs, patterns = read_patterns(os.path.join(options.out, "patterns.txt"),
                                              wanted | {number for _, _, _, number in sampled})
    if not patterns:
        sys.exit("CROSSCHECK FAIL: none of the patterns is in patterns.txt")
    wanted &= {pattern["number"] for pattern in patterns}

    # drivers of every net and an order in which each cell follows its drivers
    output_pins = {}
    for base, gates in models.items():
        driven = {output for _, output, _ in gates}
        output_pins[base] = driven
    cells = []
    for instance in design.instances:
        base = liberty.base_name(instance.type)
        cells.append((instance, base))
    flop_name = {}
    for instance, base in cells:
        if base and base.startswith("SDFH"):
            flop_name[instance.name] = instance

    def outputs_of(instance, base):
        if base is None:
            return [bit for pin, bits in instance.pins.items() if pin == "rd_out" for bit in bits]
        if base.startswith(("SDFH", "DFFASRHQN")):
            return instance.pins.get("QN", [])
        if base.startswith("DLL"):
            return instance.pins.get("Q", [])
        if base.startswith("ICG"):
            return instance.pins.get("GCLK", [])
        if base.startswith("TIE"):
            return [bit for bits in instance.pins.values() for bit in bits]
        return [bit for pin, bits in instance.pins.items() if pin in output_pins.get(base, ()) for bit in bits]

    driver = {}
    for instance, base in cells:
        for bit in outputs_of(instance, base):
            driver[bit] = (instance, base)
    order = []
    state = {}
    for instance, base in cells:
        if instance.name in state:
            continue
        stack = [(instance, base, False)]
        while stack:
            current, current_base, expanded = stack.pop()
            if expanded:
                state[current.name] = 2
                order.append((current, current_base))
                continue
            if state.get(current.name):
                continue
            state[current.name] = 1
            stack.append((current, current_base, True))
            sequential = current_base is None or current_base.startswith(("SDFH", "TIE"))
            if sequential:
                continue
            for pin, bits in current.pins.items():
                for bit in bits:
                    if bit in driver and not state.get(driver[bit][0].name):
                        stack.append((driver[bit][0], driver[bit][1], False))

    def text(value):
        return "X" if value is None else str(value)

    def respond(pattern, fault=None):
        """Functional outputs and unloads of a pattern, with a stuck-at fault if given."""
        site, stuck_pin, stuck = fault if fault else (None, None, None)
        values = {"1'b0": 0, "1'b1": 1, "1'bx": None}
        for name, bit in zip(inputs, pattern["pi"]):
            values[name] = int(bit)
        values["scan_en"] = 0
        values["clk"] = values["reg_clk"] = 0
        values["rst_n"] = 0 if pattern["reset"] == "rst_n" else 1
        values["reg_rst_n"] = 0 if pattern["reset"] == "reg_rst_n" else 1
        for index, chain in enumerate(chains):
            for (clock, name), bit in zip(chain, pattern["load"][index]):
                net = flop_name[name].pins["QN"][0]
                values[net] = stuck if (name == site and stuck_pin == "QN") else int(bit)

        def pin_values(instance):
            pins = {pin: values.get(bits[0]) for pin, bits in instance.pins.items() if len(bits) == 1}
            if instance.name == site and stuck_pin in pins:
                pins[stuck_pin] = stuck
            return pins

        for instance, base in order:
            pins = pin_values(instance)
            if base is None:
                for bit in outputs_of(instance, base):
                    values[bit] = None
            elif base.startswith("SDFH"):
                continue
            elif base.startswith("TIE"):
                for pin, bits in instance.pins.items():
                    values[bits[0]] = 1 if base.startswith("TIEHI") else 0
            elif base.startswith("DFFASRHQN"):
                setn, resetn, data = pins.get("SETN"), pins.get("RESETN"), pins.get("D")
                if instance.name == site and stuck_pin == "CLK":
                    q = 0
                elif setn == 0:
                    q = 1
                elif setn is None:
                    q = None
                elif resetn == 0:
                    q = 0
                elif resetn is None:
                    q = None
                else:
                    q = data
                values[instance.pins["QN"][0]] = None if q is None else 1 - q
            elif base.startswith("DLL"):
                values[instance.pins["Q"][0]] = pins.get("D")
            elif base.startswith("ICG"):
                values[instance.name + "/enable"] = unknown_or([pins.get("ENA"), pins.get("SE")])
                values[instance.pins["GCLK"][0]] = 0
            else:
                result = liberty.evaluate_model(models[base], pins)
                for pin, bits in instance.pins.items():
                    if pin in output_pins[base] and bits:
                        values[bits[0]] = result.get(pin)
            if instance.name == site and stuck_pin in instance.pins and stuck_pin in output_pins.get(base, ()):
                values[instance.pins[stuck_pin][0]] = stuck

        po = "".join(text(values.get(name)) for name in outputs)
        unloads = []
        for index, chain in enumerate(chains):
            unload = []
            for position, (clock, name) in enumerate(chain):
                flop = flop_name[name]
                old = pattern["load"][index][position]
                if clock != pattern["capture"]:
                    unload.append(old)
                    continue
                base = liberty.base_name(flop.type)
                gates = [gate for gate in models[base] if gate[1] != "QN"]
                pins = pin_values(flop)
                captured = liberty.evaluate_model(gates, {"delayed_" + pin: value for pin, value in pins.items()})
                enable = 1
                net = flop.pins["CLK"][0]
                while net in driver:
                    source, source_base = driver[net]
                    if source_base.startswith("ICG"):
                        enable = values[source.name + "/enable"]
                        break
                    net = source.pins["A"][0]
                if enable == 1:
                    unload.append(text(captured.get("int_fwire_d")))
                elif enable == 0:
                    unload.append(old)
                else:
                    unload.append("X")
            unloads.append("".join(unload))
        return po, unloads

    failures = 0
    for pattern in patterns:
        if pattern["number"] not in wanted:
            continue
        po, unloads = respond(pattern)
        if po != pattern["po"]:
            failures += 1
            print(f"CROSSCHECK FAIL pattern {pattern['number']}: po differs")
        for index, chain in enumerate(chains):
            for position, (clock, name) in enumerate(chain):
                have, expected = unloads[index][position], pattern["unload"][index][position]
                if have != expected:
                    failures += 1
                    if failures < 20:
                        print(f"CROSSCHECK FAIL pattern {pattern['number']}: {name} unloads {expected}, "
                              f"the cell models give {have}")

    # detected faults, each with its first detecting pattern
    by_number = {pattern["number"]: pattern for pattern in patterns}
    for name, pin, value, number in sampled:
        po, unloads = respond(by_number[number], (name, pin, int(value)))
        pattern = by_number[number]
        seen = any(a != b and "X" not in (a, b) for a, b in zip(po, pattern["po"]))
        for index in range(len(chains)):
            seen = seen or any(a != b and "X" not in (a, b) for a, b in zip(unloads[index], pattern["unload"][index]))
        if not seen:
            failures += 1
            print(f"CROSSCHECK FAIL fault {name} {pin} {value}: pattern {number} does not detect it in the cell models")

    if failures:
        print(f"CROSSCHECK FAIL: {failures} differences in {len(patterns)} patterns")
        return 1
    print(f"CROSSCHECK PASS: {len(wanted)} patterns agree with the cell models, "
          f"{len(sampled)} detected faults are seen in them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
