#!/usr/bin/env python3
# ============================================================================
# compare_models.py                Timing models against the block's timing
# ============================================================================
import argparse
import sys
from pathlib import Path

COLUMNS = ['port', 'interface', 'clock', 'arc', 'ps', 'memory', 'endpoint']


def read_table(path):
    if not path.is_file():
        raise SystemExit('FAIL no timing table %s' % path)
    lines = path.read_text().splitlines()
    if not lines or lines[0].split('\t') != COLUMNS:
        raise SystemExit('FAIL %s does not start with the header %s' % (path, ' '.join(COLUMNS)))
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split('\t')
        if len(fields) != len(COLUMNS) or fields[5] not in ('0', '1'):
            raise SystemExit('FAIL %s line %d is not a table row: %s' % (path, number, line))
        row = dict(zip(COLUMNS, fields))
        if row['ps'] != 'none':
            try:
                row['ps'] = float(row['ps'])
            except ValueError:
                raise SystemExit('FAIL %s line %d has no number of ps: %s' % (path, number, line))
        rows[(row['port'], row['arc'])] = row
    if not rows:
        raise SystemExit('FAIL %s has no rows' % path)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--tables', required=True, type=Path)
    parser.add_argument('--report', required=True, type=Path)
    parser.add_argument('--modes', required=True, nargs='+')
    parser.add_argument('--corners', required=True, nargs='+')
    parser.add_argument('--tolerance', required=True, type=float)
    parser.add_argument('--source', required=True)
    parser.add_argument('--no-verdict', action='store_true')
    arguments = parser.parse_args()

    # Memories with a typical view only
    estimated_corners = {'ss', 'ff'}

    rows = []
    failures = []
    excess = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            name = '%s_%s.tsv' % (mode, corner)
            block = read_table(arguments.tables / ('block_' + name))
            model = read_table(arguments.tables / ('model_' + name))
            if set(block) != set(model):
                failures.append('%s %s: the block has the arcs %s and the model %s'
                                % (mode, corner, sorted(block), sorted(model)))
            for key in block:
                if key not in model:
                    continue
                ours, theirs = block[key], model[key]
                estimate = ours['memory'] == '1' and corner in estimated_corners
                if ours['ps'] == 'none' or theirs['ps'] == 'none':
                    difference = None
                    if ours['ps'] != theirs['ps']:
                        failures.append('%s %s %s %s: the model has %s ps and the block %s ps'
                                        % (key[0], mode, corner, key[1], theirs['ps'], ours['ps']))
                else:
                    difference = theirs['ps'] - ours['ps']
                    if abs(difference) > arguments.tolerance:
                        excess.append('%s %s %s %s: model %.1f ps, block %.1f ps, difference %+.1f ps over %.1f ps'
                                      % (key[0], mode, corner, key[1], theirs['ps'], ours['ps'],
                                         difference, arguments.tolerance))
                rows.append((key[0], ours['interface'], mode, corner, key[1], theirs['ps'], ours['ps'],
                             difference, estimate))

    def number(value):
        return value if isinstance(value, str) else '%.1f' % value

    lines = [
        'Timing models against the block, %s' % arguments.source,
        'Tolerance %.1f ps on each difference (model less block).' % arguments.tolerance,
        'Figures marked estimate rest on the memories\' typical view at SS or FF.',
        '',
        '%-15s %-10s %-7s %-7s %-20s %9s %9s %11s  %s' % ('Port', 'Interface', 'Mode', 'Corner', 'Arc',
                                                         'Model ps', 'Block ps', 'Difference', 'Note'),
    ]
    for port, interface, mode, corner, arc, model_ps, block_ps, difference, estimate in rows:
        lines.append('%-15s %-10s %-7s %-7s %-20s %9s %9s %11s  %s' % (
            port, interface, mode, corner.upper(), arc, number(model_ps), number(block_ps),
            '.' if difference is None else '%+.1f' % difference, 'estimate' if estimate else ''))
    compared = [row for row in rows if row[7] is not None]
    largest = max((abs(row[7]) for row in compared), default=0.0)
    estimates = sum(1 for row in rows if row[8])
    lines.append('')
    lines.append('%d arcs compared, %d without a path on both sides, %d estimates, largest difference %.1f ps, '
                 '%d over the tolerance' % (len(compared), len(rows) - len(compared), estimates, largest, len(excess)))
    word = 'over' if arguments.no_verdict else 'FAIL'
    lines += ['%s %s' % (word, line) for line in excess]
    lines += ['FAIL %s' % line for line in failures]
    arguments.report.write_text('\n'.join(line.rstrip() for line in lines) + '\n')
    print('\n'.join(lines))

    if not compared:
        print('FAIL timing models: no arc was compared')
        return 1
    if failures:
        print('FAIL timing models: %d arcs are timed on one side only' % len(failures))
        return 1
    if arguments.no_verdict:
        print('read back timing models: %d arcs, %d over %.1f ps, no verdict' % (len(compared), len(excess),
                                                                               arguments.tolerance))
        return 0
    if excess:
        print('FAIL timing models: %d of %d arcs differ from the block by more than %.1f ps'
              % (len(excess), len(compared), arguments.tolerance))
        return 1
    print('pass timing models: %d arcs within %.1f ps of the block' % (len(compared), arguments.tolerance))
    return 0


if __name__ == '__main__':
    sys.exit(main())
