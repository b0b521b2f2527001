#!/usr/bin/env python3
# ============================================================================
# placement_overlap.py             DEF with one cell moved onto another
# ============================================================================
# Usage: placement_overlap.py DEF OUTPUT
# The first placed register of the components takes the place and
# orientation of the next placed register, so the two overlap, which the
# placement check must fail.
import re
import sys

source, output = sys.argv[1], sys.argv[2]
pattern = re.compile(r'^(\s*- \S+ SDFH\S+ \+ PLACED )\( (\d+) (\d+) \) (\S+)(.*)$')
lines = open(source).read().split('\n')
found = [i for i, line in enumerate(lines) if pattern.match(line)][:2]
if len(found) < 2:
    sys.exit('fewer than two placed scan flops in ' + source)
first, second = (pattern.match(lines[i]) for i in found)
lines[found[0]] = first.group(1) + '( %s %s ) %s' % (second.group(2), second.group(3), second.group(4)) + first.group(5)
open(output, 'w').write('\n'.join(lines))
print('moved %s onto %s' % (lines[found[0]].split()[1], lines[found[1]].split()[1]))
