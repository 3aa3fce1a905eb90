#!/usr/bin/env python3
# ============================================================================
# copy_design.py
# Design description of a patched copy
# ============================================================================

import argparse
import json
import os
import sys


def moved(path, source):
    """The copy's path of a file that the copy holds, else the path as is."""
    if os.path.exists(os.path.join(source, path)):
        return os.path.join(source, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", type=float, help="core clock period and target in ns")
    parser.add_argument("--flow-config", help="flow settings of the copy")
    parser.add_argument("--sdc", nargs="+", help="constraints of the copy's modes")
    args = parser.parse_args()

    with open(os.path.join(args.source, "design.json")) as handle:
        design = json.load(handle)

    # Sources, bench, model and vectors of the copy; documents stay in the tree
    design["files"] = [moved(path, args.source) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.source) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.source)
    design["bench"]["data"] = [moved(path, args.source) for path in design["bench"]["data"]]

    # The bench reads the tree's vector file unless a run names the copy's,
    # which the patched model writes
    vectors = os.path.join(args.source, "tests", "cases", "model_vectors.hex")
    if not os.path.exists(vectors):
        print("copy_design: the copy has no vector file " + vectors, file=sys.stderr)
        return 1
    runs = design["bench"]["plusargs"]
    named = [index for index, run in enumerate(runs) if run.split()[0] == "+test=model_vectors"]
    if len(named) != 1:
        print("copy_design: no single +test=model_vectors run", file=sys.stderr)
        return 1
    runs[named[0]] += " +vectors=" + vectors

    # A speed grade runs the bench and judges the layout at its own period
    if args.period is not None:
        for clock in design["clocks"]:
            clock["period_ns"] = args.period
            clock["target_ns"] = args.period
    if args.flow_config is not None:
        design["flow"]["config"] = args.flow_config
    if args.sdc is not None:
        design["flow"]["sdc"] = args.sdc

    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
    if missing:
        print("copy_design: missing " + " ".join(missing), file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
