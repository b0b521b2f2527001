#!/usr/bin/env python3
# ============================================================================
# test_tables.py                   Coverage tables of the test report
# ============================================================================
"""Writes the generated tables of doc/test.rst from the test generator's report."""

import argparse
import os
import re
import sys


class Failure(Exception):
    pass


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{str(cell):<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def count(text):
    return f"{int(text):,}"


# ----------------------------------------------------------------------------
# Report sections
# ----------------------------------------------------------------------------
def sections(text):
    """Body lines of each numbered section, by its title."""
    found, title = {}, None
    for line in text.splitlines():
        heading = re.match(r"^(\d+)\. (\S.*)$", line)
        if heading:
            title = heading.group(2).strip()
            found[title] = []
        elif title is not None:
            found[title].append(line)
    for needed in ("Coverage by class", "Coverage by unit (collapsed faults)", "Patterns",
                   "Gap to 95 % test coverage", "Summary"):
        if needed not in found:
            raise Failure(f"the report has no section '{needed}'")
    return found


def summary(lines):
    values = {}
    for line in lines:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            raise Failure(f"unreadable summary line '{line}'")
        values[fields[0]] = fields[1]
    for key in ("netlist_sha256", "faults_collapsed", "test_coverage", "fault_coverage", "patterns",
                "longest_chain", "tester_cycles"):
        if key not in values:
            raise Failure(f"the summary has no {key}")
    return values


def classes(lines):
    rows, parent = [], None
    for line in lines:
        fields = line.split()
        if not fields or fields[0] in ("class", "collapsed") or line.startswith("Test coverage counts"):
            continue
        if re.match(r"^\s{6,}\S", line) and len(fields) == 3:
            if parent is None:
                raise Failure(f"detail line '{line}' before its class")
            rows.append(("", fields[0], count(fields[1]), count(fields[2])))
        elif len(fields) == 3 and fields[0] in ("detected", "chain", "undetectable", "untestable", "aborted", "all"):
            parent = fields[0]
            rows.append((fields[0], "", count(fields[1]), count(fields[2])))
        elif len(fields) == 4 and fields[0] in ("test", "fault") and fields[1] == "coverage":
            continue
        else:
            raise Failure(f"unreadable class line '{line}'")
    if not rows or rows[-1][0] != "all":
        raise Failure("the class table does not end with all")
    return rows


def units(lines):
    rows = []
    for line in lines:
        fields = line.split()
        if not fields or fields[0] == "unit":
            continue
        if len(fields) < 9 or not all(re.match(r"^[\d.]+$", field) for field in fields[-8:]):
            raise Failure(f"unreadable unit line '{line}'")
        name = " ".join(fields[:-8])
        numbers = fields[-8:]
        label = name if " " in name or name == "trf" else f"``{name}``"
        rows.append((label,) + tuple(count(field) for field in numbers[:5]) + (numbers[6],))
    if not rows:
        raise Failure("the unit table is empty")
    return rows


def patterns(lines):
    rows, extra = [], {}
    for line in lines:
        fields = line.split()
        if not fields or fields[0] == "capture" or line.startswith("Tester cycles are"):
            continue
        match = re.match(r"^(clk|reg_clk)\s+(none|rst_n|reg_rst_n)\s+(\d+)$", line.strip())
        if match:
            rows.append((f"``{match.group(1)}``", "none" if match.group(2) == "none" else f"``{match.group(2)}``",
                         count(match.group(3))))
            continue
        if fields[0] == "all" and len(fields) == 2:
            rows.append(("all", "", count(fields[1])))
            continue
        match = re.match(r"^(\S.*?)\s{2,}(\S+)(?: (ms|flops))?$", line.strip())
        if match:
            extra[match.group(1)] = match.group(2)
            continue
        raise Failure(f"unreadable pattern line '{line}'")
    if not rows or rows[-1][0] != "all":
        raise Failure("the pattern table does not end with all")
    return rows, extra


def gap(lines):
    causes, changes, mode = [], [], None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "cause":
            mode = "cause"
            continue
        if fields[0] == "change":
            mode = "change"
            continue
        if fields[0] == "unit" or line.startswith("The ") or line.startswith("A design") \
                or line.startswith("Faults short"):
            mode = None if fields[0] == "unit" or line.startswith("The memory") else mode
            continue
        if mode == "cause":
            match = re.match(r"^(.*\S)\s{2,}(\d+)$", line.strip())
            if not match:
                raise Failure(f"unreadable cause line '{line}'")
            causes.append((match.group(1), count(match.group(2))))
        elif mode == "change":
            match = re.match(r"^(.*\S)\s{2,}(\d+)\s+([\d.]+)$", line.strip())
            if not match:
                raise Failure(f"unreadable change line '{line}'")
            changes.append((match.group(1), count(match.group(2)), match.group(3) + "%"))
    if not causes or not changes:
        raise Failure("the gap section has no causes or no changes")
    return causes, changes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.txt of the test generator")
    parser.add_argument("--output", required=True, help="folder of the tables")
    parser.add_argument("--label", required=True, help="run that made the report, as the tables name it")
    options = parser.parse_args()

    try:
        with open(options.report, encoding="utf-8") as handle:
            found = sections(handle.read())
        values = summary(found["Summary"])
        class_rows = classes(found["Coverage by class"])
        unit_rows = units(found["Coverage by unit (collapsed faults)"])
        pattern_rows, pattern_extra = patterns(found["Patterns"])
        causes, changes = gap(found["Gap to 95 % test coverage"])
    except (OSError, Failure) as error:
        print(f"TABLES FAIL {error}")
        return 1

    banner = [f".. Generated by scripts/test_tables.py from the test report of {options.label}.",
              ".. Do not edit. make dual-test-tables writes it again.", ""]
    tables = {
        "test_classes.rst": simple_table(("Class", "Detail", "Collapsed", "Uncollapsed"), class_rows) + [
            "", f"Test coverage is {values['test_coverage']}% and fault coverage {values['fault_coverage']}% "
                f"of the collapsed faults ({options.label})."],
        "test_units.rst": simple_table(("Unit", "Faults", "Detected", "Chain", "Undetectable", "Untestable",
                                        "Test coverage %"), unit_rows),
        "test_patterns.rst": simple_table(("Capture", "Reset", "Patterns"), pattern_rows) + [
            "", f"The longest chain holds {count(values['longest_chain'])} flops, and the patterns take "
                f"{count(values['tester_cycles'])} tester cycles, {int(values['tester_cycles']) * 10 / 1e6:.1f} ms "
                f"at 10 ns ({options.label})."],
        "test_gap.rst": simple_table(("Cause", "Faults"), causes) + [""]
                        + simple_table(("Design change", "Faults in reach", "Test coverage"), changes),
    }
    os.makedirs(options.output, exist_ok=True)
    for name, lines in tables.items():
        with open(os.path.join(options.output, name), "w", encoding="utf-8") as handle:
            handle.write("\n".join(banner + lines) + "\n")
        print(f"wrote {os.path.join(options.output, name)}")
    print("TABLES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
