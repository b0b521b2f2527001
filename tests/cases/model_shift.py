#!/usr/bin/env python3
# ============================================================================
# model_shift.py                   Timing model with one arc shifted
# ============================================================================
# Usage: model_shift.py LIBERTY OUTPUT PIN TIMING_TYPE PS
# Every value of the tables of the first timing group of TIMING_TYPE on PIN
# is raised by PS, a model that the comparison with the block must fail.
import re
import sys

source, output, pin, timing_type, shift = sys.argv[1:6]
shift = float(shift)
lines = open(source).read().split('\n')

start = next((i for i, line in enumerate(lines) if line.strip() == 'pin("%s") {' % pin), None)
if start is None:
    sys.exit('no pin %s in %s' % (pin, source))
group = next((i for i in range(start, len(lines)) if lines[i].strip() == 'timing_type : %s;' % timing_type), None)
if group is None:
    sys.exit('no %s group on %s in %s' % (timing_type, pin, source))


def raise_values(match):
    return '"%s"' % ','.join('%g' % (float(value) + shift) for value in match.group(1).split(','))


# The tables run from the timing type to the group's closing brace, which
# stands at the indentation of timing().
opening = next(i for i in range(group, start, -1) if lines[i].strip() == 'timing() {')
indent = len(lines[opening]) - len(lines[opening].lstrip())
changed = 0
for i in range(group + 1, len(lines)):
    stripped = lines[i].lstrip()
    if stripped == '}' and len(lines[i]) - len(stripped) == indent:
        break
    if re.search(r'"[-0-9.e,]+"', lines[i]) and not stripped.startswith('index'):
        lines[i] = re.sub(r'"([-0-9.e,]+)"', raise_values, lines[i])
        changed += 1
if changed == 0:
    sys.exit('no table values under %s on %s in %s' % (timing_type, pin, source))
open(output, 'w').write('\n'.join(lines))
print('raised %d table rows of %s on %s by %g ps' % (changed, timing_type, pin, shift))
