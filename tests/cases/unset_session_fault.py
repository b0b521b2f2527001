#!/usr/bin/env python3
# ============================================================================
# unset_session_fault.py           Session script that stops or times wrongly
# ============================================================================
"""Writes a faulty copy of the unset session script.

By the length of UNSET_PAD, a session of the copy runs as the original
(length divisible by 3), aborts after the reading of open_corners
(remainder 1), or unsets the input delay of dec_ready against clk in
refine after its last reading and times once more without it (remainder
2), as the hand-off's timing script once did.
"""

import argparse
import sys
from pathlib import Path

FLOW_LINE = 'set flow_dir [file join [file dirname [info script]] .. flow]\n'
READINGS_LINE = 'for {set reading 1} {$reading <= $readings} {incr reading} {\n'
WRITE_LINE = 'set channel [open $::env(FIGURES) w]\n'

ABORT = '''set pad [string length $::env(UNSET_PAD)]
if {$pad % 3 == 1} { exec kill -ABRT [pid] }
'''

UNSET = '''if {$pad % 3 == 2} {
    set_mode refine
    unset_input_delay -clock [get_clocks clk] [get_ports dec_ready]
    set figures [lsearch -all -inline -not -index 0 $figures $readings]
    record_figures $readings
}
'''


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('script', type=Path)
    parser.add_argument('output', type=Path)
    options = parser.parse_args()

    text = options.script.read_text()
    for line in (FLOW_LINE, READINGS_LINE, WRITE_LINE):
        if text.count(line) != 1:
            sys.exit('%s has not exactly one line %r' % (options.script, line.strip()))

    # The copy lies elsewhere, so it names the flow folder in full.
    flow_dir = (options.script.parent / '..' / 'flow').resolve()
    text = text.replace(FLOW_LINE, 'set flow_dir {%s}\n' % flow_dir)
    text = text.replace(READINGS_LINE, ABORT + READINGS_LINE)
    text = text.replace(WRITE_LINE, UNSET + WRITE_LINE)
    options.output.write_text(text)


if __name__ == '__main__':
    main()
