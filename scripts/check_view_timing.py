#!/usr/bin/env python3
# ============================================================================
# check_view_timing.py
# Hand-off views reproduce sign-off's worst slack
# ============================================================================

import argparse
import hashlib
import json
import sys

from tab_file import CannotRun, read_tab_file

CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
HEADER = ["mode", "corner", "setup_ps", "hold_ps"]

# Sign-off's record check lets a slack lie within this share of the period
RECORD_PERCENT = 2.0


def read_slacks(path):
    slacks = {}
    for number, fields, line in read_tab_file(path, HEADER):
        if len(fields) != len(HEADER) or fields[1] not in CORNER_TAGS:
            raise CannotRun(f"line {number} of {path} is not a mode, a corner and two slacks: {line!r}")
        try:
            setup, hold = float(fields[2]), float(fields[3])
        except ValueError:
            raise CannotRun(f"line {number} of {path} has a slack that is not a number: {line!r}")
        if (fields[0], fields[1]) in slacks:
            raise CannotRun(f"line {number} of {path} repeats {fields[0]}/{fields[1]}")
        slacks[(fields[0], fields[1])] = (setup, hold)
    if not slacks:
        raise CannotRun(f"{path} holds no slack")
    return slacks


def read_record(path):
    try:
        with open(path) as handle:
            record = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read the sign-off record {path}: {error}")
    if not isinstance(record.get("figures"), dict) or not isinstance(record.get("inputs"), dict):
        raise CannotRun(f"{path} has no figures or inputs")
    return record


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare the views' worst slack with the sign-off record.")
    parser.add_argument("--record", required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF that the views were made from")
    parser.add_argument("--slacks", required=True, help="table of the views' worst slack per mode and corner")
    parser.add_argument("--modes", nargs="+", required=True, help="modes that the table must hold")
    parser.add_argument("--corners", nargs="+", required=True, choices=sorted(CORNER_TAGS),
                        help="corners that the table must hold")
    arguments = parser.parse_args()

    try:
        record = read_record(arguments.record)
        slacks = read_slacks(arguments.slacks)
        layout = sha256(arguments.layout)
        figures = record["figures"]
        if not isinstance(figures.get("period_ns"), (int, float)):
            raise CannotRun(f"{arguments.record} has no period_ns")
        wanted = {(mode, corner) for mode in arguments.modes for corner in arguments.corners}
        if set(slacks) != wanted:
            raise CannotRun(f"{arguments.slacks} holds {' '.join(sorted('/'.join(key) for key in slacks))}, "
                            f"not {' '.join(sorted('/'.join(key) for key in wanted))}")
        rows = []
        for (mode, corner), (setup, hold) in sorted(slacks.items()):
            for check, value in (("setup", setup), ("hold", hold)):
                key = f"{check}_slack_{mode}_{CORNER_TAGS[corner]}_ns"
                if not isinstance(figures.get(key), (int, float)):
                    raise CannotRun(f"{arguments.record} has no figure {key}")
                rows.append((mode, corner, check, value, figures[key] * 1e3))
    except CannotRun as error:
        print(f"error: {error}")
        print("FAIL timing: the check could not run")
        return 2

    # The record must be of this layout, or its figures say nothing of it
    recorded = sorted(name for name, digest in record["inputs"].items() if name.endswith(".def") and digest == layout)
    if not recorded:
        print(f"FAIL timing: the sign-off record {arguments.record} is of another layout than {arguments.layout}")
        return 1
    print(f"sign-off record {arguments.record} ({record.get('verdict', '?')}), layout {recorded[0]}")

    tolerance = RECORD_PERCENT / 100 * figures["period_ns"] * 1e3
    print(f"{'mode':<6} {'corner':<8} {'check':<6} {'views ps':>10} {'sign-off ps':>12} {'diff ps':>9}  result")
    misses = []
    for mode, corner, check, view, signoff in rows:
        difference = view - signoff
        verdict = "pass" if abs(difference) <= tolerance else "FAIL"
        if verdict == "FAIL":
            misses.append(f"{check} at {mode}/{corner} is {abs(difference):.3f} ps off sign-off's")
        print(f"{mode:<6} {corner:<8} {check:<6} {view:>10.3f} {signoff:>12.3f} {difference:>9.3f}  {verdict}")
    for miss in misses:
        print(f"  {miss}")
    if misses:
        print(f"FAIL timing: {len(misses)} of {len(rows)} slacks are over {tolerance:.1f} ps off sign-off's")
        return 1
    print(f"PASS timing: every slack within {tolerance:.1f} ps ({RECORD_PERCENT:g}% of {figures['period_ns']:g} ns) of sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
