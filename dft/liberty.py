# ============================================================================
# liberty.py                       Cell functions from the kit's Liberty
# ============================================================================

import glob
import gzip
import itertools
import os
import re

FLAVOURS = ("R", "L", "SL")
LIBRARY_SETS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")


# ----------------------------------------------------------------------------
# Expressions
# ----------------------------------------------------------------------------
# A tree is a tuple: ("var", name), ("const", 0|1), ("not", a),
# ("and", a, b, ...), ("or", a, b, ...) or ("xor", a, b).

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^])")


class ExpressionError(ValueError):
    pass


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ExpressionError(f"cannot read '{text}' at {position}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ExpressionError(f"unbalanced '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ExpressionError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    tree = disjunction()
    if peek() is not None:
        raise ExpressionError(f"trailing '{peek()}' in '{text}'")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


# Three-valued values are 0, 1 and None for unknown
def evaluate3(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate3(tree[1], values)
        return None if value is None else 1 - value
    results = [evaluate3(child, values) for child in tree[1:]]
    if kind == "and":
        if 0 in results:
            return 0
        return None if None in results else 1
    if kind == "or":
        if 1 in results:
            return 1
        return None if None in results else 0
    if kind == "xor":
        if None in results:
            return None
        return results[0] ^ results[1]
    raise ExpressionError(f"unknown node {kind}")


# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = "comb"
        self.state = {}
        self.clock_pins = []

    def __repr__(self):
        return f"Cell({self.name}, {self.kind}, in={self.inputs}, out={self.outputs})"


LIBERTY_TOKEN = re.compile(
    r'\s*(?:/\*.*?\*/'
    r'|(?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<key>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n]*);?'
    r'|\w+\s*\((?:"(?:[^"\\]|\\.)*"|[^)"])*\)\s*;?'
    r'|\\\n)', re.S)


def strip_quotes(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value.replace("\\\n", " ").replace("\\", " ")


def read_groups(text):
    """Cells of a library as nested dictionaries of their groups."""
    cells = {}
    stack = []
    position = 0
    length = len(text)
    while position < length:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            position += 1
            continue
        position = match.end()
        if match.group("group"):
            stack.append({"type": match.group("group"), "name": match.group("name").strip().strip('"'),
                          "attributes": {}, "children": []})
        elif match.group("close"):
            if not stack:
                continue
            group = stack.pop()
            if group["type"] == "cell":
                cells[group["name"]] = group
            elif stack and stack[-1]["type"] in ("cell", "library"):
                stack[-1]["children"].append(group)
        elif match.group("key") and stack:
            stack[-1]["attributes"].setdefault(match.group("key"), strip_quotes(match.group("value")))
    return cells


def make_cell(group):
    cell = Cell(group["name"])
    attributes = group["attributes"]
    internal = set()
    for child in group["children"]:
        if child["type"] == "pin":
            direction = child["attributes"].get("direction")
            name = child["name"]
            if direction == "input":
                cell.inputs.append(name)
                if child["attributes"].get("clock") == "true":
                    cell.clock_pins.append(name)
            elif direction == "output":
                cell.outputs.append(name)
                function = child["attributes"].get("function") or child["attributes"].get("state_function")
                if function:
                    cell.functions[name] = function
            elif direction == "internal":
                internal.add(name)
        elif child["type"] in ("ff", "latch"):
            cell.kind = child["type"]
            cell.state = dict(child["attributes"])
            cell.state["variables"] = [part.strip() for part in child["name"].split(",")]
        elif child["type"] == "statetable":
            cell.state = {"statetable": child["attributes"].get("table", ""), "inputs": child["name"]}
    if attributes.get("clock_gating_integrated_cell"):
        cell.kind = "icg"
        cell.state["style"] = attributes["clock_gating_integrated_cell"]
    if "SE" in cell.inputs and "SI" in cell.inputs and cell.kind == "ff":
        cell.kind = "scan"
    if cell.kind == "comb" and not cell.inputs and cell.functions:
        cell.kind = "tie"
    return cell


def library_files(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for library in LIBRARY_SETS:
        pattern = os.path.join(folder, f"asap7sc7p5t_{library}_RVT_TT_*.lib*")
        found = sorted(glob.glob(pattern))
        if not found:
            raise FileNotFoundError(f"no Liberty file matches {pattern}")
        files.append(found[0])
    return files


def read_library(flow_home):
    """Cells of the RVT TT libraries, keyed by the name without its flavour."""
    cells = {}
    for path in library_files(flow_home):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        for name, group in read_groups(text).items():
            base = re.sub(r"_ASAP7_75t_R$", "", name)
            cells[base] = make_cell(group)
    return cells


def base_name(cell_type):
    match = re.match(r"^(.*)_ASAP7_75t_(R|L|SL)$", cell_type)
    return match.group(1) if match else None


# ----------------------------------------------------------------------------
# Pessimism against the kit's Verilog models
# ----------------------------------------------------------------------------
# The pattern bench simulates the kit's gate primitives in four states, so a
# tree must give X wherever the model's primitives give X.

PRIMITIVE = re.compile(r"^\s*(and|or|nand|nor|xor|xnor|not|buf)\s*\(([^;]*)\)\s*;", re.M)


def read_models(folder):
    models = {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))):
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(.*?^endmodule", text, re.M | re.S):
            body = match.group(0).split("// Timing")[0]
            gates = []
            for primitive in PRIMITIVE.finditer(body):
                pins = [pin.strip() for pin in primitive.group(2).split(",")]
                gates.append((primitive.group(1), pins[0], pins[1:]))
            models[match.group(1)] = gates
    return models


def evaluate_model(gates, values):
    values = dict(values)
    for kind, output, inputs in gates:
        bits = [values.get(pin) for pin in inputs]
        if kind in ("and", "nand"):
            result = 0 if 0 in bits else (None if None in bits else 1)
        elif kind in ("or", "nor"):
            result = 1 if 1 in bits else (None if None in bits else 0)
        elif kind in ("xor", "xnor"):
            result = None if None in bits else sum(bits) % 2
        else:
            result = bits[0]
        if kind in ("nand", "nor", "xnor", "not") and result is not None:
            result = 1 - result
        values[output] = result
    return values


def pessimism_faults(cell, gates):
    """Input vectors where the tree claims a value that the model leaves X."""
    found = []
    for output, function in cell.functions.items():
        tree = parse_expression(function)
        if any(name not in cell.inputs for name in variables(tree)):
            continue
        names = [pin for pin in cell.inputs if pin in variables(tree)]
        if len(names) > 10:
            continue
        for vector in itertools.product((0, 1, None), repeat=len(names)):
            values = dict(zip(names, vector))
            ours = evaluate3(tree, values)
            model = evaluate_model(gates, values).get(output)
            if ours is not None and model is None:
                found.append((output, values))
                break
    return found
