#!/usr/bin/env python3
# ============================================================================
# check_view_sdc.py
# Hand-off constraints stand alone and name no path
# ============================================================================

import argparse
import re
import sys

# Commands that read or run something outside the file
OUTSIDE = {"source", "read_sdc", "include", "exec", "open", "load", "package", "cd", "file", "glob"}

# A word that starts like a file path: absolute, home or relative to here
PATH = re.compile(r"(?:^|[\s{\"\[(=])(/|~/|\.\.?/)[A-Za-z0-9_.+-]")

# A word with a folder and a file suffix, such as constraints/common.tcl
FILE = re.compile(r"[A-Za-z0-9_.+-]+/[A-Za-z0-9_/.+-]*\.(?:tcl|sdc|lib|gz|v|sv|def|lef|spef|odb|py|json|toml)\b")


def unbraced(text):
    # The text outside brace groups, where Tcl substitutes variables
    depth = 0
    kept = []
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth = max(depth - 1, 0)
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def check(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        return None, [f"cannot read {path}: {error}"]
    misses = []
    commands = 0
    clocks = 0
    for number, line in enumerate(text.replace("\\\n", " ").splitlines(), 1):
        stripped = line.strip()
        if not stripped:
            continue
        if PATH.search(stripped) or FILE.search(stripped):
            misses.append(f"{path} line {number} names a path: {stripped[:100]}")
        if stripped.startswith("#"):
            continue
        commands += 1
        word = stripped.split()[0]
        if word in OUTSIDE:
            misses.append(f"{path} line {number} reads or runs another file: {stripped[:100]}")
        if word == "create_clock":
            clocks += 1
        if "$" in unbraced(stripped):
            misses.append(f"{path} line {number} uses a Tcl variable: {stripped[:100]}")
    if not commands:
        misses.append(f"{path} holds no command")
    elif not clocks:
        misses.append(f"{path} creates no clock")
    return commands, misses


def main():
    parser = argparse.ArgumentParser(description="Check that hand-off SDC files stand alone and name no machine path.")
    parser.add_argument("sdc", nargs="+", help="hand-off SDC files")
    arguments = parser.parse_args()

    misses = []
    for path in arguments.sdc:
        commands, found = check(path)
        if commands is None:
            print(f"error: {found[0]}")
            print("FAIL sdc: the check could not run")
            return 2
        print(f"{path}: {commands} commands, {len(found)} faults")
        misses.extend(found)
    for miss in misses[:40]:
        print(f"  {miss}")
    if misses:
        print(f"FAIL sdc: {len(misses)} faults, so the constraints do not stand alone")
        return 1
    print(f"PASS sdc: {len(arguments.sdc)} files stand alone and name no path")
    return 0


if __name__ == "__main__":
    sys.exit(main())
