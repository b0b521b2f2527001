# ============================================================================
# faults.py                        Stuck-at fault list and its collapsing
# ============================================================================

from collections import defaultdict, deque

import liberty

CLOCK_SINK_PINS = {"scan": "CLK", "ff": "CLK", "latch": "CLK", "icg": "CLK", "memory": "clk"}


class FaultList:
    def __init__(self, model):
        self.model = model
        self.faults = []
        self.index = {}
        self.enumerate()
        self.collapse()

    # ------------------------------------------------------------------
    def cell_pins(self, instance):
        kind = self.model.kind[instance.index]
        if kind == "memory":
            pins = []
            for pin, (direction, width) in self.model.memory_ports[instance.type].items():
                if width == 1:
                    pins.append(pin)
                else:
                    pins.extend(f"{pin}[{bit}]" for bit in range(width - 1, -1, -1))
            return pins
        cell = self.model.cells[liberty.base_name(instance.type)]
        return list(cell.inputs) + list(cell.outputs)

    def enumerate(self):
        for instance in self.model.design.instances:
            if self.model.kind[instance.index] == "tie":
                continue
            for pin in self.cell_pins(instance):
                for value in (0, 1):
                    self.index[(instance.index, pin, value)] = len(self.faults)
                    self.faults.append((instance.index, pin, value))

    # ------------------------------------------------------------------
    def collapse(self):
        parent = list(range(len(self.faults)))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def union(first, second):
            first, second = find(first), find(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

        model = self.model
        # controlling input values, buffers and inverters
        for instance in model.design.instances:
            if model.kind[instance.index] != "comb":
                continue
            cell = model.cells[liberty.base_name(instance.type)]
            if len(cell.outputs) != 1:
                continue
            output = cell.outputs[0]
            tree = liberty.parse_expression(cell.functions[output])
            for pin in liberty.variables(tree):
                for value in (0, 1):
                    values = {name: None for name in cell.inputs}
                    values[pin] = value
                    result = liberty.evaluate3(tree, values)
                    if result is not None:
                        union(self.index[(instance.index, pin, value)], self.index[(instance.index, output, result)])

        # fanout-free nets
        for net, loads in model.loads.items():
            driver = model.drivers.get(net)
            if driver is None or driver[0] is None or len(loads) != 1 or loads[0][0] is None:
                continue
            if model.kind[driver[0]] == "tie":
                continue
            for value in (0, 1):
                first = self.index.get((driver[0], driver[1], value))
                second = self.index.get((loads[0][0], loads[0][1], value))
                if first is not None and second is not None:
                    union(first, second)

        # the representative is the first member in netlist order
        self.representative = [find(item) for item in range(len(self.faults))]
        self.members = defaultdict(list)
        for item, root in enumerate(self.representative):
            self.members[root].append(item)
        self.collapsed = sorted(self.members)

    # ------------------------------------------------------------------
    # Sites in the simulation model
    # ------------------------------------------------------------------
    def is_clock(self, fault):
        index, pin, _ = fault
        kind = self.model.kind[index]
        if index in self.model.clock_cells:
            return True
        if CLOCK_SINK_PINS.get(kind) == pin:
            return True
        return kind == "icg" and pin == "GCLK"

    def clock_sinks(self, fault):
        """Clock sinks below a clock fault and the inversion to each."""
        index, pin, _ = fault
        model = self.model
        instances = model.design.instances
        kind = model.kind[index]
        start = []
        if CLOCK_SINK_PINS.get(kind) == pin and kind != "icg":
            return [(index, 0)]
        if kind == "icg":
            start.append((instances[index].pins["GCLK"][0], 0))
        else:
            cell = model.cells[liberty.base_name(instances[index].type)]
            output = cell.outputs[0]
            inversion = 1 if cell.functions[output].replace(" ", "").startswith("!") else 0
            if pin == output:
                inversion = 0
            start.append((instances[index].pins[output][0], inversion))
        sinks = []
        queue = deque(start)
        seen = set()
        while queue:
            net, inversion = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for load, label in model.loads.get(net, []):
                if load is None:
                    continue
                load_kind = model.kind[load]
                if load in model.clock_cells:
                    cell = model.cells[liberty.base_name(instances[load].type)]
                    step = 1 if cell.functions[cell.outputs[0]].replace(" ", "").startswith("!") else 0
                    queue.append((instances[load].pins[cell.outputs[0]][0], inversion ^ step))
                elif load_kind == "icg" and label == "CLK":
                    sinks.append((load, inversion))
                    queue.append((instances[load].pins["GCLK"][0], inversion))
                elif CLOCK_SINK_PINS.get(load_kind) == label:
                    sinks.append((load, inversion))
        return sinks

    def site(self, fault):
        """('stem', net, value), ('branch', value, [(gate, slot)]), or None if unused."""
        index, pin, value = fault
        model = self.model
        instance = model.design.instances[index]
        nets = model.pin_nets(instance)
        direction = model.pin_direction[index].get(pin.split("[")[0])
        if direction == "output":
            if pin not in nets or nets[pin] not in model.net_index:
                return None
            return ("stem", model.net_index[nets[pin]], value)
        branches = model.gate_of_pin.get((index, pin), [])
        if not branches:
            return None
        return ("branch", value, branches)
