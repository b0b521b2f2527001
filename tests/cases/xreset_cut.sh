#!/bin/bash
# ============================================================================
# xreset_cut.sh                    Netlist with the core reset cut
# ============================================================================
# Usage: xreset_cut.sh NETLIST OUTPUT
set -euo pipefail

netlist=$1
output=$2

# Both stages of the core reset synchronizer get a constant 1 on their clear
# pin, in place of rst_n or the buffer that carries it, so rst_n never
# reaches the core.
perl -0pe '
    $count += s/(\\u_rst_sync\.release_stage\S*\s*\([^;]*?\.RESETN\()\s*[^)]*?\s*\)/${1}1'"'"'b1)/g;
    END { die "expected 2 cut pins, found $count\n" unless $count == 2 }
' "$netlist" > "$output"
