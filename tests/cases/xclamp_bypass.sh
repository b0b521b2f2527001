#!/bin/bash
# ============================================================================
# xclamp_bypass.sh                 Netlist with one clamp gate bypassed
# ============================================================================
# Usage: xclamp_bypass.sh NETLIST OUTPUT [GATE [NET]]
set -euo pipefail

netlist=$1
output=$2
gate=${3:-u_clamp_cost0.g_bit[0]}
net=${4:-}

# The gate's enable input is taken from NET, or else tied to the value that
# passes its data input through: 0 for an OR clamp, 1 for an AND clamp.
GATE=$gate NET=$net perl -0pe '
    BEGIN { $gate = quotemeta $ENV{GATE} }
    $count += s{((OR|AND)2x\d+_ASAP7_75t_\w+\s+\\$gate\S*\s*\([^;]*?\.B\()\s*[^)]*?\s*\)}
               {$1 . ($ENV{NET} ne "" ? $ENV{NET} : $2 eq "OR" ? "1\x27b0" : "1\x27b1") . ")"}ge;
    END { die "expected 1 clamp gate named $ENV{GATE}, found $count\n" unless $count == 1 }
' "$netlist" > "$output"
