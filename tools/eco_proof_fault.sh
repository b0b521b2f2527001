#!/bin/sh
# ============================================================================
# eco_proof_fault.sh               ECO proof on a faulty patched netlist
# ============================================================================

set -eu

# Arguments: FOLDER FAULTY_NETLIST LIBRARY_LIST, where FOLDER is the proof's
# folder of eco_proof.sh. The comparison must find the netlists different.

folder=$(cd "$1" && pwd -P)
faulty=$2
libraries=$3
threads=${THREADS:-8}

rm -rf "$folder/fault"
mkdir -p "$folder/fault/in"
cp "$folder/in/new.v" "$folder/fault/in/new.v"
cp "$faulty" "$folder/fault/in/patched.v"
library_flags=$(for library in $(cat "$libraries"); do printf -- '--lib %s ' "$library"; done)
status=0
(cd "$folder/fault" && eqcheck in/new.v in/patched.v --top trf --paired $library_flags \
    --clock clk --clock reg_clk --const scan_en=0 --threads "$threads" --wall 3600 \
    --report report.json --log eqcheck.log) > "$folder/fault/run.log" 2>&1 || status=$?
tail -5 "$folder/fault/run.log"
if [ "$status" -ne 1 ]; then
    echo "FAIL ECO patch fault: the comparison gave status $status, not a difference"
    exit 1
fi
echo "pass ECO patch fault: the faulty patch differs from the new netlist"
