#!/usr/bin/env python3
# ============================================================================
# upf_faults.py                    Power intents that break one domain rule
# ============================================================================
# Usage: upf_faults.py FAULT UPF NETLIST OUTPUT
#   left_out  the first member of PD_CA without the prefix u_ca. is dropped
#   extra     the first cell of the netlist outside PD_CA is added to it
#   signal    the cost clamps take the scan clamps' enable
import re
import sys

fault, source, netlist, output = sys.argv[1:5]
text = open(source).read()
domain = re.search(r'^create_power_domain PD_CA .*-elements \{\n(.*?)^\}', text, re.M | re.S)
if not domain:
    sys.exit('no element list of PD_CA in ' + source)
members = domain.group(1).split()

if fault == 'left_out':
    # A cell that the layout added carries no prefix, and is the one that
    # a domain bound by the prefix would miss.
    chosen = next((name for name in members if not name.startswith('u_ca.')), None)
    if chosen is None:
        sys.exit('every member of PD_CA in %s has the prefix' % source)
    changed = [name for name in members if name != chosen]
elif fault == 'extra':
    inside = set(members)
    cells = re.findall(r'^\s+\w+\s+(\\\S+|\w+)\s*\(', open(netlist).read(), re.M)
    chosen = next((cell.lstrip('\\') for cell in cells if cell.lstrip('\\') not in inside), None)
    if chosen is None:
        sys.exit('no cell of %s lies outside PD_CA' % netlist)
    changed = members + [chosen]
elif fault == 'signal':
    cost = re.search(r'^set_isolation iso_cost\w* .*?-isolation_signal\s+(\S+)', text, re.M | re.S)
    scan = re.search(r'^set_isolation iso_scan\w* .*?-isolation_signal\s+(\S+)', text, re.M | re.S)
    if not cost or not scan:
        sys.exit('no cost and scan strategies in ' + source)
    chosen = scan.group(1)
    text = text[:cost.start(1)] + chosen + text[cost.end(1):]
    changed = members
else:
    sys.exit('unknown fault ' + fault)

body = ''.join('    %s\n' % name for name in changed)
text = text[:domain.start(1)] + body + text[domain.end(1):]
open(output, 'w').write(text)
print('%s fault: %s in %s' % (fault, chosen, output))
