#!/bin/sh
# ============================================================================
# eqcheck.sh                       Equivalence of RTL and synthesized netlist
# ============================================================================

set -eu

# Arguments: FOLDER FILE_LIST SYNTH_FOLDER [LANES [NETLIST]], where
# SYNTH_FOLDER holds trf.v, libraries.txt and stages/ of one synthesis run,
# and NETLIST, if given, is a later netlist of the layout with scan chains

folder=$1
file_list=$2
synth=$3
lanes=${4:-}
netlist=${5:-}
threads=${THREADS:-8}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# eqcheck refuses links on its paths and inputs in its own folder, so the job
# runs in the real folder, with copies one level below it.
mkdir -p "$folder"
folder=$(cd "$folder" && pwd -P)
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"
cp -r "$synth/stages" "$folder/in/stages"

# A layout netlist drives scan_out from the chains, which the RTL ties to 0.
# The port is taken off both sides and scan_en is held at 0 below, so the
# functional logic is compared and the chains are left to the shift test.
if [ -n "$netlist" ]; then
    python3 - "$netlist" "$folder/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");", text.index("module trf")) + 2
header = re.sub(r"\bscan_out\b\s*,?\s*", "", text[:header_end])
header = re.sub(r",\s*\)\s*;$", ");", header)
body = re.sub(r"(?m)^(\s*)output (\[7:0\] )?scan_out;", r"\1wire \2scan_out;", text[header_end:])
open(sys.argv[2], "w").write(header + body)
PYTHON
    if grep -q '^ *output .*scan_out' "$folder/in/net.v"; then
        echo "eqcheck.sh: scan_out is still a port of the netlist copy" >&2
        exit 5
    fi
    remove_ports="--remove-port scan_out"
else
    cp "$synth/trf.v" "$folder/in/net.v"
    remove_ports=""
fi

libraries=$(cat "$synth/libraries.txt")
library_flags=$(for library in $libraries; do printf -- '--lib %s ' "$library"; done)
library_list=$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

gatesyn ref --top trf $library_flags ${lanes:+-D TRF_LANES=$lanes} $remove_ports --threads "$threads" \
    --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" $(cat "$file_list")

# An x or an unlisted case item in the RTL would need golden_x: dont_care.
# They are counted here and left to fail, not to pass unseen.
for kind in x undriven full_case parallel_case; do
    count=$(awk -v kind="$kind" '$1 == kind' "$folder/in/ref.findings" | wc -l)
    if [ "$count" -gt 0 ]; then
        echo "eqcheck.sh: the reference has $count findings of kind $kind" >&2
    fi
done

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Two clocks, so the pulse guard is off. scan_en is held at 0, as the netlist
# holds no chains yet.
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'trf'
verilog_design2_top: 'trf'
liberty_files: [$library_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 7200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$folder"
eqcheck --config job.yaml
