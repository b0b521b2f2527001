#!/usr/bin/env python3
# ============================================================================
# stil_check.py                    Read back the pattern STIL and compare
# ============================================================================
"""Run the STIL vector by vector over a model of the scan chains, derive the
QN value that every load leaves in every flop and the QN value that every
unload compare stands for, and compare them with patterns.txt."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pattern_files import read_chains, read_patterns  # noqa: E402
from stil_read import Expander, StilError, load  # noqa: E402

REPORT_LIMIT = 20
SETUP_RESET_CYCLES = 8
SETUP_RELEASE_CYCLES = 16


class Check:
    def __init__(self):
        self.errors = 0

    def fail(self, text):
        self.errors += 1
        if self.errors <= REPORT_LIMIT:
            print(f"STIL FAIL {text}")


class ChainModel:
    """Entries by position: ('in', bit) for a bit shifted in, ('cap', p, k)
    for the state that flop p captured in the k-th capture, None unknown."""

    def __init__(self, name, chain):
        self.name = name
        self.cells = chain["cells"]
        self.length = len(self.cells)
        self.prefix, parity = [], 0
        for mark in chain["marks"]:
            parity ^= mark
            self.prefix.append(parity)
        self.end_mark = chain["end_mark"]
        self.scan_in, self.scan_out = chain["ScanIn"], chain["ScanOut"]
        self.entries = collections.deque([None] * self.length)

    def shift(self, char):
        self.entries.appendleft(("in", int(char)) if char in "01" else None)
        self.entries.pop()

    def loaded_qn(self):
        qn = []
        for position, entry in enumerate(self.entries):
            if entry is None or entry[0] != "in":
                return None
            qn.append(str(1 ^ entry[1] ^ self.prefix[position]))
        return "".join(qn)

    def capture(self, index):
        self.entries = collections.deque(("cap", p, index) for p in range(self.length))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--select", help="pattern numbers the STIL holds, all when absent")
    options = parser.parse_args()

    check = Check()
    chains = read_chains(options.chains)
    pattern_set = read_patterns(options.patterns, chains)
    expected = pattern_set.patterns
    if options.select:
        with open(options.select, encoding="utf-8") as handle:
            expected = [expected[int(line.split()[0])] for line in handle if line.strip() and not line.startswith("#")]

    try:
        stil = load(options.stil)
    except StilError as error:
        print(f"STIL FAIL unreadable: {error}")
        sys.exit(1)

    # Scan structures against chains.txt
    models = []
    for chain in chains:
        name = f"chain{chain.index}"
        if name not in stil.chains:
            check.fail(f"no ScanChain {name}")
            continue
        model = ChainModel(name, stil.chains[name])
        names = [flop.name for flop in chain.flops]
        marks = [flop.si_inversion ^ (flop.position != 0) for flop in chain.flops]
        if model.cells != names:
            check.fail(f"{name}: ScanCells differ from chains.txt")
        if stil.chains[name]["marks"] != marks or model.end_mark != chain.out_inversion ^ 1:
            check.fail(f"{name}: inversions in ScanCells differ from chains.txt")
        if stil.chains[name].get("ScanLength") != chain.length:
            check.fail(f"{name}: ScanLength differs from chains.txt")
        if model.scan_in != f"scan_in[{chain.index}]" or model.scan_out != f"scan_out[{chain.index}]":
            check.fail(f"{name}: scan ports {model.scan_in} {model.scan_out}")
        models.append(model)
    if len(stil.chains) != len(chains):
        check.fail(f"{len(stil.chains)} ScanChains, chains.txt has {len(chains)}")
    if check.errors:
        finish(check, 0, 0, 0)

    for name in pattern_set.inputs + pattern_set.outputs:
        if name not in stil.directions:
            check.fail(f"signal {name} of patterns.txt missing from Signals")
    if stil.groups.get("pi") != pattern_set.inputs or stil.groups.get("po") != pattern_set.outputs:
        check.fail("groups pi and po are not in the order of patterns.txt")
    scan_outs = {model.scan_out for model in models}
    others = [name for name in stil.outputs if name not in scan_outs]

    # Vector by vector
    derived = [[["X"] * model.length for model in models] for _ in expected]
    captures, shifts, setup, po_seen, vectors = 0, 0, [], {}, 0
    try:
        for state, label, procedure, index in Expander(stil).vectors():
            vectors += 1
            clocks = (state["clk"], state["reg_clk"])
            resets = (state["rst_n"], state["reg_rst_n"])
            if any(clock not in "0P" for clock in clocks):
                check.fail(f"{label}: a clock held at {clocks}")
            pulses = clocks.count("P")

            if pulses == 2 and state["scan_en"] == "1":
                if resets != ("1", "1"):
                    check.fail(f"{label}: shift with a reset asserted")
                if index == 0 and any(state[name] != "X" for name in others):
                    check.fail(f"{label}: functional outputs strobed in shift")
                for model in models:
                    strobe(check, model, state[model.scan_out], derived, expected, label)
                    model.shift(state[model.scan_in])
                shifts += 1
                po_seen = {}
            elif pulses == 2 and state["scan_en"] == "0" and shifts == 0:
                setup.append((resets, state.get("ca_clamp", "0")))
            elif pulses == 1 and state["scan_en"] == "0":
                record_po(state, pattern_set.outputs, po_seen, resets)
                if captures >= len(expected):
                    check.fail(f"{label}: more captures than patterns")
                    break
                judge_capture(check, state, models, expected[captures], captures, po_seen, resets,
                              pattern_set, label)
                for model in models:
                    model.capture(captures)
                captures += 1
                po_seen = {}
            elif pulses:
                check.fail(f"{label}: clock pulse with scan_en {state['scan_en']} and clocks {clocks}")
            else:
                if state["scan_en"] == "1":
                    for model in models:
                        strobe(check, model, state[model.scan_out], derived, expected, label)
                elif any(state[model.scan_out] != "X" for model in models):
                    check.fail(f"{label}: scan_out strobed with scan_en 0")
                record_po(state, pattern_set.outputs, po_seen, resets)
    except StilError as error:
        check.fail(f"unreadable pattern block: {error}")
        finish(check, captures, 0, 0)

    judge_setup(check, setup)
    if captures != len(expected):
        check.fail(f"{captures} captures, {len(expected)} patterns expected")

    load_bits = sum(model.length for model in models) * captures
    unload_bits = 0
    for k, pattern in enumerate(expected[:captures]):
        for c, model in enumerate(models):
            got = "".join(derived[k][c])
            want = pattern.unload[c]
            unload_bits += sum(bit != "X" for bit in want)
            if got != want:
                first = next(p for p in range(model.length) if got[p] != want[p])
                check.fail(f"pattern {pattern.number} unload of chain {c}: flop {model.cells[first]} "
                           f"position {first} expected {want[first]} from the STIL {got[first]}")
    print(f"STIL {vectors} vectors of 10 ns, {shifts} of them shift cycles")
    finish(check, captures, load_bits, unload_bits)


def strobe(check, model, char, derived, expected, label):
    entry = model.entries[-1]
    if entry is None or entry[0] == "in":
        if char != "X":
            check.fail(f"{label}: {model.scan_out} compares a fill or loaded bit")
        return
    _, position, k = entry
    slot = derived[k][int(model.name[len("chain"):])]
    if char == "X":
        return
    if char not in "LH":
        check.fail(f"{label}: {model.scan_out} compare character {char}")
        return
    state = "LH".index(char) ^ model.end_mark ^ model.prefix[-1] ^ model.prefix[position]
    value = str(1 ^ state)
    if slot[position] not in ("X", value):
        check.fail(f"{label}: flop {model.cells[position]} of pattern {expected[k].number} compared to both values")
    slot[position] = value


def record_po(state, outputs, po_seen, resets):
    for name in outputs:
        char = state[name]
        if char != "X":
            po_seen.setdefault(name, set()).add((char, resets))


def judge_capture(check, state, models, pattern, k, po_seen, resets, pattern_set, label):
    where = f"pattern {pattern.number}"
    if label != where:
        check.fail(f"capture {k} follows label '{label}', expected '{where}'")
    clock = "clk" if state["clk"] == "P" else "reg_clk"
    reset = {("1", "1"): "none", ("0", "1"): "rst_n", ("1", "0"): "reg_rst_n"}.get(resets, "both")
    if (clock, reset) != (pattern.capture, pattern.reset):
        check.fail(f"{where}: STIL captures on {clock} with reset {reset}, patterns.txt {pattern.capture} {pattern.reset}")
    pi = "".join(state[name] for name in pattern_set.inputs)
    if pi != pattern.pi:
        check.fail(f"{where}: inputs at capture {pi[:40]} differ from pi {pattern.pi[:40]}")
    for c, model in enumerate(models):
        qn = model.loaded_qn()
        if qn is None:
            check.fail(f"{where}: chain {c} not fully loaded before capture")
        elif qn != pattern.load[c]:
            first = next(p for p in range(model.length) if qn[p] != pattern.load[c][p])
            check.fail(f"{where}: load of chain {c} leaves QN {qn[first]} in flop {model.cells[first]} "
                       f"position {first}, patterns.txt wants {pattern.load[c][first]}")
    for name, want in zip(pattern_set.outputs, pattern.po):
        seen = po_seen.get(name, set())
        chars = {char for char, _ in seen}
        if want == "X" and chars:
            check.fail(f"{where}: {name} strobed, patterns.txt has X")
        elif want != "X" and chars != {"LH"[int(want)]}:
            check.fail(f"{where}: {name} strobes {sorted(chars)}, expected {'LH'[int(want)]}")
        elif any(level != resets for _, level in seen):
            check.fail(f"{where}: {name} strobed before the reset was applied")


def judge_setup(check, setup):
    low = 0
    while low < len(setup) and setup[low][0] == ("0", "0"):
        low += 1
    high = sum(1 for resets, _ in setup[low:] if resets == ("1", "1"))
    if low < SETUP_RESET_CYCLES or high < SETUP_RELEASE_CYCLES or high != len(setup) - low:
        check.fail(f"set-up gives {low} cycles in reset and {high} after release, "
                   f"{SETUP_RESET_CYCLES} and {SETUP_RELEASE_CYCLES} wanted")
    if any(clamp != "0" for _, clamp in setup):
        check.fail("ca_clamp not 0 in the set-up")


def finish(check, patterns, load_bits, unload_bits):
    if check.errors:
        print(f"STIL FAIL {check.errors} errors")
        sys.exit(1)
    print(f"STIL PASS {patterns} patterns, {load_bits} load bits, {unload_bits} unload bits derived and compared")
    sys.exit(0)


if __name__ == "__main__":
    main()
