#!/usr/bin/env python3
# ============================================================================
# atpg_known.py                    Known-answer check of the test generator
# ============================================================================
"""Runs dft/atpg.py on each case of tests/cases/atpg and compares its fault
classes, and for a case with given patterns its responses, with the case's
expected files. The responses are also worked out again from the kit's cell
models. Any difference, missing file, crash or time-out fails."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ENGINE = os.path.join(HERE, "..", "dft", "atpg.py")
CROSSCHECK = os.path.join(HERE, "..", "dft", "crosscheck.py")


def fail(case, message):
    print(f"ATPG KNOWN FAIL {case}: {message}")
    return 1


def read_records(path):
    records = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            records.append((number, text.split()))
    return records


def pattern_resets(path):
    resets = {}
    for _, fields in read_records(path):
        if fields[0] == "pattern":
            if len(fields) != 10:
                raise ValueError(f"{path}: unreadable pattern line {' '.join(fields)}")
            resets[int(fields[1])] = fields[5]
    return resets


def responses(path):
    """po and unload lines of every pattern, in order."""
    result = []
    for _, fields in read_records(path):
        if fields[0] in ("pattern", "load", "pi", "po", "unload"):
            result.append(" ".join(fields[:2] + fields[2:4]) if fields[0] == "pattern" else " ".join(fields))
    return result


def check_case(case, folder, work, options):
    expect_path = os.path.join(folder, options.expect)
    netlist = os.path.join(folder, "case.v")
    for path in (expect_path, netlist):
        if not os.path.isfile(path):
            return fail(case, f"no {path}")
    out = os.path.join(work, case)
    os.makedirs(out, exist_ok=True)
    given = os.path.join(folder, "patterns.txt")
    command = [sys.executable, ENGINE, "--netlist", netlist, "--out", out, "--library", options.library,
               "--seed", "1", "--threads", "1", "--all-faults"]
    if os.path.isfile(given):
        command += ["--patterns", given]
    if options.fault_injection:
        command += ["--fault-injection", options.fault_injection]
    with open(os.path.join(out, "run.log"), "w", encoding="utf-8") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            return fail(case, f"no answer within {options.timeout} s")
    if status != 0:
        return fail(case, f"the engine stopped with status {status}, see {out}/run.log")

    classes = {}
    all_faults = os.path.join(out, "faults_all.txt")
    if not os.path.isfile(all_faults):
        return fail(case, f"no {all_faults}")
    for number, fields in read_records(all_faults):
        if len(fields) != 5:
            return fail(case, f"{all_faults}:{number}: unreadable line")
        classes[(fields[0], fields[1], fields[2])] = (fields[3], fields[4])
    resets = pattern_resets(os.path.join(out, "patterns.txt"))

    failures = 0
    for number, fields in read_records(expect_path):
        if len(fields) != 5:
            failures += fail(case, f"{expect_path}:{number}: unreadable line")
            continue
        key = tuple(fields[:3])
        wanted_class, wanted_detail = fields[3], fields[4]
        if key not in classes:
            failures += fail(case, f"{' '.join(key)} is not in the fault list")
            continue
        found_class, found_detail = classes[key]
        if found_class != wanted_class:
            failures += fail(case, f"{' '.join(key)} is {found_class} {found_detail}, expected {wanted_class} {wanted_detail}")
            continue
        if found_class == "detected" and wanted_detail != "any":
            if wanted_detail.isdigit():
                good = found_detail == wanted_detail
            else:
                good = resets.get(int(found_detail)) == wanted_detail
            if not good:
                failures += fail(case, f"{' '.join(key)} is detected by pattern {found_detail}, expected {wanted_detail}")
        elif found_class != "detected" and found_detail != wanted_detail:
            failures += fail(case, f"{' '.join(key)} is {found_class} {found_detail}, expected {wanted_detail}")

    crosscheck = [sys.executable, CROSSCHECK, "--netlist", netlist, "--out", out, "--patterns", "0:100000",
                  "--faults", "100000"]
    with open(os.path.join(out, "crosscheck.log"), "w", encoding="utf-8") as log:
        try:
            status = subprocess.run(crosscheck, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            status = -1
    if status != 0:
        failures += fail(case, f"the cell models give other responses, see {out}/crosscheck.log")

    if os.path.isfile(given):
        expected = responses(given)
        found = responses(os.path.join(out, "patterns.txt"))
        if len(expected) != len(found):
            failures += fail(case, f"{len(found)} response lines, expected {len(expected)}")
        for want, have in zip(expected, found):
            if want != have:
                failures += fail(case, f"response '{have}', expected '{want}'")
    if not failures:
        print(f"case {case}: {len(read_records(expect_path))} faults as expected")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=os.path.join(HERE, "cases", "atpg"))
    parser.add_argument("--library", required=True, help="fault simulator shared library")
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect", default="expect.txt", help="expected file name in each case")
    parser.add_argument("--only", nargs="*", help="cases to run")
    parser.add_argument("--fault-injection", help="engine option that breaks the engine on purpose")
    parser.add_argument("--timeout", type=int, default=90)
    options = parser.parse_args()

    cases = sorted(name for name in os.listdir(options.cases) if os.path.isdir(os.path.join(options.cases, name)))
    if options.only:
        cases = [case for case in cases if case in options.only]
    if not cases:
        print("ATPG KNOWN FAIL: no cases")
        return 1
    failures = 0
    for case in cases:
        try:
            failures += check_case(case, os.path.join(options.cases, case), options.work, options)
        except (OSError, ValueError) as error:
            failures += fail(case, str(error))
    if failures:
        print(f"ATPG KNOWN FAIL: {failures} differences")
        return 1
    print(f"ATPG KNOWN PASS: {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
