#!/usr/bin/env python3
# ============================================================================
# check_macro_power.py
# Each register-file macro counts at 2 mW or more
# ============================================================================

import argparse
import math
import sys

from tab_file import CannotRun, read_tab_file

MACRO = "fakeregfile_128x64"
MACRO_COUNT = 12
LIMIT_MW = 2.0
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_table(path):
    # The table's format is not documented, so each value is checked too
    rows = []
    for number, fields, line in read_tab_file(path, HEADER):
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            raise CannotRun(f"line {number} of {path} does not have {len(HEADER)} fields: {line!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise CannotRun(f"line {number} of {path} has a field that is not a number: {line!r}")
        if not all(math.isfinite(value) and value >= 0 for value in values):
            raise CannotRun(f"line {number} of {path} has a power that is negative or not finite: {line!r}")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-4 * total + 1e-12:
            raise CannotRun(f"line {number} of {path}: the parts do not add up to the total: {line!r}")
        rows.append((fields[0], fields[1], values))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Confirm from the power table that each macro counts at 2 mW or more.")
    parser.add_argument("table", help="sign-off's per-instance power table (power/instances.tsv)")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table)
    except CannotRun as error:
        print(f"error: {error}")
        print("FAIL macro power: the check could not run")
        return 2

    macros = sorted((name, values) for name, cell, values in rows if cell == MACRO)
    total_mw = sum(values[3] for _, _, values in rows) * 1e3
    print(f"{len(rows)} instances, {total_mw:.3f} mW in all; {len(macros)} of {MACRO}")
    print(f"{'instance':<48} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}  result")
    low = []
    for name, values in macros:
        internal, switching, leakage, total = (value * 1e3 for value in values)
        verdict = "pass" if total >= LIMIT_MW else "FAIL"
        if verdict == "FAIL":
            low.append(name)
        print(f"{name:<48} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} {total:>9.3f}  {verdict}")

    if len(macros) != MACRO_COUNT:
        print(f"FAIL macro power: {len(macros)} instances of {MACRO} in the table, not {MACRO_COUNT}")
        return 1
    if low:
        print(f"FAIL macro power: {len(low)} of {MACRO_COUNT} macros count under {LIMIT_MW:g} mW")
        return 1
    lowest = min(values[3] for _, values in macros) * 1e3
    print(f"PASS macro power: every macro counts at {LIMIT_MW:g} mW or more (lowest {lowest:.3f} mW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
