#!/usr/bin/env python3
# ============================================================================
# split_mutants.py                 Mutants of release 1.1's split-rate logic
# ============================================================================
"""Mutant copies of the patched RTL, and the count of those caught.

    split_mutants.py names
    split_mutants.py list
    split_mutants.py make NAME SOURCE_RTL OUTPUT_RTL
    split_mutants.py count --reference FOLDER --recorded N FOLDER...

The name unmutated gives a plain copy. Each line of a folder's runs.txt
names a run's log and the exit code of its simulation.
"""

import argparse
import os
import re
import shutil
import sys

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# name, file, text, replacement, what it changes and breaks
MUTANTS = [
    ("context_field_low", "trf_regs.sv",
     "context_split_bits[access_address[1:0]] <= access_write_data[9:8];",
     "context_split_bits[access_address[1:0]] <= access_write_data[8:7];",
     "CONTEXT write takes split_bits from bits 8:7, so the rate and the read-back of bits 9:8 are wrong"),
    ("context_reset_lost", "trf_regs.sv",
     "      context_split_bits <= '0;\n",
     "",
     "core reset leaves split_bits as they were, so CONTEXT reads back the old rate after a reset"),
    ("lookup_service_zero", "trf_regs.sv",
     "assign lookup_split_bits = context_split_bits[lookup_service];",
     "assign lookup_split_bits = context_split_bits[2'd0];",
     "every new slot takes service 0's split_bits, so services 1 to 3 decide with the wrong rate"),
    ("readback_missing", "trf_regs.sv",
     "read_value[9:8] = split_bits_read;",
     "read_value[9:8] = 2'b00;",
     "CONTEXT bits 9:8 read 0 as in release 1.0, while the decisions use the written rate"),
    ("readback_lookup_index", "trf_regs.sv",
     "split_bits_read <= context_split_bits[access_address[1:0]];",
     "split_bits_read <= context_split_bits[lookup_service];",
     "read-back of CONTEXT[s] bits 9:8 shows the field of the last header's service instead of s"),
    ("pending_late", "trf_sched.sv",
     "      pending_split_bits <= lookup_split_bits;\n    end\n    if (lambda_capture) begin\n",
     "    end\n    if (lambda_capture) begin\n      pending_split_bits <= lookup_split_bits;\n",
     "slot takes split_bits a cycle later than lambda, from CONTEXT two cycles after the field beat"),
    ("pending_enable_stuck", "trf_sched.sv",
     "      pending_split_bits <= lookup_split_bits;\n    end\n    if (lambda_capture) begin\n",
     "    end\n    pending_split_bits <= lookup_split_bits;\n    if (lambda_capture) begin\n",
     "pending_split_bits loads in every cycle, so a CONTEXT write after the field beat reaches a CTU"
     " that waits for its slot"),
    ("slot_head_pointer", "trf_sched.sv",
     "slot_split_bits[open_pointer] <= pending_split_bits;",
     "slot_split_bits[head_pointer] <= pending_split_bits;",
     "a new CTU's split_bits go into the head slot, so the CTU in evaluation changes rate and the new"
     " slot keeps an old one"),
    ("evaluation_open_pointer", "trf_sched.sv",
     "evaluation_split_bits <= slot_split_bits[head_pointer];",
     "evaluation_split_bits <= slot_split_bits[open_pointer];",
     "the evaluation takes the split_bits of the last opened slot instead of the head slot's"),
    ("evaluation_bit0_stuck", "trf_sched.sv",
     "evaluation_split_bits <= slot_split_bits[head_pointer];",
     "evaluation_split_bits <= {slot_split_bits[head_pointer][1], 1'b0};",
     "bit 0 of the head slot's split_bits stuck at 0, so rates 1 and 3 decide as 0 and 2"),
    ("quadtree_takes_lookup", "trf.sv",
     ".split_bits      (evaluation_split_bits),",
     ".split_bits      (lookup_split_bits),",
     "the quadtree takes the live CONTEXT field of the last header's service instead of the head slot's"),
    ("rate_one_doubled", "trf_quadtree.sv",
     "2'd1:    split_rate <= 14'(lambda);",
     "2'd1:    split_rate <= 14'({lambda, 1'b0});",
     "split_bits 1 charges 2 x lambda"),
    ("rate_three_missing", "trf_quadtree.sv",
     "      2'd3:    split_rate <= lambda_times3;\n",
     "",
     "the case item of split_bits 3 is lost, so it charges nothing"),
    ("rate_select_swapped", "trf_quadtree.sv",
     "case (split_bits)",
     "case ({split_bits[0], split_bits[1]})",
     "the two bits of the select exchanged, so split_bits 1 and 2 charge each other's rate"),
    ("first16_late", "trf_quadtree.sv",
     "decide8_first     <= {2{decide_read_block[1:0] == 2'd0}};",
     "decide8_first     <= {2{decide8_block[1:0] == 2'd0}};",
     "level 16 first-child flag a block late, so the split rate is ORed into the second child's sum"
     " and the first child starts from 0"),
    ("rate16_high_shift", "trf_quadtree.sv",
     "sum8_base_high  = (9'(split_rate[13:10])",
     "sum8_base_high  = (9'(split_rate[13:11])",
     "level 16 halves the upper part (bits 13:10) of the split rate, wrong for rates of 1,024 and more"),
    ("carry32_ungated", "trf_quadtree.sv",
     "sum16_base_carry = sum16_carry && final16_later[1];",
     "sum16_base_carry = sum16_carry;",
     "first child of a 32x32 node adds the previous node's last low carry, wrong at any split rate"),
    ("rate64_low_missing", "trf_quadtree.sv",
     "sum32_base_low   = (split_rate[11:0] & {12{final32_first[0]}}) | (sum32_low",
     "sum32_base_low   = (sum32_low",
     "the 64x64 decision leaves bits 11:0 of the split rate out of its sum"),
    ("first32_wrong_bits", "trf_quadtree.sv",
     "final16_first      <= {2{order16_node[1:0] == 2'd0}};",
     "final16_first      <= {2{order16_node[3:2] == 2'd0}};",
     "level 32 first-child flag decoded from the parent's index bits, so 32x32 nodes 1 to 3 lose the"
     " split rate and node 0 ORs it into its sum"),
    ("tie_splits16", "trf_quadtree.sv",
     "order16_low_less   <= compare16_sum[9:0] < compare16_best[9:0];",
     "order16_low_less   <= compare16_sum[9:0] <= compare16_best[9:0];",
     "a 16x16 node whose children plus the split rate tie with its best cost is split, not kept"),
]

