# ============================================================================
# model.py                         Test model of a scan netlist
# ============================================================================

import glob
import os
import re
from collections import defaultdict, deque

import liberty

HELD_PINS = ("scan_en", "rst_n", "reg_rst_n", "clk", "reg_clk")
CLOCK_PORTS = ("clk", "reg_clk")
RESET_PORTS = ("rst_n", "reg_rst_n")

# Source kinds, shared with faultsim.cpp
FREE, HELD, LOAD, STATE, MEMORY, ZERO, ONE, UNKNOWN, SCAN_IN = range(9)

# Observation groups, shared with faultsim.cpp
GROUP_NONE, GROUP_OUTPUT, GROUP_SCAN_OUT, GROUP_CLK, GROUP_REG_CLK, GROUP_MEMORY, GROUP_SHIFT = range(7)

# Program operations, shared with faultsim.cpp
OP_AND, OP_OR, OP_NOT, OP_XOR, OP_BUF, OP_GATE, OP_ZERO, OP_ONE = range(8)

CLAMP_NET_CELL = "u_clamp_cost0.g_bit[0].g_or.u_gate"
CLOCK_GATE = "u_ca_ctrl.u_icg.u_cell"


class ModelError(ValueError):
    pass


# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

def compile_tree(tree, inputs):
    """Register program of a tree, inputs in registers 0 to n-1."""
    ops = []
    count = [len(inputs)]

    def fresh():
        count[0] += 1
        return count[0] - 1

    def walk(node):
        kind = node[0]
        if kind == "var":
            return inputs.index(node[1])
        if kind == "const":
            register = fresh()
            ops.append((OP_ONE if node[1] else OP_ZERO, register, 0, 0, 0))
            return register
        if kind == "not":
            source = walk(node[1])
            register = fresh()
            ops.append((OP_NOT, register, source, 0, 0))
            return register
        if kind == "gate":
            enable, data, hold = (walk(child) for child in node[1:])
            register = fresh()
            ops.append((OP_GATE, register, enable, data, hold))
            return register
        operation = {"and": OP_AND, "or": OP_OR, "xor": OP_XOR}[kind]
        left = walk(node[1])
        for child in node[2:]:
            right = walk(child)
            register = fresh()
            ops.append((operation, register, left, right, 0))
            left = register
        return left

    result = walk(tree)
    if result < len(inputs) or not ops or ops[-1][1] != result:
        register = fresh()
        ops.append((OP_BUF, register, result, 0, 0))
    return ops


def read_memory_ports(folder):
    ports = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.sv"))):
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        module = re.search(r"module\s+(\w+)", text).group(1)
        pins = {}
        for match in re.finditer(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text):
            width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
            pins[match.group(4)] = (match.group(1), width)
        ports[module] = pins
    return ports


