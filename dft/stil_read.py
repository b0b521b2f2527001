# ============================================================================
# stil_read.py                     Reader and vector expander of the pattern STIL
# ============================================================================

import re
import sys

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<line_comment>//[^\n]*)
    | (?P<block_comment>/\*.*?\*/)
    | (?P<annotation>(?:\bAnn\s*)?\{\*.*?\*\})
    | (?P<string>"[^"]*")
    | (?P<expression>'[^']*')
    | (?P<repeat>\\r\d+)
    | (?P<punct>[{};=:])
    | (?P<word>[^\s{};=:"']+)
""", re.X | re.S)


class StilError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"unreadable text at offset {position}: {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "line_comment", "block_comment", "annotation"):
            continue
        value = match.group()
        if kind == "string":
            value = value[1:-1]
        yield kind, value


# ----------------------------------------------------------------------------
# Statement tree
# ----------------------------------------------------------------------------
# Every statement is (words, block): the words before ';' or '{', and the
# statements of its block, or None.
def parse_tree(text):
    stack, current, words = [], [], []
    for kind, value in tokens(text):
        if kind == "punct" and value == ";":
            current.append((words, None))
            words = []
        elif kind == "punct" and value == "{":
            stack.append((current, words))
            current, words = [], []
        elif kind == "punct" and value == "}":
            if words:
                raise StilError(f"statement without ';' before '}}': {' '.join(words)}")
            if not stack:
                raise StilError("unbalanced '}'")
            block = current
            current, words = stack.pop()
            current.append((words, block))
            words = []
        else:
            words.append(value if kind != "repeat" else value)
    if stack or words:
        raise StilError("the file ends inside a block or statement")
    return current


def expand_data(words):
    """Data words of an assignment, with \\rN repeats expanded."""
    out, index = [], 0
    while index < len(words):
        word = words[index]
        if word.startswith("\\r"):
            if index + 1 >= len(words):
                raise StilError("repeat without data")
            out.append(words[index + 1] * int(word[2:]))
            index += 2
        else:
            out.append(word)
            index += 1
    return "".join(out)


def assignments(block):
    result = []
    for words, inner in block:
        if inner is not None or len(words) < 3 or words[1] != "=":
            raise StilError(f"unreadable assignment: {' '.join(words)}")
        result.append((words[0], expand_data(words[2:])))
    return result


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
class Stil:
    def __init__(self, text):
        tree = parse_tree(text)
        if not tree or tree[0][0][:2] != ["STIL", "1.0"]:
            raise StilError("no 'STIL 1.0;' line first")
        self.directions, self.scan_in, self.scan_out = {}, [], []
        self.groups, self.chains, self.procedures, self.macros = {}, {}, {}, {}
        self.pattern = None
        for words, block in tree[1:]:
            head = words[0] if words else ""
            if head == "Signals":
                self.read_signals(block)
            elif head == "SignalGroups":
                for name, members in ((w[0], w[2]) for w, _ in block):
                    self.groups[name] = re.findall(r'"([^"]+)"', members)
            elif head == "ScanStructures":
                self.read_scan(block)
            elif head == "Procedures":
                self.procedures.update({w[0]: b for w, b in block})
            elif head == "MacroDefs":
                self.macros.update({w[0]: b for w, b in block})
            elif head == "Pattern":
                if self.pattern is not None:
                    raise StilError("more than one Pattern block")
                self.pattern = block
        if self.pattern is None:
            raise StilError("no Pattern block")
        self.inputs = [name for name, direction in self.directions.items() if direction == "In"]
        self.outputs = [name for name, direction in self.directions.items() if direction == "Out"]

    def read_signals(self, block):
        for words, inner in block:
            if len(words) != 2 or words[1] not in ("In", "Out"):
                raise StilError(f"unreadable signal: {' '.join(words)}")
            self.directions[words[0]] = words[1]
            for attribute, _ in inner or []:
                if attribute == ["ScanIn"]:
                    self.scan_in.append(words[0])
                elif attribute == ["ScanOut"]:
                    self.scan_out.append(words[0])

    def read_scan(self, block):
        for words, inner in block:
            if words[0] != "ScanChain":
                raise StilError(f"unknown scan structure {words[0]}")
            chain = {"cells": [], "marks": [], "end_mark": 0}
            for statement, _ in inner:
                key = statement[0]
                if key == "ScanCells":
                    mark = 0
                    for item in statement[1:]:
                        if item == "!":
                            mark ^= 1
                        else:
                            chain["cells"].append(item)
                            chain["marks"].append(mark)
                            mark = 0
                    chain["end_mark"] = mark
                elif key in ("ScanLength", "ScanInversion"):
                    chain[key] = int(statement[1])
                elif key in ("ScanIn", "ScanOut"):
                    chain[key] = statement[1]
            self.chains[words[1]] = chain

    def members(self, name):
        if name in self.groups:
            return self.groups[name]
        if name in self.directions:
            return [name]
        raise StilError(f"unknown signal or group {name}")


# ----------------------------------------------------------------------------
# Expansion into vectors
# ----------------------------------------------------------------------------
class Expander:
    """Runs the Pattern block and yields one event per vector.

    The event is (state, label, procedure, index): state maps every signal
    to its character in that vector and is the same dictionary throughout,
    so a caller copies what it keeps.
    """

    def __init__(self, stil):
        self.stil = stil
        self.state = {name: ("0" if direction == "In" else "X") for name, direction in stil.directions.items()}
        self.label = ""

    def assign(self, target, data, parameters):
        members = self.stil.members(target)
        if len(data) != len(members):
            raise StilError(f"{target} takes {len(members)} characters, given {len(data)}")
        for name, char in zip(members, data):
            if char == "#":
                queue = parameters.get(target)
                if queue is None:
                    raise StilError(f"no data for {target}")
                if queue[1] >= len(queue[0]):
                    raise StilError(f"data of {target} runs out")
                char = queue[0][queue[1]]
                queue[1] += 1
            self.state[name] = char

    def run(self, block, parameters, procedure):
        count = 0
        for words, inner in block:
            if len(words) >= 2 and words[1] == ":":
                self.label = words[0]
                words = words[2:]
            head = words[0] if words else ""
            if head in ("W", "WaveformTable"):
                continue
            if head == "C":
                for target, data in assignments(inner):
                    self.assign(target, data, parameters)
            elif head == "V":
                for target, data in assignments(inner):
                    self.assign(target, data, parameters)
                yield self.state, self.label, procedure, count
                count += 1
            elif head == "Loop":
                for _ in range(int(words[1])):
                    for event in self.run(inner, parameters, procedure):
                        yield event
                        count += 1
            elif head == "Shift":
                yield from self.shift(inner, parameters, procedure + ".shift")
            elif head in ("Call", "Macro"):
                table = self.stil.procedures if head == "Call" else self.stil.macros
                if words[1] not in table:
                    raise StilError(f"{head} of unknown {words[1]}")
                given = {target: [data, 0] for target, data in assignments(inner or [])}
                yield from self.run(table[words[1]], given, words[1])
                for target, queue in given.items():
                    if queue[1] != len(queue[0]):
                        raise StilError(f"{self.label}: {len(queue[0]) - queue[1]} characters of {target} left unused")
            else:
                raise StilError(f"unknown statement {' '.join(words)}")

    def shift(self, inner, parameters, procedure):
        if len(inner) != 1 or inner[0][0] != ["V"]:
            raise StilError("a Shift block must hold one V")
        vector = assignments(inner[0][1])
        rounds = None
        for target, data in vector:
            if "#" in data:
                queue = parameters.get(target)
                if queue is None:
                    raise StilError(f"no data for {target} in Shift")
                count = len(queue[0]) // data.count("#")
                if rounds is not None and count != rounds:
                    raise StilError(f"{self.label}: scan data of unequal length ({target} {count}, others {rounds})")
                rounds = count
        for index in range(rounds or 0):
            for target, data in vector:
                self.assign(target, data, parameters)
            yield self.state, self.label, procedure, index

    def vectors(self):
        yield from self.run(self.stil.pattern, {}, "")


def load(path):
    with open(path, encoding="utf-8") as handle:
        return Stil(handle.read())


if __name__ == "__main__":
    stil = load(sys.argv[1])
    total = sum(1 for _ in Expander(stil).vectors())
    print(f"{sys.argv[1]}: {total} vectors, {len(stil.chains)} chains")
