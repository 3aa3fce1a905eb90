#!/usr/bin/env python3
# ============================================================================
# views_pad_liberty.py
# Setup and hold arcs moved by the measured pads
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'scripts'))
from tab_file import CannotRun, read_tab_file  # noqa: E402

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
TABLE = re.compile(r'^\s*(rise|fall)_constraint\s*\(')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')
COLUMNS = {
    ('setup_rising', 'rise'): 'setup_rise_ps',
    ('setup_rising', 'fall'): 'setup_fall_ps',
    ('hold_rising', 'rise'): 'hold_rise_ps',
    ('hold_rising', 'fall'): 'hold_fall_ps',
}


HEADER = ['port', 'setup_rise_ps', 'setup_fall_ps', 'hold_rise_ps', 'hold_fall_ps']


def read_pads(path):
    pads = {}
    for number, fields, line in read_tab_file(path, HEADER):
        if len(fields) != len(HEADER):
            raise CannotRun(f'line {number} of {path} is not a port and four pads: {line!r}')
        try:
            pads[fields[0]] = dict(zip(HEADER[1:], (float(value) for value in fields[1:])))
        except ValueError:
            raise CannotRun(f'line {number} of {path} has a pad that is not a number: {line!r}')
    return pads


def shift_values(line, pad):
    # Only the quoted numbers of a values line change
    return re.sub(r'"([^"]*)"',
                  lambda match: '"' + NUMBER.sub(lambda number: f'{float(number.group()) + pad:.2f}',
                                                 match.group(1)) + '"',
                  line)


def main():
    parser = argparse.ArgumentParser(description='move setup and hold arcs of a timing model')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--pads', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--clock', default='core_clk')
    arguments = parser.parse_args()

    try:
        pads = read_pads(arguments.pads)
    except CannotRun as error:
        sys.exit(f'pad liberty: {error}')
    needed = {(port, column) for port, columns in pads.items() for column, pad in columns.items() if pad > 0}
    moved = set()
    port = related = timing_type = None
    pad = None
    lines = []
    with open(arguments.liberty) as handle:
        text = handle.read().split('\n')
    for line in text:
        match = PIN.match(line)
        if match:
            port = match.group(1)
            related = timing_type = None
        match = RELATED.match(line)
        if match:
            related = match.group(1)
        match = TYPE.match(line)
        if match:
            timing_type = match.group(1)
        match = TABLE.match(line)
        if match:
            column = COLUMNS.get((timing_type, match.group(1)))
            pad = None
            if column and related == arguments.clock and (port, column) in needed:
                pad = pads[port][column]
                moved.add((port, column))
        if pad is not None and ('values' in line or line.lstrip().startswith('"')):
            line = shift_values(line, pad)
            if line.rstrip().endswith(');'):
                pad = None
        lines.append(line)

    missing = needed - moved
    if missing:
        sys.exit('pad liberty: no table found for ' + ', '.join(f'{port} {column}' for port, column in sorted(missing)))
    note = (f'/* Setup and hold tables of {len({port for port, _ in moved})} ports moved by the delay of '
            'output-to-output cell arcs that the writer does not follow (flow/views_pad_liberty.py) */')
    lines.insert(1, note)
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines))
    for port, column in sorted(moved):
        print(f'pad liberty: {port} {column} +{pads[port][column]:.3f} ps')
    print(f'pad liberty: {len(moved)} tables moved')


if __name__ == '__main__':
    main()
