#!/usr/bin/env python3
# ============================================================================
# eco1_design.py
# Design description of the patched copy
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
        print("eco1_design: the copy has no vector file " + vectors, file=sys.stderr)
        return 1
    runs = design["bench"]["plusargs"]
    named = [index for index, run in enumerate(runs) if run.split()[0] == "+test=model_vectors"]
    if len(named) != 1:
        print("eco1_design: no single +test=model_vectors run", file=sys.stderr)
        return 1
    runs[named[0]] += " +vectors=" + vectors

    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
    if missing:
        print("eco1_design: missing " + " ".join(missing), file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
