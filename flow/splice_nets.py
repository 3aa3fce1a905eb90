#!/usr/bin/env python3
# ============================================================================
# splice_nets.py
# Routed nets from one DEF into another
# ============================================================================

import argparse
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by name."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text == "END NETS":
            break
        if not inside:
            continue
        if text.startswith("- "):
            start = number
            name = text.split()[1]
        if start is not None and text.endswith(";"):
            entries[name] = (start, number)
            start = None
    return entries


def pins_of(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    head = text.split("+")[0]
    return sorted(head.replace("(", " ( ").replace(")", " ) ").split()[2:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF whose listed nets are replaced")
    parser.add_argument("--routed", required=True, help="DEF with the listed nets routed")
    parser.add_argument("--nets", required=True, help="file with a net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    faults = []
    for name in names:
        if name not in base_entries:
            faults.append(f"{name} is not a net of {args.base}")
        elif name not in routed_entries:
            faults.append(f"{name} is not a routed net of {args.routed}")
        elif pins_of(base, base_entries[name]) != pins_of(routed, routed_entries[name]):
            faults.append(f"{name} connects other pins in {args.routed}")
        elif "ROUTED" not in " ".join(routed[slice(routed_entries[name][0], routed_entries[name][1] + 1)]):
            faults.append(f"{name} has no wires in {args.routed}")
    if faults:
        for fault in faults:
            print(f"splice: {fault}", file=sys.stderr)
        sys.exit(1)

    # Replace from the last entry up, so that earlier line numbers hold
    replacements = sorted(((base_entries[name], routed_entries[name]) for name in names), reverse=True)
    for (start, end), (routed_start, routed_end) in replacements:
        base[start:end + 1] = routed[routed_start:routed_end + 1]

    with open(args.out, "w") as handle:
        handle.write("\n".join(base))
    print(f"splice: {len(names)} nets from {args.routed} into {args.out}")


if __name__ == "__main__":
    main()
