#!/usr/bin/env python3
# ============================================================================
# lef_faults.py                    Abstracts that break one LEF rule each
# ============================================================================
# Usage: lef_faults.py FAULT LEF OUTPUT
#   supply       the VDD_CA pin is left out
#   obstruction  the M4 obstruction is left out
#   edge         the first signal pin is moved to the north edge
#   closed       M9 is obstructed over the whole outline
import re
import sys

fault, source, output = sys.argv[1:4]
text = open(source).read()
size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', text, re.M)
if not size:
    sys.exit('no SIZE in ' + source)
width, height = size.group(1), size.group(2)

if fault == 'supply':
    text, count = re.subn(r'^  PIN VDD_CA\n.*?^  END VDD_CA\n', '', text, flags=re.M | re.S)
elif fault == 'obstruction':
    obstructions = text.find('\n  OBS')
    if obstructions < 0:
        sys.exit('no obstructions in ' + source)
    head, tail = text[:obstructions], text[obstructions:]
    tail, count = re.subn(r'\n\s*LAYER M4 ;(\n\s*RECT[^\n]*)+', '', tail)
    text = head + tail
elif fault == 'edge':
    pin = re.search(r'^  PIN (\S+)\n    DIRECTION (INPUT|OUTPUT) ;.*?^  END \1\n', text, re.M | re.S)
    if not pin:
        sys.exit('no signal pin in ' + source)

    def to_north(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        top = float(height)
        return 'RECT  %g %g %g %g ;' % (x0, top - (y1 - y0), x1, top)

    moved, count = re.subn(r'RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', to_north, pin.group(0))
    text = text.replace(pin.group(0), moved)
elif fault == 'closed':
    text, count = re.subn(r'^  OBS\n', '  OBS\n    LAYER M9 ;\n     RECT  0 0 %s %s ;\n' % (width, height),
                          text, flags=re.M)
else:
    sys.exit('unknown fault ' + fault)

if count == 0:
    sys.exit('the %s fault changed nothing in %s' % (fault, source))
open(output, 'w').write(text)
print('%s fault: %d changes in %s' % (fault, count, output))
