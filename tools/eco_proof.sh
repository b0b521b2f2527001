#!/bin/sh
# ============================================================================
# eco_proof.sh                     Functional ECO patch with its proof
# ============================================================================

set -eu

# Arguments: FOLDER OLD_NETLIST NEW_NETLIST LIBRARY_LIST. The patch is
# written to FOLDER/patch.tcl once the old netlist with the patch applied is
# proved equal to the new one, register by register.

folder=$1
old=$2
new=$3
libraries=$4
threads=${THREADS:-8}

mkdir -p "$folder"
folder=$(cd "$folder" && pwd -P)
rm -rf "$folder/in" "$folder/patch.tcl" "$folder/points.txt" "$folder/proof.txt"
mkdir -p "$folder/in"
cp "$new" "$folder/in/new.v"
touch "$folder/points.txt"
library_flags=$(for library in $(cat "$libraries"); do printf -- '--lib %s ' "$library"; done)

# The endpoints that the comparison finds changed are added to those that
# the patch script found by simulation, and the patch is made again. A
# point that is already patched and still differs stops the loop.
for round in 1 2 3 4; do
    python3 scripts/eco_patch.py --old "$old" --new "$new" --libraries "$libraries" \
        --points "$folder/points.txt" --patch "$folder/round.tcl" --netlist "$folder/in/patched.v" \
        --report "$folder/patch_report.txt"
    status=0
    (cd "$folder" && eqcheck in/new.v in/patched.v --top trf --paired $library_flags \
        --clock clk --clock reg_clk --const scan_en=0 --threads "$threads" --wall 3600 \
        --report report.json --log eqcheck.log) > "$folder/round_$round.log" 2>&1 || status=$?
    cat "$folder/round_$round.log"
    if [ "$status" -eq 0 ]; then
        mv "$folder/round.tcl" "$folder/patch.tcl"
        echo "pass ECO patch proved equal to the new netlist in round $round" | tee "$folder/proof.txt"
        exit 0
    fi
    if [ "$status" -ne 1 ]; then
        echo "FAIL ECO patch: the equivalence check gave no answer (status $status)"
        exit 1
    fi

    # Data pins of registers that differ, as the comparison names them
    python3 - "$folder/report.json" "$folder/eqcheck.log" "$folder/points.txt" <<'PYTHON'
import json, re, sys
report = json.load(open(sys.argv[1]))
names = set()
for item in report.get("diagnosis", {}).get("failing", []):
    names.add(item["golden"])
for line in open(sys.argv[2]):
    match = re.search(r"Found difference for PO: (\S+)", line)
    if match:
        names.add(match.group(1))
known = set(open(sys.argv[3]).read().split("\n"))
added = []
for name in sorted(names):
    if not name.endswith(":data"):
        sys.exit(f"FAIL ECO patch: a difference at {name}, which is not a register's data pin")
    point = name[:-len(":data")] + " D"
    if point in known:
        sys.exit(f"FAIL ECO patch: {point} is patched and still differs")
    added.append(point)
if not added:
    sys.exit("FAIL ECO patch: the comparison names no point that differs")
with open(sys.argv[3], "a") as handle:
    handle.write("\n".join(added) + "\n")
print(f"round adds {len(added)} points")
PYTHON
done
echo "FAIL ECO patch: still different after four rounds"
exit 1