def unit_of_name(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] == "u_ca" and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def is_named(name):
    return "." in name or "$" in name


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class Model:
    def __init__(self, design, cells, memory_ports):
        self.design = design
        self.cells = cells
        self.memory_ports = memory_ports
        self.net_index = {}
        self.net_names = []
        self.sources = []
        self.programs = []
        self.program_index = {}
        self.gates = []
        self.kind = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.build()

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_index[name]

    def program(self, key, tree, inputs):
        if key not in self.program_index:
            self.program_index[key] = len(self.programs)
            self.programs.append((len(inputs), compile_tree(tree, inputs)))
        return self.program_index[key]

    def add_gate(self, program, inputs, output, group, instance=None, pins=None):
        self.gates.append({"program": program, "inputs": inputs, "output": output,
                           "group": group, "instance": instance, "pins": pins or []})
        return len(self.gates) - 1

    # ------------------------------------------------------------------
    def build(self):
        design = self.design
        instances = design.instances

        # cell kinds and pin directions
        self.pin_direction = {}
        for instance in instances:
            base = liberty.base_name(instance.type)
            if base is not None and base in self.cells:
                cell = self.cells[base]
                self.kind[instance.index] = cell.kind
                directions = {pin: "input" for pin in cell.inputs}
                directions.update({pin: "output" for pin in cell.outputs})
            elif instance.type in self.memory_ports:
                self.kind[instance.index] = "memory"
                directions = {pin: direction for pin, (direction, _) in self.memory_ports[instance.type].items()}
            else:
                raise ModelError(f"{instance.name}: no function for cell {instance.type}")
            self.pin_direction[instance.index] = directions
            for pin, bits in instance.pins.items():
                if pin not in directions:
                    raise ModelError(f"{instance.name}: {instance.type} has no pin {pin}")
                for position, bit in enumerate(bits):
                    label = self.pin_label(instance, pin, position, len(bits))
                    if directions[pin] == "output":
                        if bit in self.drivers:
                            raise ModelError(f"net {bit} has two drivers")
                        self.drivers[bit] = (instance.index, label)
                    else:
                        self.loads[bit].append((instance.index, label))
        self.inputs = list(design.inputs)
        self.outputs = list(design.outputs)
        for port in self.inputs:
            self.drivers[port] = (None, port)
        for port in self.outputs:
            self.loads[port].append((None, port))
        self.instance_by_name = {instance.name: instance for instance in instances}

        self.trace_clocks()
        self.build_gates()

    def pin_label(self, instance, pin, position, width):
        if self.kind.get(instance.index) == "memory" and self.memory_ports[instance.type][pin][1] > 1:
            return f"{pin}[{width - 1 - position}]"
        return pin

    def pin_nets(self, instance):
        """Net of every connected pin bit, by pin label."""
        result = {}
        for pin, bits in instance.pins.items():
            for position, bit in enumerate(bits):
                result[self.pin_label(instance, pin, position, len(bits))] = bit
        return result

    # ------------------------------------------------------------------
    # Clock network
    # ------------------------------------------------------------------
    def trace_clocks(self):
        instances = self.design.instances
        self.clock_cells = set()
        self.flop_clock = {}
        self.flop_gated = {}
        self.clock_sinks = []
        clock_pins = []
        for instance in instances:
            kind = self.kind[instance.index]
            if kind in ("scan", "ff", "latch", "icg"):
                clock_pins.append((instance.index, "CLK"))
            elif kind == "memory":
                clock_pins.append((instance.index, "clk"))

        # each clock pin back to its port through buffers, inverters and the clock gate
        self.clock_root = {}
        for index, pin in clock_pins:
            net = instances[index].pins[pin][0]
            path = []
            gated = False
            while True:
                driver, label = self.drivers.get(net, (None, None))
                if driver is None:
                    if label not in CLOCK_PORTS:
                        raise ModelError(f"clock pin {instances[index].name}/{pin} is driven from {net}")
                    root = label
                    break
                kind = self.kind[driver]
                cell = instances[driver]
                if kind == "icg":
                    gated = True
                    path.append(driver)
                    net = cell.pins["CLK"][0]
                    continue
                base = self.cells[liberty.base_name(cell.type)]
                if kind != "comb" or len(base.inputs) != 1:
                    raise ModelError(f"clock of {instances[index].name} passes {cell.name} ({cell.type})")
                path.append(driver)
                net = cell.pins[base.inputs[0]][0]
            self.clock_cells.update(driver for driver in path if self.kind[driver] != "icg")
            self.clock_root[(index, pin)] = (root, gated, path)
            if self.kind[index] in ("scan", "ff", "latch"):
                self.flop_clock[index] = root
                self.flop_gated[index] = gated

        # the clock ports feed the clock network only
        for port in CLOCK_PORTS:
            for load, label in self.loads.get(port, []):
                if load is None or load in self.clock_cells:
                    continue
                if label == {"icg": "CLK", "memory": "clk"}.get(self.kind[load], "CLK"):
                    continue
                raise ModelError(f"clock port {port} feeds data pin {instances[load].name}/{label}")

    # ------------------------------------------------------------------
    # Gates, sources and observation points
    # ------------------------------------------------------------------
    def build_gates(self):
        instances = self.design.instances
        self.source_of_net = {}
        self.free_inputs = [port for port in self.inputs
                            if port not in HELD_PINS and not port.startswith("scan_in[")]
        self.functional_outputs = [port for port in self.outputs if not port.startswith("scan_out[")]

        def add_source(net_name, kind, index):
            net = self.net(net_name)
            if net in self.source_of_net:
                raise ModelError(f"net {net_name} has two sources")
            self.source_of_net[net] = len(self.sources)
            self.sources.append((net, kind, index))

        for position, port in enumerate(self.free_inputs):
            add_source(port, FREE, position)
        for port in self.inputs:
            if port in HELD_PINS:
                add_source(port, HELD, HELD_PINS.index(port))
            elif port.startswith("scan_in["):
                add_source(port, SCAN_IN, int(port[8:-1]))
        add_source("1'b0", ZERO, 0)
        add_source("1'b1", ONE, 0)
        add_source("1'bx", UNKNOWN, 0)

        # scan flops in netlist order; the pattern bit of a flop is its QN
        self.flops = [instance.index for instance in instances if self.kind[instance.index] == "scan"]
        self.flop_position = {index: position for position, index in enumerate(self.flops)}
        self.gate_of_pin = defaultdict(list)
        self.memory_gates = []
        self.icg_enable_net = None

        for instance in instances:
            index = instance.index
            kind = self.kind[index]
            nets = self.pin_nets(instance)
            if kind == "scan":
                add_source(nets["QN"], LOAD, self.flop_position[index]) if "QN" in nets else None
                add_source(f"{instance.name}/state", STATE, self.flop_position[index])
            elif kind == "tie":
                for pin, function in self.cells[liberty.base_name(instance.type)].functions.items():
                    if pin in nets:
                        add_source(nets[pin], ONE if function.strip() == "1" else ZERO, 0)
            elif kind == "memory":
                for label, bit in nets.items():
                    if self.pin_direction[index][label.split("[")[0]] == "output":
                        add_source(bit, MEMORY, index)

        for instance in instances:
            index = instance.index
            kind = self.kind[index]
            nets = self.pin_nets(instance)
            base = liberty.base_name(instance.type)
            if index in self.clock_cells:
                continue
            if kind == "comb":
                cell = self.cells[base]
                for output in cell.outputs:
                    if output not in nets:
                        continue
                    tree = liberty.parse_expression(cell.functions[output])
                    pins = [pin for pin in cell.inputs if pin in liberty.variables(tree)]
                    program = self.program((base, output), tree, pins)
                    gate = self.add_gate(program, [self.net(nets.get(pin, "1'bx")) for pin in pins],
                                         self.net(nets[output]), GROUP_NONE, index, pins)
                    for slot, pin in enumerate(pins):
                        self.gate_of_pin[(index, pin)].append((gate, slot))
            elif kind == "ff":
                # Reset synchronizer in its steady state: QN = !(!SETN | RESETN & D)
                tree = ("not", ("or", ("not", ("var", "SETN")), ("and", ("var", "RESETN"), ("var", "D"))))
                pins = ["D", "RESETN", "SETN"]
                program = self.program(("sync", "QN"), tree, pins)
                if "QN" in nets:
                    gate = self.add_gate(program, [self.net(nets.get(pin, "1'bx")) for pin in pins],
                                         self.net(nets["QN"]), GROUP_NONE, index, pins)
                    for slot, pin in enumerate(pins):
                        self.gate_of_pin[(index, pin)].append((gate, slot))
            elif kind == "latch":
                if "Q" in nets:
                    program = self.program(("latch", "Q"), ("var", "D"), ["D"])
                    gate = self.add_gate(program, [self.net(nets.get("D", "1'bx"))], self.net(nets["Q"]),
                                         GROUP_NONE, index, ["D"])
                    self.gate_of_pin[(index, "D")].append((gate, 0))
            elif kind == "icg":
                program = self.program(("icg", "EN"), ("or", ("var", "ENA"), ("var", "SE")), ["ENA", "SE"])
                self.icg_enable_net = self.net(f"{instance.name}/enable")
                gate = self.add_gate(program, [self.net(nets.get("ENA", "1'bx")), self.net(nets.get("SE", "1'bx"))],
                                     self.icg_enable_net, GROUP_NONE, index, ["ENA", "SE"])
                self.gate_of_pin[(index, "ENA")].append((gate, 0))
                self.gate_of_pin[(index, "SE")].append((gate, 1))

        # observation points
        for port in self.functional_outputs:
            program = self.program(("observe",), ("var", "A"), ["A"])
            self.add_gate(program, [self.net(port)], -1, GROUP_OUTPUT)
        for port in self.outputs:
            if port.startswith("scan_out["):
                program = self.program(("observe",), ("var", "A"), ["A"])
                self.add_gate(program, [self.net(port)], -1, GROUP_SCAN_OUT)
        self.flop_gate = {}
        for index in self.flops:
            instance = instances[index]
            nets = self.pin_nets(instance)
            cell = self.cells[liberty.base_name(instance.type)]
            captured = ("not", liberty.parse_expression(cell.state["next_state"]))
            pins = ["D", "SE", "SI"]
            inputs = [self.net(nets.get(pin, "1'bx")) for pin in pins] + [self.net(f"{instance.name}/state")]
            group = GROUP_CLK if self.flop_clock[index] == "clk" else GROUP_REG_CLK
            if self.flop_gated[index]:
                if self.icg_enable_net is None:
                    raise ModelError("a flop is behind a clock gate that is not modelled")
                tree = ("gate", ("var", "EN"), captured, ("var", "STATE"))
                program = self.program(("scan", "gated"), tree, pins + ["STATE", "EN"])
                inputs.append(self.icg_enable_net)
            else:
                program = self.program(("scan", "free"), captured, pins + ["STATE"])
            gate = self.add_gate(program, inputs, -1, group, index, pins)
            self.flop_gate[index] = gate
            for slot, pin in enumerate(pins):
                self.gate_of_pin[(index, pin)].append((gate, slot))

            # A flop whose scan enable drops in shift takes its data input
            # instead of the chain, which the chain test sees whatever the
            # data, even data from a memory.
            program = self.program(("observe",), ("var", "A"), ["A"])
            gate = self.add_gate(program, [self.net(nets.get("SE", "1'bx"))], -1, GROUP_SHIFT, index, ["SE"])
            self.gate_of_pin[(index, "SE")].append((gate, 0))
        if self.icg_enable_net is not None:
            program = self.program(("observe",), ("var", "A"), ["A"])
            self.add_gate(program, [self.icg_enable_net], -1, GROUP_SHIFT)
        for instance in instances:
            if self.kind[instance.index] != "memory":
                continue
            for label, bit in self.pin_nets(instance).items():
                if self.pin_direction[instance.index][label.split("[")[0]] == "input" and label != "clk":
                    program = self.program(("observe",), ("var", "A"), ["A"])
                    gate = self.add_gate(program, [self.net(bit)], -1, GROUP_MEMORY, instance.index, [label])
                    self.gate_of_pin[(instance.index, label)].append((gate, 0))
                    self.memory_gates.append(gate)

        # every read net needs a source or a driving gate
        driven = set(self.source_of_net)
        driven.update(gate["output"] for gate in self.gates if gate["output"] >= 0)
        for gate in self.gates:
            for net in gate["inputs"]:
                if net not in driven:
                    self.sources.append((net, UNKNOWN, 0))
                    self.source_of_net[net] = len(self.sources) - 1
                    driven.add(net)
        self.levelize()

    def levelize(self):
        driver_gate = {gate["output"]: number for number, gate in enumerate(self.gates) if gate["output"] >= 0}
        readers = defaultdict(list)
        pending = []
        for number, gate in enumerate(self.gates):
            count = 0
            for net in gate["inputs"]:
                if net in driver_gate:
                    readers[driver_gate[net]].append(number)
                    count += 1
            pending.append(count)
        level = [0] * len(self.gates)
        queue = deque(number for number in range(len(self.gates)) if pending[number] == 0)
        order = []
        while queue:
            number = queue.popleft()
            order.append(number)
            for reader in readers[number]:
                level[reader] = max(level[reader], level[number] + 1)
                pending[reader] -= 1
                if pending[reader] == 0:
                    queue.append(reader)
        if len(order) != len(self.gates):
            stuck = [self.gates[n]["instance"] for n in range(len(self.gates)) if pending[n] > 0][:5]
            names = [self.design.instances[i].name for i in stuck if i is not None]
            raise ModelError(f"combinational loop through {names}")
        # observation points last, so that they can be read after the nodes
        order.sort(key=lambda number: (self.gates[number]["output"] < 0, level[number]))
        remap = {old: new for new, old in enumerate(order)}
        self.gates = [self.gates[old] for old in order]
        self.gate_level = [level[old] for old in order]
        for key, entries in self.gate_of_pin.items():
            self.gate_of_pin[key] = [(remap[gate], slot) for gate, slot in entries]
        self.flop_gate = {index: remap[gate] for index, gate in self.flop_gate.items()}
        self.memory_gates = [remap[gate] for gate in self.memory_gates]

    # ------------------------------------------------------------------
    def write(self, path):
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(f"nets {len(self.net_names)}\n")
            handle.write(f"sources {len(self.sources)}\n")
            for net, kind, index in self.sources:
                handle.write(f"{net} {kind} {index}\n")
            handle.write(f"programs {len(self.programs)}\n")
            for inputs, ops in self.programs:
                handle.write(f"{inputs} {len(ops)} " + " ".join(" ".join(str(value) for value in op) for op in ops) + "\n")
            handle.write(f"gates {len(self.gates)}\n")
            for gate, level in zip(self.gates, self.gate_level):
                handle.write(f"{gate['program']} {gate['output']} {gate['group']} {level} {len(gate['inputs'])} "
                             + " ".join(str(net) for net in gate["inputs"]) + "\n")
            handle.write(f"flops {len(self.flops)} free {len(self.free_inputs)}\n")
