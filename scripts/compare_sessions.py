#!/usr/bin/env python3
# ============================================================================
# compare_sessions.py              Exit, crash text and figures of each session
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

COLUMNS = ['reading', 'scene', 'side', 'figure', 'value']

# Text that a timer leaves when it stops on a fault of its own
CRASH_TEXT = re.compile(
    r'panicked at|Assertion|assertion failed|Segmentation fault|SIGSEGV|SIGABRT|Aborted|'
    r'core dumped|terminate called|double free|free\(\): |malloc\(\): |corrupted|'
    r'stack overflow|Invalid read|Invalid write|Killed')
DONE_TEXT = 'Session done:'


def read_figures(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split('\t') != COLUMNS:
        raise ValueError('does not start with the header %s' % ' '.join(COLUMNS))
    figures = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split('\t')
        if len(fields) != len(COLUMNS):
            raise ValueError('line %d is not a figure: %s' % (number, line))
        try:
            float(fields[4])
        except ValueError:
            raise ValueError('line %d has no number: %s' % (number, line))
        key = tuple(fields[:4])
        if key in figures:
            raise ValueError('line %d repeats %s' % (number, ' '.join(key)))
        figures[key] = fields[4]
    if not figures:
        raise ValueError('holds no figure')
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder', type=Path)
    parser.add_argument('--count', type=int, required=True)
    parser.add_argument('--summary', type=Path, required=True)
    args = parser.parse_args()

    sessions = []
    for index in range(args.count):
        folder = args.folder / ('%03d' % index)
        session = {'index': index, 'faults': []}
        for name in ('pad', 'status', 'seconds', 'log'):
            if not (folder / name).is_file():
                session['faults'].append('no %s file' % name)
        if session['faults']:
            sessions.append(session)
            continue
        session['pad'] = (folder / 'pad').read_text().strip()
        session['status'] = (folder / 'status').read_text().strip()
        session['seconds'] = (folder / 'seconds').read_text().strip()
        log = (folder / 'log').read_text(errors='replace')
        if session['status'] != '0':
            session['faults'].append('exit status %s' % session['status'])
        crashes = sorted({match.group(0) for match in CRASH_TEXT.finditer(log)})
        if crashes:
            session['faults'].append('crash text: %s' % ', '.join(crashes))
            session['crash_lines'] = [line for line in log.splitlines() if CRASH_TEXT.search(line)][:5]
        if DONE_TEXT not in log:
            session['faults'].append('no line "%s"' % DONE_TEXT)
        try:
            session['figures'] = read_figures(folder / 'figures.tsv')
        except FileNotFoundError:
            session['faults'].append('no figures')
        except ValueError as error:
            session['faults'].append('figures %s' % error)
        sessions.append(session)

    # The first session with figures is the reference of the others.
    timed = [session for session in sessions if 'figures' in session]
    reference = timed[0] if timed else None
    differing = 0
    for session in timed[1:]:
        keys = set(session['figures']) | set(reference['figures'])
        changed = sorted(key for key in keys
                         if session['figures'].get(key) != reference['figures'].get(key))
        if changed:
            differing += 1
            first = changed[0]
            session['faults'].append('%d figures differ from session %03d, first %s: %s against %s' % (
                len(changed), reference['index'], ' '.join(first),
                session['figures'].get(first, 'missing'), reference['figures'].get(first, 'missing')))

    lines = ['%-8s %6s %7s %8s %8s  %s' % ('session', 'pad', 'status', 'seconds', 'figures', 'result')]
    for session in sessions:
        lines.append('%-8s %6s %7s %8s %8s  %s' % (
            '%03d' % session['index'], session.get('pad', '-'), session.get('status', '-'),
            session.get('seconds', '-'), len(session.get('figures', {})),
            '; '.join(session['faults']) or 'equal'))
        for line in session.get('crash_lines', []):
            lines.append('         | %s' % line)
    failed = [session for session in sessions if session['faults']]
    crashed = [session for session in sessions
               if session.get('status', '0') != '0' or 'crash_lines' in session]
    seconds = [float(session['seconds']) for session in sessions if 'seconds' in session]
    lines.append('')
    lines.append('sessions %d, exit 0 in %d, crashed or aborted %d, figures differing %d, figures per session %d' % (
        len(sessions), sum(1 for session in sessions if session.get('status') == '0'), len(crashed),
        differing, len(reference['figures']) if reference else 0))
    if seconds:
        lines.append('seconds per session: least %.1f, mean %.1f, most %.1f' % (
            min(seconds), sum(seconds) / len(seconds), max(seconds)))
    if failed or reference is None:
        lines.append('FAIL %d of %d sessions crashed, stopped or differ' % (len(failed), len(sessions)))
    else:
        lines.append('PASS %d sessions, figures equal' % len(sessions))
    args.summary.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failed or reference is None else 0


if __name__ == '__main__':
    sys.exit(main())
