#!/usr/bin/env python3
# ============================================================================
# eco_patch_fault.py               Faulty copy of the ECO's patched netlist
# ============================================================================
"""Writes a copy of the patched netlist in which the first inverter that the
patch copied is a buffer, so that the equivalence proof of the patch must
find a difference.

    eco_patch_fault.py PATCHED.v FAULTY.v
"""

import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"^(\s*)INVx1_ASAP7_75t_([RL]) (eco_split_\S+)\(", text, re.M)
if match is None:
    sys.exit(f"{sys.argv[1]} has no inverter of the patch")
start, end = match.span()
text = text[:start] + match.group(0).replace("INVx1_ASAP7_75t_", "BUFx2_ASAP7_75t_", 1) + text[end:]
open(sys.argv[2], "w").write(text)
print(f"{match.group(3)} is a buffer in {sys.argv[2]}")
