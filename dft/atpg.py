#!/usr/bin/env python3
# ============================================================================
# atpg.py                          Stuck-at test generation of the scan netlist
# ============================================================================
"""Stuck-at patterns, fault classes and chain list of a scan netlist."""

import argparse
import hashlib
import os
import random
import sys
import time
from collections import Counter, defaultdict, deque

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import chains as chain_trace  # noqa: E402
import engine as fault_engine  # noqa: E402
import faults as fault_list  # noqa: E402
import liberty  # noqa: E402
import model as test_model  # noqa: E402
import netlist as verilog  # noqa: E402

CLASSES = ("detected", "chain", "undetectable", "untestable", "aborted")
KIND_WEIGHTS = (0.72, 0.06, 0.14, 0.04, 0.04)


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def assign_units(model):
    """Unit of every instance; unnamed cells take the nearest register or port below."""
    instances = model.design.instances
    unit = {}
    for instance in instances:
        if instance.index in model.clock_cells or instance.name.startswith(("clkbuf_", "memory_clock")):
            unit[instance.index] = "clock tree"
            continue
        name_unit = test_model.unit_of_name(instance.name)
        if name_unit is not None:
            unit[instance.index] = name_unit
        elif test_model.is_named(instance.name):
            unit[instance.index] = "trf"
    register = {"scan", "ff", "memory"}
    queue = deque()
    for instance in instances:
        if model.kind[instance.index] in register and instance.index in unit:
            queue.append(instance.index)
    for port in model.outputs:
        driver = model.drivers.get(port, (None, None))[0]
        if driver is not None and driver not in unit:
            unit[driver] = "trf"
            queue.append(driver)
    while queue:
        index = queue.popleft()
        for pin, bits in instances[index].pins.items():
            if model.pin_direction[index].get(pin) != "input":
                continue
            for bit in bits:
                driver = model.drivers.get(bit, (None, None))[0]
                if driver is not None and driver not in unit:
                    unit[driver] = unit[index]
                    queue.append(driver)
    for instance in instances:
        unit.setdefault(instance.index, "trf")
    return unit


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, options):
        self.options = options
        self.started = time.time()
        self.random = random.Random(options.seed)
        self.memory_cause = {}
        self.relaxed = {}

    def seed(self):
        return self.random.getrandbits(64)

    def build(self):
        options = self.options
        log(f"reading {options.netlist}")
        self.cells = liberty.read_library(options.flow_home)
        self.design = verilog.read(options.netlist)
        self.model = test_model.Model(self.design, self.cells, test_model.read_memory_ports(options.memory_models))
        os.makedirs(options.out, exist_ok=True)
        self.model_path = os.path.join(options.out, "model.txt")
        if options.fault_injection == "memory-known":
            # broken on purpose: memory outputs read as 0 instead of unknown
            self.model.sources = [(net, test_model.ZERO if kind == test_model.MEMORY else kind, index)
                                  for net, kind, index in self.model.sources]
        self.model.write(self.model_path)
        self.engine = fault_engine.Engine(options.library, self.model_path, options.threads)
        log(f"{len(self.design.instances)} cells, {len(self.model.gates)} gates, {len(self.model.flops)} scan flops")

    def trace_chains(self):
        options = self.options
        count = options.chains or sum(1 for port in self.model.inputs if port.startswith("scan_in["))
        self.chains = chain_trace.trace(self.model, count)
        chain_trace.write(self.model, self.chains, os.path.join(options.out, "chains.txt"))
        self.chain_problems = chain_trace.check_report(self.model, self.chains, options.report) if options.report else []
        for problem in self.chain_problems:
            log(f"chain report: {problem}")
        if self.chain_problems and not options.allow_chain_mismatch:
            raise SystemExit("the traced chains differ from the chain report")

    # ------------------------------------------------------------------
    def prepare_faults(self):
        model = self.model
        self.faults = fault_list.FaultList(model)
        faults = self.faults
        self.verdict = {}
        self.sim_id = {}
        self.sim_fault = []
        useful = self.useful_gates()
        readers = defaultdict(list)
        for number, gate in enumerate(model.gates):
            for net in gate["inputs"]:
                readers[net].append(number)
        constants = self.engine.constants(len(model.net_names))
        for representative in faults.collapsed:
            fault = faults.faults[representative]
            if faults.is_clock(fault):
                self.classify_clock(representative, fault)
                continue
            site = faults.site(fault)
            if site is None:
                self.verdict[representative] = ("undetectable", "unused")
                continue
            if site[0] == "stem":
                net = site[1]
                if not any(useful[gate] for gate in readers[net]):
                    self.verdict[representative] = ("undetectable", "unused")
                    continue
                if constants[net] == str(fault[2]):
                    self.verdict[representative] = ("undetectable", "tied")
                    continue
                self.sim_id[representative] = self.engine.add_fault(net, fault[2])
            else:
                branches = site[2]
                if not any(useful[gate] for gate, _ in branches):
                    self.verdict[representative] = ("undetectable", "unused")
                    continue
                gate, slot = branches[0]
                net = model.gates[gate]["inputs"][slot]
                if constants[net] == str(fault[2]):
                    self.verdict[representative] = ("undetectable", "tied")
                    continue
                self.sim_id[representative] = self.engine.add_fault(-1, fault[2], branches)
            self.sim_fault.append(representative)
        log(f"{len(faults.faults)} faults, {len(faults.collapsed)} after collapsing, {len(self.sim_id)} simulated")

    def useful_gates(self):
        """Gates with a path to any observation point, chain outputs and memories included."""
        model = self.model
        driver = {gate["output"]: number for number, gate in enumerate(model.gates) if gate["output"] >= 0}
        useful = [gate["output"] < 0 for gate in model.gates]
        for number in range(len(model.gates) - 1, -1, -1):
            if not useful[number]:
                continue
            for net in model.gates[number]["inputs"]:
                if net in driver:
                    useful[driver[net]] = True
        return useful

    def classify_clock(self, representative, fault):
        model = self.model
        sinks = self.faults.clock_sinks(fault)
        kinds = {model.kind[index] for index, _ in sinks}
        if "scan" in kinds:
            self.verdict[representative] = ("chain", "-")
            return
        latches = [(index, inversion) for index, inversion in sinks if model.kind[index] == "latch"]
        # A latch held closed stops the shift. One held open passes data as
        # in shift, which the cycle model cannot tell apart.
        if any(fault[2] ^ inversion for _, inversion in latches):
            self.verdict[representative] = ("chain", "-")
            return
        synchronizers = [index for index, _ in sinks if model.kind[index] == "ff"]
        if len(synchronizers) == 1:
            # a synchronizer without clock stays at its reset value
            net = model.net_index[model.design.instances[synchronizers[0]].pins["QN"][0]]
            self.sim_id[representative] = self.engine.add_fault(net, 1)
            self.sim_fault.append(representative)
            return
        if len(synchronizers) > 1:
            raise SystemExit(f"clock fault {fault} reaches several synchronizers and no flop")
        if "memory" in kinds:
            self.verdict[representative] = ("untestable", "memory")
            return
        if latches:
            self.verdict[representative] = ("undetectable", "redundant")
            return
        self.verdict[representative] = ("undetectable", "unused")

    # ------------------------------------------------------------------
    def open_faults(self):
        return [representative for representative in self.sim_fault if representative not in self.verdict]

    def chain_test(self):
        targets = self.open_faults()
        result = self.engine.chain_test(self.options.chain_blocks, self.seed(), [self.sim_id[r] for r in targets])
        count = 0
        for representative, hit in zip(targets, result):
            if hit:
                self.verdict[representative] = ("chain", "-")
                count += 1
        log(f"chain test: {count} faults break the shift path")

    def random_patterns(self):
        options = self.options
        blocks = 0
        while blocks < options.random_blocks:
            first = self.engine.pattern_count()
            for _ in range(64):
                kind = self.random.choices(range(5), KIND_WEIGHTS)[0]
                self.engine.add_pattern(kind, self.seed())
            targets = self.open_faults()
            result = self.engine.simulate(first, 64, [self.sim_id[r] for r in targets])
            found = 0
            for representative, pattern in zip(targets, result):
                if pattern >= 0:
                    self.verdict[representative] = ("detected", pattern)
                    found += 1
            blocks += 1
            log(f"random block {blocks}: {found} detected, {len(targets) - found} open")
            if found < options.random_stop and blocks >= options.random_min_blocks:
                break
        self.random_count = self.engine.pattern_count()

    # ------------------------------------------------------------------
    def solve(self, representative, mode):
        """True with a pattern, False if proven impossible, None if aborted."""
        from pysat.solvers import Solver

        observed, flat, bits, kind = self.engine.cnf(self.sim_id[representative], mode)
        self.sat_calls += 1
        if observed == 0:
            return False, None
        with Solver(name="g4") as solver:
            start = 0
            for end, literal in enumerate(flat):
                if not literal:
                    solver.add_clause(flat[start:end])
                    start = end + 1
            solver.conf_budget(self.options.conflicts)
            answer = solver.solve_limited()
            if answer is not True:
                return answer, None
            values = solver.get_model()
        def truth(variable):
            return values[variable - 1] > 0 if variable <= len(values) else False
        pattern = [-1] * self.engine.width
        for bit, variable in bits:
            pattern[bit] = 1 if truth(variable) else 0
        reg_capture, rst, reg_rst = (truth(variable) for variable in kind)
        if not reg_capture:
            kind_index = 0 if rst else 1
        elif not rst:
            kind_index = 3
        elif not reg_rst:
            kind_index = 4
        else:
            kind_index = 2
        return True, (kind_index, pattern)

    def relaxed_simulation(self):
        """Faults that random patterns detect in each relaxed model, to spare their proofs."""
        targets = self.open_faults()
        ids = [self.sim_id[r] for r in targets]
        self.relaxed = {}
        for mode in (fault_engine.MODE_HOLD_FREE | fault_engine.MODE_MEMORY_FREE, fault_engine.MODE_HOLD_FREE,
                     fault_engine.MODE_MEMORY_FREE, fault_engine.MODE_MEMORY_OBSERVE, fault_engine.MODE_MEMORY_CONTROL):
            result = self.engine.relaxed(mode, self.options.relaxed_blocks, self.seed(), ids)
            self.relaxed[mode] = {r for r, hit in zip(targets, result) if hit}
            log(f"relaxed model {mode}: {len(self.relaxed[mode])} of {len(targets)} open faults testable")

    def testable(self, representative, mode):
        if representative in self.relaxed[mode]:
            return True
        answer, _ = self.solve(representative, mode)
        return answer

    def classify_untestable(self, representative):
        both = fault_engine.MODE_HOLD_FREE | fault_engine.MODE_MEMORY_FREE
        answer = self.testable(representative, both)
        if answer is None:
            return ("aborted", "-")
        if answer is False:
            return ("undetectable", "redundant")
        if self.testable(representative, fault_engine.MODE_HOLD_FREE):
            return ("untestable", "hold")
        if self.testable(representative, fault_engine.MODE_MEMORY_FREE):
            if self.testable(representative, fault_engine.MODE_MEMORY_OBSERVE):
                self.memory_cause[representative] = "observe"
            elif self.testable(representative, fault_engine.MODE_MEMORY_CONTROL):
                self.memory_cause[representative] = "control"
            else:
                self.memory_cause[representative] = "both"
            return ("untestable", "memory")
        return ("untestable", "other")

    def deterministic_patterns(self):
        self.sat_calls = 0
        self.mismatch = 0
        pending = []
        started = time.time()
        targets = self.open_faults()
        log(f"test generation for {len(targets)} faults")

        def flush():
            if not pending:
                return
            first = pending[0][1]
            count = self.engine.pattern_count() - first
            open_now = self.open_faults()
            result = self.engine.simulate(first, count, [self.sim_id[r] for r in open_now])
            for representative, pattern in zip(open_now, result):
                if pattern >= 0:
                    self.verdict[representative] = ("detected", pattern)
            for representative, pattern in pending:
                if representative not in self.verdict:
                    self.mismatch += 1
                    self.verdict[representative] = ("aborted", "-")
            pending.clear()

        for number, representative in enumerate(targets):
            if representative in self.verdict or any(r == representative for r, _ in pending):
                continue
            answer, cube = self.solve(representative, 0)
            if answer:
                index = self.engine.add_pattern(cube[0], self.seed(), cube[1])
                pending.append((representative, index))
                if len(pending) >= 64:
                    flush()
            elif answer is False:
                self.verdict[representative] = self.classify_untestable(representative)
            else:
                self.verdict[representative] = ("aborted", "-")
            if number % 500 == 0:
                log(f"  {number}/{len(targets)} targets, {self.engine.pattern_count()} patterns, "
                    f"{self.sat_calls} proofs, {time.time() - started:.0f} s")
        flush()
        log(f"test generation: {self.engine.pattern_count() - self.random_count} patterns, "
            f"{self.sat_calls} proofs, {self.mismatch} patterns missed their fault")

    # ------------------------------------------------------------------
    def compact(self):
        """Reverse-order fault simulation, in alternate orders, keeps the patterns that detect a fault first."""
        detected = [r for r in self.sim_fault if self.verdict.get(r, ("",))[0] == "detected"]
        total = self.engine.pattern_count()
        ids = [self.sim_id[r] for r in detected]
        for step in range(self.options.compaction_passes):
            count = self.engine.pattern_count()
            essential = []
            remaining = list(ids)
            for start in range(((count - 1) // 64) * 64, -1, -64):
                if not remaining:
                    break
                chosen, covered = self.engine.cover_block(start, min(64, count - start), remaining)
                essential.extend(chosen)
                remaining = [fault for fault, hit in zip(remaining, covered) if not hit]
            if remaining:
                raise SystemExit(f"{len(remaining)} detected faults are lost in compaction")
            # the next pass runs over the kept patterns in the opposite order
            keep = sorted(essential, reverse=True)
            self.engine.keep_patterns(keep)
            log(f"compaction pass {step + 1}: {count} to {len(keep)} patterns")
        if self.options.compaction_passes % 2:
            self.engine.keep_patterns(list(range(self.engine.pattern_count() - 1, -1, -1)))
        keep = list(range(self.engine.pattern_count()))
        self.kind_before = total
        self.engine.keep_patterns(keep)
        result = self.engine.simulate(0, len(keep), [self.sim_id[r] for r in detected])
        lost = 0
        for representative, pattern in zip(detected, result):
            if pattern < 0:
                lost += 1
                self.verdict[representative] = ("aborted", "-")
            else:
                self.verdict[representative] = ("detected", pattern)
        log(f"compaction: {total} to {len(keep)} patterns, {lost} faults lost")

    # ------------------------------------------------------------------
    def write_patterns(self):
        model = self.model
        out = os.path.join(self.options.out, "patterns.txt")
        output_gate = {model.net_names[gate["inputs"][0]]: number for number, gate in enumerate(model.gates)
                       if gate["group"] == test_model.GROUP_OUTPUT}
        output_names = list(model.functional_outputs)
        output_gates = [output_gate[name] for name in output_names]
        chain_gates = [[model.flop_gate[index] for index, _, _ in chain["flops"]] for chain in self.chains]
        chain_bits = [[len(model.free_inputs) + model.flop_position[index] for index, _, _ in chain["flops"]]
                      for chain in self.chains]
        chain_clock = [[model.flop_clock[index] for index, _, _ in chain["flops"]] for chain in self.chains]
        probes = []
        for name, pin in ((test_model.CLOCK_GATE, "ENA"), (test_model.CLAMP_NET_CELL, "B")):
            instance = model.instance_by_name.get(name)
            net = instance.pins.get(pin, [None])[0] if instance else None
            probes.append(-1 - model.net_index[net] if net in model.net_index else None)
        selected = output_gates + [gate for gates in chain_gates for gate in gates]
        selected += [probe for probe in probes if probe is not None]
        flip = {"0": "1", "1": "0", "X": "X"}
        total = self.engine.pattern_count()
        self.kind_count = Counter()
        with open(out, "w", encoding="utf-8") as handle:
            handle.write("# Stuck-at patterns written by dft/atpg.py\n")
            handle.write(f"netlist_sha256 {sha256(self.options.netlist)}\n")
            for name in model.free_inputs:
                handle.write(f"input {name}\n")
            for name in output_names:
                handle.write(f"output {name}\n")
            for start in range(0, total, 256):
                count = min(256, total - start)
                rows = self.engine.good(start, count, selected)
                for offset, row in enumerate(rows):
                    number = start + offset
                    kind, bits = self.engine.pattern(number)
                    capture, reset = fault_engine.KIND_NAMES[kind]
                    self.kind_count[(capture, reset)] += 1
                    probe_values = iter(row[len(row) - sum(p is not None for p in probes):])
                    gate, clamp_value = (next(probe_values) if p is not None else "X" for p in probes)
                    handle.write(f"pattern {number} capture {capture} reset {reset} gate {gate} clamp {clamp_value}\n")
                    for chain, positions in zip(self.chains, chain_bits):
                        handle.write(f"load {chain['index']} {''.join(bits[p] for p in positions)}\n")
                    handle.write(f"pi {bits[:len(model.free_inputs)]}\n")
                    handle.write(f"po {row[:len(output_gates)]}\n")
                    cursor = len(output_gates)
                    for chain, positions, clocks in zip(self.chains, chain_bits, chain_clock):
                        text = []
                        for position, clock in zip(positions, clocks):
                            text.append(flip[row[cursor]] if clock == capture else bits[position])
                            cursor += 1
                        handle.write(f"unload {chain['index']} {''.join(text)}\n")
                    handle.write("end\n")

    # ------------------------------------------------------------------
    def fault_rows(self):
        faults = self.faults
        rows = []
        for representative in faults.collapsed:
            index, pin, value = faults.faults[representative]
            verdict = self.verdict.get(representative, ("aborted", "-"))
            rows.append((representative, self.model.design.instances[index].name, pin, value,
                         verdict[0], verdict[1], len(faults.members[representative])))
        return rows

    def write_faults(self, rows):
        out = os.path.join(self.options.out, "faults.txt")
        with open(out, "w", encoding="utf-8") as handle:
            handle.write("# <instance> <pin> <value> <class> <detail> <faults represented>\n")
            for _, name, pin, value, kind, detail, count in rows:
                handle.write(f"{name} {pin} {value} {kind} {detail} {count}\n")

    def write_report(self, rows):
        options = self.options
        model = self.model
        units = assign_units(model)
        total = len(rows)
        total_all = sum(row[6] for row in rows)
        by_class = Counter(row[4] for row in rows)
        by_class_all = Counter()
        by_detail = Counter()
        for row in rows:
            by_class_all[row[4]] += row[6]
            if row[4] in ("undetectable", "untestable"):
                by_detail[(row[4], row[5])] += 1

        def coverage(counter, size):
            found = counter["detected"] + counter["chain"]
            test = 100.0 * found / max(1, size - counter["undetectable"])
            fault = 100.0 * found / max(1, size)
            return test, fault

        test_coverage, fault_coverage = coverage(by_class, total)
        test_all, fault_all = coverage(by_class_all, total_all)
        unit_count = defaultdict(Counter)
        for row in rows:
            unit = units[self.faults.faults[row[0]][0]]
            unit_count[unit][row[4]] += 1
        longest = max(len(chain["flops"]) for chain in self.chains)
        patterns = self.engine.pattern_count()
        shift_cycles = (patterns + 1) * longest
        cycles = shift_cycles + patterns + 24
        elapsed = time.time() - self.started
        gap = self.gap_causes(rows, units)

        lines = []
        add = lines.append
        add("# " + "=" * 76)
        add(f"# {'report.txt':<32} Stuck-at test report of dft/atpg.py")
        add("# " + "=" * 76)
        add("")
        add(f"Netlist     {options.netlist}")
        add(f"SHA-256     {sha256(options.netlist)}")
        add(f"Seed        {options.seed}")
        add(f"Threads     {options.threads}")
        add(f"Budget      {options.conflicts} conflicts per proof")
        add(f"Run time    {elapsed:.0f} s")
        add("")
        add("1. Coverage by class")
        add("")
        add(f"{'class':<14}{'detail':<12}{'collapsed':>11}{'uncollapsed':>13}")
        for kind in CLASSES:
            add(f"{kind:<14}{'':<12}{by_class[kind]:>11}{by_class_all[kind]:>13}")
            for (group, detail), count in sorted(by_detail.items()):
                if group == kind:
                    members = sum(row[6] for row in rows if row[4] == group and row[5] == detail)
                    add(f"{'':<14}{detail:<12}{count:>11}{members:>13}")
        add(f"{'all':<14}{'':<12}{total:>11}{total_all:>13}")
        add("")
        add(f"{'':<26}{'collapsed':>11}{'uncollapsed':>13}")
        add(f"{'test coverage':<26}{test_coverage:>10.2f}%{test_all:>12.2f}%")
        add(f"{'fault coverage':<26}{fault_coverage:>10.2f}%{fault_all:>12.2f}%")
        add("")
        add("Test coverage counts detected and chain faults over all faults but the undetectable.")
        add("")
        add("2. Coverage by unit (collapsed faults)")
        add("")
        add(f"{'unit':<22}{'faults':>8}{'detected':>10}{'chain':>8}{'undet.':>8}{'untest.':>9}{'aborted':>9}{'test %':>9}{'fault %':>9}")
        for unit in sorted(unit_count):
            counter = unit_count[unit]
            size = sum(counter.values())
            test, fault = coverage(counter, size)
            add(f"{unit:<22}{size:>8}{counter['detected']:>10}{counter['chain']:>8}{counter['undetectable']:>8}"
                f"{counter['untestable']:>9}{counter['aborted']:>9}{test:>9.2f}{fault:>9.2f}")
        add("")
        add("3. Patterns")
        add("")
        add(f"{'capture':<10}{'reset':<12}{'patterns':>9}")
        for capture, reset in fault_engine.KIND_NAMES:
            add(f"{capture:<10}{reset:<12}{self.kind_count[(capture, reset)]:>9}")
        add(f"{'all':<22}{patterns:>9}")
        add("")
        add(f"Random patterns tried        {self.random_count}")
        add(f"Patterns before compaction   {self.kind_before}")
        add(f"Proofs run                   {self.sat_calls}")
        add(f"Longest chain                {longest} flops")
        add(f"Tester cycles                {cycles}")
        add(f"Tester time at 10 ns         {cycles * 10e-9 * 1e3:.3f} ms")
        add("")
        add(f"Tester cycles are (patterns + 1) x longest chain for the overlapped loads and unloads, one")
        add(f"capture cycle per pattern and the 24 cycles of the set-up.")
        add("")
        add("4. Gap to 95 % test coverage")
        add("")
        base = total - by_class["undetectable"]
        found = by_class["detected"] + by_class["chain"]
        needed = max(0, -(-95 * base // 100) - found)
        add(f"Faults short of 95 %         {needed}")
        add("")
        causes, changes, memory_units = gap
        add("The faults out of reach are counted by cause in the table below.")
        add("")
        add(f"{'cause':<64}{'faults':>8}")
        for cause, count in causes:
            add(f"{cause:<64}{count:>8}")
        add("")
        add("A design change would bring the following faults into reach, with the test coverage it gives.")
        add("")
        add(f"{'change':<64}{'faults':>8}{'test %':>9}")
        for change, count in changes:
            add(f"{change:<64}{count:>8}{100.0 * (found + count) / max(1, base):>9.2f}")
        add("")
        add("The memory faults lie in the following units.")
        add("")
        add(f"{'unit':<64}{'faults':>8}")
        for unit, count in memory_units:
            add(f"{unit:<64}{count:>8}")
        add("")
        add("5. Summary")
        add("")
        summary = [
            ("netlist_sha256", sha256(options.netlist)),
            ("faults_collapsed", total), ("faults_uncollapsed", total_all),
            *[(f"class_{kind}", by_class[kind]) for kind in CLASSES],
            ("test_coverage", f"{test_coverage:.2f}"), ("fault_coverage", f"{fault_coverage:.2f}"),
            ("test_coverage_uncollapsed", f"{test_all:.2f}"), ("fault_coverage_uncollapsed", f"{fault_all:.2f}"),
            ("patterns", patterns),
            *[(f"patterns_{capture}_{reset}", self.kind_count[(capture, reset)]) for capture, reset in fault_engine.KIND_NAMES],
            ("longest_chain", longest), ("tester_cycles", cycles), ("seed", options.seed),
            ("run_seconds", f"{elapsed:.0f}"),
        ]
        for key, value in summary:
            add(f"{key:<30}{value}")
        text = "\n".join(lines) + "\n"
        with open(os.path.join(options.out, "report.txt"), "w", encoding="utf-8") as handle:
            handle.write(text)
        with open(os.path.join(options.out, "summary.txt"), "w", encoding="utf-8") as handle:
            handle.write("".join(f"{key} {value}\n" for key, value in summary))
        print(text)

    def gap_causes(self, rows, units):
        """Faults out of reach by cause, and the design change that would bring them in."""
        counts = Counter()
        memory = Counter()
        memory_units = Counter()
        for row in rows:
            if row[4] == "untestable" and row[5] == "memory":
                memory[self.memory_cause.get(row[0], "clock")] += 1
                memory_units[units[self.faults.faults[row[0]][0]]] += 1
            elif row[4] in ("untestable", "aborted"):
                counts[f"{row[4]}, {row[5]}" if row[5] != "-" else row[4]] += 1
        causes = [
            ("untestable, memory: seen only at memory inputs", memory["observe"]),
            ("untestable, memory: set or seen only through memory outputs", memory["control"]),
            ("untestable, memory: needs both", memory["both"]),
            ("untestable, memory: memory clock pins", memory["clock"]),
        ]
        causes += sorted(counts.items(), key=lambda item: (-item[1], item[0]))
        changes = [
            ("observation of the memory inputs (compacted into scan flops)", memory["observe"]),
            ("control of the memory outputs from scan flops in test", memory["control"]),
            ("bypass of each memory, inputs to outputs, in test", sum(memory.values()) - memory["clock"]),
        ]
        return causes, changes, sorted(memory_units.items(), key=lambda item: -item[1])

    # ------------------------------------------------------------------
    def read_patterns(self, path):
        """Given patterns in the format that write_patterns writes."""
        model = self.model
        names = {(capture, reset): kind for kind, (capture, reset) in enumerate(fault_engine.KIND_NAMES)}
        inputs = []
        current = None
        patterns = []
        with open(path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "input":
                    inputs.append(fields[1])
                elif fields[0] == "pattern":
                    current = {"kind": names[(fields[3], fields[5])], "bits": [-1] * self.engine.width}
                elif fields[0] == "load":
                    chain = self.chains[int(fields[1])]
                    if len(fields[2]) != len(chain["flops"]):
                        raise SystemExit(f"{path}:{number}: load of {len(fields[2])} bits")
                    for (index, _, _), bit in zip(chain["flops"], fields[2]):
                        current["bits"][len(model.free_inputs) + model.flop_position[index]] = int(bit)
                elif fields[0] == "pi":
                    if inputs != model.free_inputs:
                        raise SystemExit(f"{path}: inputs differ from the netlist's free inputs")
                    for position, bit in enumerate(fields[1]):
                        current["bits"][position] = int(bit)
                elif fields[0] == "end":
                    patterns.append(current)
        for pattern in patterns:
            if -1 in pattern["bits"]:
                raise SystemExit(f"{path}: a pattern leaves bits unset")
            self.engine.add_pattern(pattern["kind"], 0, pattern["bits"])
        targets = self.open_faults()
        result = self.engine.simulate(0, len(patterns), [self.sim_id[r] for r in targets])
        for representative, pattern in zip(targets, result):
            self.verdict[representative] = ("detected", pattern) if pattern >= 0 else ("undetected", "-")
        self.random_count = self.kind_before = len(patterns)
        self.sat_calls = 0
        log(f"{len(patterns)} given patterns simulated")

    def write_all_faults(self):
        faults = self.faults
        with open(os.path.join(self.options.out, "faults_all.txt"), "w", encoding="utf-8") as handle:
            handle.write("# <instance> <pin> <value> <class> <detail>, every fault before collapsing\n")
            for item, (index, pin, value) in enumerate(faults.faults):
                kind, detail = self.verdict.get(faults.representative[item], ("aborted", "-"))
                handle.write(f"{self.model.design.instances[index].name} {pin} {value} {kind} {detail}\n")

    def run(self):
        self.build()
        self.trace_chains()
        self.prepare_faults()
        self.chain_test()
        if self.options.patterns:
            self.read_patterns(self.options.patterns)
        else:
            self.random_patterns()
            self.relaxed_simulation()
            self.deterministic_patterns()
            self.compact()
        self.write_patterns()
        rows = self.fault_rows()
        self.write_faults(rows)
        if self.options.all_faults:
            self.write_all_faults()
        self.write_report(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="chain report of the stitching step")
    parser.add_argument("--out", required=True)
    parser.add_argument("--library", required=True, help="fault simulator shared library")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--memory-models", default=os.path.join(HERE, "..", "rtl", "models"))
    parser.add_argument("--chains", type=int, default=0, help="chain count, by default the scan inputs")
    parser.add_argument("--patterns", help="fault-simulate these patterns instead of generating")
    parser.add_argument("--all-faults", action="store_true", help="also list every fault before collapsing")
    parser.add_argument("--fault-injection", choices=["memory-known"], help="break the engine on purpose")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--conflicts", type=int, default=10000)
    parser.add_argument("--random-blocks", type=int, default=64)
    parser.add_argument("--random-min-blocks", type=int, default=8)
    parser.add_argument("--random-stop", type=int, default=20)
    parser.add_argument("--chain-blocks", type=int, default=4)
    parser.add_argument("--relaxed-blocks", type=int, default=16)
    parser.add_argument("--compaction-passes", type=int, default=4)
    parser.add_argument("--allow-chain-mismatch", action="store_true")
    options = parser.parse_args()
    Run(options).run()


if __name__ == "__main__":
    main()
