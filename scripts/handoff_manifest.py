#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py              List of the hand-off views
# ============================================================================
# Usage: handoff_manifest.py FOLDER DATABASE COMMIT MODES CORNERS RELEASE [LAYOUT_RELEASE [FILE=VIEW ...]]
import hashlib
import sys
from pathlib import Path

folder, database = Path(sys.argv[1]), Path(sys.argv[2])
commit = sys.argv[3]
modes, corners = sys.argv[4].split(), sys.argv[5].split()
release = sys.argv[6]
layout_release = sys.argv[7] if len(sys.argv) > 7 and sys.argv[7] else release
extra_views = [argument.split('=', 1) for argument in sys.argv[8:]]
if any(len(pair) != 2 or not pair[0] or not pair[1] for pair in extra_views):
    sys.exit('FAIL extra views must be given as FILE=VIEW: %s' % ' '.join(sys.argv[8:]))


def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as file:
        for block in iter(lambda: file.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()


views = [('trf.gds', 'merged GDS', '.', '.'),
         ('trf.lef', 'LEF abstract', '.', '.'),
         ('trf.v', 'netlist, no supplies or physical cells', '.', '.'),
         ('trf_physical.v', 'netlist with supplies and physical cells', '.', '.'),
         ('trf.upf', 'power intent', '.', '.')]
views += [('trf_%s.spef' % corner, 'parasitics', '.', corner.upper()) for corner in corners]
views += [('trf_%s.sdc' % mode, 'constraints, no driving cells', mode, '.') for mode in modes]
views += [('trf_%s_%s.lib' % (mode, corner), 'timing model', mode, corner.upper())
          for mode in modes for corner in corners]
views += [(name, view, '.', '.') for name, view in extra_views]

missing = [name for name, *_ in views if not (folder / name).is_file()]
if missing:
    sys.exit('FAIL hand-off views missing in %s: %s' % (folder, ' '.join(missing)))

lines = [
    'Hand-off views of trf',
    '',
    'Release      %s' % release,
    'Layout       release %s' % layout_release,
    'Checkout     %s' % commit,
    'Database     %s, sha256 %s' % (database.name, digest(database)),
    '',
    'Every file below was written, or found up to date by the hashes of its',
    'inputs, by make handoff at this checkout.',
    '',
    '%-24s %-42s %-7s %-7s %-22s %12s  %s' % ('File', 'View', 'Mode', 'Corner', 'Commit', 'Bytes', 'sha256'),
]
for name, view, mode, corner in views:
    path = folder / name
    lines.append('%-24s %-42s %-7s %-7s %-22s %12d  %s' % (name, view, mode, corner, commit, path.stat().st_size,
                                                           digest(path)))
(folder / 'manifest.txt').write_text('\n'.join(lines) + '\n')
print('\n'.join(lines))
