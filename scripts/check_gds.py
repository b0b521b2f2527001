#!/usr/bin/env python3
# ============================================================================
# check_gds.py                     Read-back of the merged GDS
# ============================================================================
# Usage: check_gds.py GDS LEF REPORT
# The GDS must hold one top cell trf within the outline of the LEF, with the
# 14 memories as cells of their own.
import re
import sys

import klayout.db as db

gds, lef, report = sys.argv[1:4]
memories = 14
failures = []

size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', open(lef).read(), re.M)
if not size:
    sys.exit('FAIL no SIZE in ' + lef)
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ['trf']:
    sys.exit('FAIL %s has the top cells %s, not trf alone' % (gds, tops))
top = layout.top_cell()
box = top.dbbox()
tolerance = 0.001
if box.left < -tolerance or box.bottom < -tolerance or box.right > width + tolerance or box.top > height + tolerance:
    failures.append('the shapes of trf reach %s, outside the outline 0 0 %g %g of %s' % (box, width, height, lef))

placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith('fakeram'):
        placed[name] = placed.get(name, 0) + 1
if sum(placed.values()) != memories:
    failures.append('trf places %d memories, not %d' % (sum(placed.values()), memories))

layers = sorted('%d/%d' % (info.layer, info.datatype) for info in layout.layer_infos()
                if not top.bbox_per_layer(layout.layer(info)).empty())
lines = [
    'GDS %s' % gds,
    '%-34s %s' % ('top cell', top.name),
    '%-34s %.3f %.3f %.3f %.3f' % ('extent (um)', box.left, box.bottom, box.right, box.top),
    '%-34s %.3f x %.3f' % ('outline of the LEF (um)', width, height),
    '%-34s %d' % ('cells', layout.cells()),
    '%-34s %s' % ('memories', ', '.join('%s %d' % item for item in sorted(placed.items()))),
    '%-34s %d' % ('layers with shapes', len(layers)),
]
open(report, 'w').write('\n'.join(lines) + '\n')
print('\n'.join(lines))
for failure in failures:
    print('FAIL ' + failure)
if failures:
    print('FAIL GDS %s: %d rules broken' % (gds, len(failures)))
    sys.exit(1)
print('pass GDS %s: top cell trf within the outline, %d memories' % (gds, memories))