# ----------------------------------------------------------------------------
# Faulty inputs of the counter
# ----------------------------------------------------------------------------
FAULTS = [
    ("null", "trf_quadtree.sv",
     "default: split_rate <= '0;",
     "default: split_rate <= 14'd0;",
     "the same zero written as a sized constant, which no run can tell apart"),
    ("broken", "trf_quadtree.sv",
     "case (split_bits)",
     "case (split_bits",
     "an edit that leaves the RTL unreadable, so the bench never starts"),
    ("absent", "trf_quadtree.sv",
     "split_rate <= 14'(lambda_times5);",
     "split_rate <= '0;",
     "text that the patched RTL does not hold"),
    ("twice", "trf_quadtree.sv",
     "split_rate <= ",
     "split_rate <= ~",
     "text that the patched RTL holds four times"),
]

REFERENCE = "unmutated"


def find(name):
    for entry in MUTANTS + FAULTS:
        if entry[0] == name:
            return entry
    sys.exit(f"no mutant named {name}")


# ----------------------------------------------------------------------------
# Mutant copy
# ----------------------------------------------------------------------------
def make(name, source, output):
    shutil.rmtree(output, ignore_errors=True)
    shutil.copytree(source, output)
    if name == REFERENCE:
        return

    _, file_name, old, new, _ = find(name)
    path = os.path.join(output, file_name)
    with open(path) as handle:
        text = handle.read()
    matches = text.count(old)
    if matches != 1:
        sys.exit(f"mutant {name}: its text matches {matches} times in {file_name}, not once")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


