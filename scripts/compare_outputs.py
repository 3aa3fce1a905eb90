#!/usr/bin/env python3
# ============================================================================
# compare_outputs.py
# Outputs of earlier releases in two build folders, file by file
# ============================================================================

# Every listed file must exist in both folders. A GDS is compared mask by
# mask with the mask check and no layer allowed to differ, since the merge
# writes its date into the file; a SPEF byte for byte but for its *DATE
# line, which the extraction writes; every other file byte for byte. Exit
# status 1 means a difference, 2 that the comparison could not run.

import argparse
import hashlib
import os
import subprocess
import sys


def read_list(path):
    entries = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.split("#", 1)[0].strip()
                if not text:
                    continue
                if len(text.split()) != 1 or text.startswith("/") or ".." in text.split("/"):
                    print(f"error: line {number} of {path} is not one relative path: {line.rstrip()}")
                    return None
                entries.append(text)
    except OSError as error:
        print(f"error: {error}")
        return None
    if not entries:
        print(f"error: {path} lists no file")
        return None
    return entries


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        if path.endswith(".spef"):
            for line in handle:
                if not line.startswith(b"*DATE "):
                    sha.update(line)
        else:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="files to compare, relative to each folder")
    parser.add_argument("--before", required=True, help="build folder before the change")
    parser.add_argument("--after", required=True, help="build folder after the change")
    parser.add_argument("--layer-map", required=True, help="the installed kit's KLayout technology (.lyt)")
    parser.add_argument("--sums", help="file to write each listed file's sums into")
    args = parser.parse_args()

    entries = read_list(args.list)
    if entries is None:
        print("FAIL outputs: the check could not run")
        return 2
    missing = [f"{folder}/{entry}" for entry in entries for folder in (args.before, args.after)
               if not os.path.isfile(os.path.join(folder, entry))]
    if missing:
        for path in missing:
            print(f"error: no such file {path}")
        print(f"FAIL outputs: the check could not run ({len(missing)} files missing)")
        return 2

    here = os.path.dirname(os.path.abspath(__file__))
    differ = []
    rows = []
    for entry in entries:
        before = os.path.join(args.before, entry)
        after = os.path.join(args.after, entry)
        if entry.endswith(".gds"):
            result = subprocess.run([sys.executable, os.path.join(here, "check_mask_changes.py"),
                                     "--before", before, "--after", after, "--layer-map", args.layer_map],
                                    capture_output=True, text=True)
            verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
            if result.returncode == 2 or not verdict.startswith(("PASS", "FAIL")):
                print(result.stdout + result.stderr)
                print(f"FAIL outputs: the mask check could not run on {entry}")
                return 2
            same = result.returncode == 0
            rows.append(f"{'masks equal' if same else 'masks differ':64}  {entry}")
            print(f"{'same' if same else 'DIFFERS'}  {entry}  ({verdict})")
        else:
            first, second = digest(before), digest(after)
            same = first == second
            rows.append(f"{second}  {entry}")
            print(f"{'same' if same else 'DIFFERS'}  {entry}  {second[:8]}"
                  + ("" if same else f" (before {first[:8]})"))
        if not same:
            differ.append(entry)

    if args.sums:
        with open(args.sums, "w") as handle:
            handle.write("\n".join(rows) + "\n")
    if differ:
        print(f"FAIL outputs: {len(differ)} of {len(entries)} files differ, first {differ[0]}")
        return 1
    print(f"PASS outputs: {len(entries)} files the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
