# ============================================================================
# pattern_files.py                 Readers of the ATPG chain, pattern, fault files
# ============================================================================

import re
import sys
from dataclasses import dataclass, field

CAPTURES = ("clk", "reg_clk")
RESETS = {"clk": ("none", "rst_n"), "reg_clk": ("none", "rst_n", "reg_rst_n")}
FAULT_CLASSES = ("detected", "chain", "undetectable", "untestable", "aborted")


def stop(text):
    sys.exit(f"error: {text}")


def records(path):
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                yield number, fields


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
@dataclass
class Flop:
    chain: int
    position: int
    clock: str
    si_inversion: int
    name: str


@dataclass
class Chain:
    index: int
    domain: str
    length: int
    out_inversion: int
    flops: list = field(default_factory=list)


def read_chains(path):
    chains = {}
    for number, fields in records(path):
        where = f"{path}:{number}"
        if fields[0] == "chain" and len(fields) == 5:
            index = int(fields[1])
            if index in chains:
                stop(f"{where}: chain {index} given twice")
            if fields[4] not in ("0", "1"):
                stop(f"{where}: out inversion '{fields[4]}'")
            chains[index] = Chain(index, fields[2], int(fields[3]), int(fields[4]))
        elif fields[0] == "flop" and len(fields) == 6:
            index, position = int(fields[1]), int(fields[2])
            if index not in chains:
                stop(f"{where}: flop of chain {index} before its chain line")
            if fields[3] not in CAPTURES or fields[4] not in ("0", "1"):
                stop(f"{where}: unreadable flop line")
            chain = chains[index]
            if position != len(chain.flops):
                stop(f"{where}: position {position} out of order")
            chain.flops.append(Flop(index, position, fields[3], int(fields[4]), fields[5]))
        else:
            stop(f"{where}: unreadable line")
    if sorted(chains) != list(range(len(chains))) or not chains:
        stop(f"{path}: chains {sorted(chains)} are not numbered from 0")
    names = set()
    for chain in chains.values():
        if len(chain.flops) != chain.length or chain.length == 0:
            stop(f"{path}: chain {chain.index} lists {len(chain.flops)} flops, length {chain.length}")
        for flop in chain.flops:
            if flop.name in names:
                stop(f"{path}: flop {flop.name} is on two chains")
            names.add(flop.name)
    return [chains[index] for index in range(len(chains))]


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
@dataclass
class Pattern:
    number: int
    capture: str
    reset: str
    gate: str
    clamp: str
    load: dict = field(default_factory=dict)
    unload: dict = field(default_factory=dict)
    pi: str = ""
    po: str = ""

    def kind(self):
        return f"capture {self.capture} reset {self.reset} gate {self.gate} clamp {self.clamp}"


@dataclass
class PatternSet:
    netlist_sha256: str
    inputs: list
    outputs: list
    patterns: list


def read_patterns(path, chains):
    sha, inputs, outputs, patterns = None, [], [], []
    current = None
    lengths = {chain.index: chain.length for chain in chains}
    for number, fields in records(path):
        where = f"{path}:{number}"
        key = fields[0]
        if key == "netlist_sha256" and len(fields) == 2:
            sha = fields[1]
        elif key == "input" and len(fields) == 2 and not patterns:
            inputs.append(fields[1])
        elif key == "output" and len(fields) == 2 and not patterns:
            outputs.append(fields[1])
        elif key == "pattern" and len(fields) == 10 and current is None:
            header = dict(zip(fields[2::2], fields[3::2]))
            if int(fields[1]) != len(patterns) or set(header) != {"capture", "reset", "gate", "clamp"}:
                stop(f"{where}: unreadable pattern header")
            if header["capture"] not in CAPTURES or header["reset"] not in RESETS[header["capture"]]:
                stop(f"{where}: capture {header['capture']} with reset {header['reset']} is not an allowed kind")
            if header["gate"] not in "01X" or header["clamp"] not in "01X":
                stop(f"{where}: gate or clamp field not 0, 1 or X")
            current = Pattern(len(patterns), header["capture"], header["reset"], header["gate"], header["clamp"])
        elif key in ("load", "unload") and len(fields) == 3 and current is not None:
            index, bits = int(fields[1]), fields[2]
            allowed = "01" if key == "load" else "01X"
            if index not in lengths or len(bits) != lengths[index] or set(bits) - set(allowed):
                stop(f"{where}: {key} of chain {index} has a wrong length or character")
            target = current.load if key == "load" else current.unload
            if index in target:
                stop(f"{where}: {key} of chain {index} given twice")
            target[index] = bits
        elif key == "pi" and len(fields) == 2 and current is not None:
            if len(fields[1]) != len(inputs) or set(fields[1]) - set("01"):
                stop(f"{where}: pi has a wrong length or character")
            current.pi = fields[1]
        elif key == "po" and len(fields) == 2 and current is not None:
            if len(fields[1]) != len(outputs) or set(fields[1]) - set("01X"):
                stop(f"{where}: po has a wrong length or character")
            current.po = fields[1]
        elif key == "end" and len(fields) == 1 and current is not None:
            if set(current.load) != set(lengths) or set(current.unload) != set(lengths):
                stop(f"{where}: pattern {current.number} lacks a load or unload line")
            if (inputs and not current.pi) or (outputs and not current.po):
                stop(f"{where}: pattern {current.number} lacks its pi or po line")
            patterns.append(current)
            current = None
        else:
            stop(f"{where}: unreadable line")
    if current is not None:
        stop(f"{path}: pattern {current.number} has no end line")
    if sha is None or not patterns:
        stop(f"{path}: no netlist_sha256 line or no pattern")
    return PatternSet(sha, inputs, outputs, patterns)


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
@dataclass
class Fault:
    instance: str
    pin: str
    value: int
    fault_class: str
    detail: str
    count: int


def read_faults(path):
    faults = []
    for number, fields in records(path):
        if len(fields) != 6 or fields[2] not in ("0", "1") or fields[3] not in FAULT_CLASSES:
            stop(f"{path}:{number}: unreadable fault line")
        if fields[3] == "detected" and not fields[4].isdigit():
            stop(f"{path}:{number}: detected fault without its first pattern")
        faults.append(Fault(fields[0], fields[1], int(fields[2]), fields[3], fields[4], int(fields[5])))
    if not faults:
        stop(f"{path}: no fault")
    return faults


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def reference(name):
    """Instance name as an SV identifier, escaped where it must be."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, path, top="trf"):
        with open(path, encoding="utf-8") as handle:
            self.text = handle.read()
        start = re.search(rf"^module\s+{top}\b", self.text, re.M)
        if not start:
            stop(f"{path}: no module {top}")
        end = self.text.find("endmodule", start.start())
        self.body = self.text[start.start():end]
        self.ports = []
        for direction, msb, lsb, name in PORT.findall(self.body):
            width = int(msb) - int(lsb) + 1 if msb else 0
            self.ports.append((direction, name, width))
        self.cells = {}
        for cell, name, pins in INSTANCE.findall(self.body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            bare = name[1:] if name.startswith("\\") else name
            self.cells[bare] = cell
        self.path = path

    def bits(self, direction):
        names = []
        for port_direction, name, width in self.ports:
            if port_direction == direction:
                names += [f"{name}[{bit}]" for bit in range(width)] if width else [name]
        return names
