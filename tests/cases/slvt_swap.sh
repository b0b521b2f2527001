#!/usr/bin/env bash
# ============================================================================
# slvt_swap.sh                     Netlist with every logic cell in SLVT
# ============================================================================
# Usage: slvt_swap.sh NETLIST OUTPUT
# Each RVT and LVT cell of NETLIST is named as its SLVT twin, a netlist that
# the SLVT share check must fail.
set -euo pipefail
netlist=$1
output=$2
test -s "$netlist"
sed -E 's/_ASAP7_75t_(R|L)\b/_ASAP7_75t_SL/g' "$netlist" > "$output"
grep -q '_ASAP7_75t_SL\b' "$output" || { echo "no cell was swapped in $netlist"; exit 1; }
