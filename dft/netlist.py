# ============================================================================
# netlist.py                       Flat gate-level Verilog reader
# ============================================================================

import re

TOKEN = re.compile(r"""\s*(?:
      (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
    | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{},;.:=])
    )""", re.X | re.S)


class NetlistError(ValueError):
    pass


class Instance:
    __slots__ = ("type", "name", "pins", "index")

    def __init__(self, cell_type, name, pins, index):
        self.type = cell_type
        self.name = name
        self.pins = pins
        self.index = index


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []


def tokens(text):
    position = 0
    length = len(text)
    result = []
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise NetlistError(f"cannot read the netlist near '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "comment":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "word"
        result.append((kind, value))
    return result


def constant_bits(text):
    """Bits of a sized constant, most significant first, as '0' '1' or 'x'."""
    width, _, rest = text.partition("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.replace("z", "x")
    return bits.rjust(width, "0")[-width:]


def read(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    stream = tokens(text)
    netlist = Netlist()
    widths = {}
    position = 0

    def expect(value):
        nonlocal position
        if stream[position][1] != value:
            raise NetlistError(f"expected '{value}', found '{stream[position][1]}'")
        position += 1

    def signal():
        """One connection as a list of bits, most significant first."""
        nonlocal position
        kind, value = stream[position]
        if value == "{":
            position += 1
            bits = []
            while stream[position][1] != "}":
                bits.extend(signal())
                if stream[position][1] == ",":
                    position += 1
            position += 1
            return bits
        if kind == "number":
            position += 1
            if "'" in value:
                return ["1'b" + bit for bit in constant_bits(value)]
            return ["1'b" + bit for bit in format(int(value), "032b")]
        if kind != "word":
            raise NetlistError(f"unexpected '{value}' in a connection")
        position += 1
        if position < len(stream) and stream[position][1] == "[":
            position += 1
            high = int(stream[position][1])
            position += 1
            low = high
            if stream[position][1] == ":":
                low = int(stream[position + 1][1])
                position += 2
            expect("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        if value in widths and widths[value] is not None:
            high, low = widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    # module header
    while stream[position][1] != "module":
        position += 1
    position += 1
    netlist.module = stream[position][1]
    while stream[position][1] != ";":
        position += 1
    position += 1

    while position < len(stream):
        kind, value = stream[position]
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if stream[position][1] == "[":
                high = int(stream[position + 1][1])
                low = int(stream[position + 3][1])
                span = (high, low)
                position += 5
            names = []
            while stream[position][1] != ";":
                if stream[position][1] != ",":
                    names.append(stream[position][1])
                position += 1
            position += 1
            for name in names:
                widths[name] = span
                if value in ("input", "output"):
                    bits = [name] if span is None else [f"{name}[{bit}]" for bit in range(span[0], span[1] - 1 if span[0] >= span[1] else span[1] + 1, -1 if span[0] >= span[1] else 1)]
                    (netlist.inputs if value == "input" else netlist.outputs).extend(bits)
                elif value == "inout":
                    raise NetlistError(f"inout port {name} is not supported")
            continue
        if value == "assign":
            position += 1
            left = signal()
            expect("=")
            right = signal()
            expect(";")
            if len(left) != len(right):
                raise NetlistError("assign of unequal widths")
            netlist.assigns.extend(zip(left, right))
            continue
        if kind != "word":
            raise NetlistError(f"unexpected '{value}' in module body")
        cell_type = value
        name = stream[position + 1][1]
        position += 2
        expect("(")
        pins = {}
        while stream[position][1] != ")":
            if stream[position][1] == ",":
                position += 1
                continue
            expect(".")
            pin = stream[position][1]
            position += 1
            expect("(")
            if stream[position][1] == ")":
                bits = []
            else:
                bits = signal()
            expect(")")
            pins[pin] = bits
        position += 1
        expect(";")
        netlist.instances.append(Instance(cell_type, name, pins, len(netlist.instances)))
    return netlist