# ----------------------------------------------------------------------------
# Run verdicts
# ----------------------------------------------------------------------------
def run_verdict(log, status):
    """pass, or fail with the first failure line. A log that holds no line
    of the bench comes from a run that never started, which is an error
    and not a catch."""
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    bench = [line for line in lines if line.startswith("run ") or line.startswith("BENCH ")]
    if not bench:
        return "error", f"the bench did not start, exit {status}"
    failures = [line for line in lines if "BENCH FAIL" in line]
    if failures:
        return "fail", failures[0].strip()
    if status != 0:
        return "fail", f"exit {status}"
    if not any(line.startswith("BENCH PASS") for line in lines):
        return "fail", "no BENCH PASS line"
    return "pass", ""


def folder_runs(folder):
    path = os.path.join(folder, "runs.txt")
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    runs = []
    with open(path) as handle:
        for line in handle:
            log, status = line.split()
            name = re.sub(r"\.log$", "", os.path.basename(log))
            runs.append((name,) + run_verdict(log, int(status)))
    if not runs:
        sys.exit(f"{path} lists no run")
    return runs


def count(reference, recorded, folders):
    errors = []
    reference_runs = folder_runs(reference)
    for name, verdict, line in reference_runs:
        if verdict != "pass":
            errors.append(f"the unmutated copy fails run {name}: {line}")
    expected = [name for name, _, _ in reference_runs]

    caught = 0
    for folder in folders:
        name = os.path.basename(folder.rstrip("/"))
        runs = folder_runs(folder)
        if [run for run, _, _ in runs] != expected:
            errors.append(f"mutant {name} ran other runs than the unmutated copy")
            continue
        broken = [(run, line) for run, verdict, line in runs if verdict == "error"]
        if broken:
            errors.append(f"mutant {name}, run {broken[0][0]}: {broken[0][1]}")
            continue
        failed = [(run, line) for run, verdict, line in runs if verdict == "fail"]
        if failed:
            caught += 1
            print(f"caught    {name:24} {len(failed):2} of {len(runs)} runs fail, first {failed[0][0]}: "
                  f"{failed[0][1]}")
        else:
            print(f"survived  {name:24} {len(runs)} of {len(runs)} runs pass")

    reference_passes = all(verdict == "pass" for _, verdict, _ in reference_runs)
    print(f"split mutants: {caught} of {len(folders)} caught, {recorded} recorded, {len(expected)} runs each, "
          f"unmutated copy {'passes' if reference_passes else 'fails'}")
    if caught < recorded:
        errors.append(f"{caught} caught is below the recorded {recorded}")
    for error in errors:
        print(f"SPLIT MUTANTS FAIL {error}")
    if errors:
        sys.exit(1)
    print("SPLIT MUTANTS PASS")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("names")
    commands.add_parser("list")
    make_command = commands.add_parser("make")
    make_command.add_argument("name")
    make_command.add_argument("source")
    make_command.add_argument("output")
    count_command = commands.add_parser("count")
    count_command.add_argument("--reference", required=True)
    count_command.add_argument("--recorded", type=int, required=True)
    count_command.add_argument("folders", nargs="+")
    arguments = parser.parse_args()

    if arguments.command == "names":
        print(" ".join(entry[0] for entry in MUTANTS))
    elif arguments.command == "list":
        for name, file_name, _, _, description in MUTANTS:
            print(f"{name:24} {file_name:16} {description}")
    elif arguments.command == "make":
        make(arguments.name, arguments.source, arguments.output)
    else:
        count(arguments.reference, arguments.recorded, arguments.folders)


if __name__ == "__main__":
    main()
