#!/usr/bin/env python3
# ============================================================================
# check_view_liberty.py
# Liberty model's port arcs against the block's port paths
# ============================================================================

import argparse
import math
import re
import sys

from tab_file import CannotRun, read_tab_file

HEADER = ["port", "direction", "setup_ps", "hold_ps"]
DIRECTIONS = ("input", "output", "clock")

# What a port's setup and hold slack stand for in the model
ARCS = {
    ("input", "setup_ps"): "setup",
    ("input", "hold_ps"): "hold",
    ("output", "setup_ps"): "clock-to-out max",
    ("output", "hold_ps"): "clock-to-out min",
}


def read_ports(path):
    ports = {}
    for number, fields, line in read_tab_file(path, HEADER):
        if len(fields) != len(HEADER) or fields[1] not in DIRECTIONS:
            raise CannotRun(f"line {number} of {path} is not a port, a direction and two slacks: {line!r}")
        values = []
        for field in fields[2:]:
            # An untimed port reads INF in the timer
            try:
                value = float(field)
            except ValueError:
                raise CannotRun(f"line {number} of {path} has a slack that is not a number: {line!r}")
            values.append(value)
        ports[fields[0]] = (fields[1], dict(zip(HEADER[2:], values)))
    if not ports:
        raise CannotRun(f"{path} holds no port")
    return ports


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description="Compare the Liberty model's port slack with the block's.")
    parser.add_argument("--block", required=True, help="port slack table of the block")
    parser.add_argument("--model", required=True, help="port slack table of the Liberty model")
    parser.add_argument("--tolerance-ps", type=float, required=True, help="largest difference of one arc")
    parser.add_argument("--corner", required=True, help="corner name for the report")
    arguments = parser.parse_args()

    try:
        block = read_ports(arguments.block)
        model = read_ports(arguments.model)
    except CannotRun as error:
        print(f"error: {error}")
        print("FAIL liberty: the check could not run")
        return 2

    misses = []
    worst = {}
    compared = 0
    for port in sorted(set(block) | set(model)):
        if port not in model:
            misses.append(f"{port} is a port of the block but not of the model")
            continue
        if port not in block:
            misses.append(f"{port} is a port of the model but not of the block")
            continue
        direction, block_slack = block[port]
        model_direction, model_slack = model[port]
        if direction != model_direction:
            misses.append(f"{port} is {direction} in the block and {model_direction} in the model")
            continue
        # A clock port's own slack is that of the paths inside, which the
        # model leaves out by design
        if direction == "clock":
            continue
        for key in HEADER[2:]:
            arc = ARCS[(direction, key)]
            expected, found = block_slack[key], model_slack[key]
            if math.isinf(expected) or math.isinf(found):
                if math.isinf(expected) != math.isinf(found):
                    timed = "the block" if math.isinf(found) else "the model"
                    misses.append(f"{port} {arc}: timed only in {timed}")
                continue
            compared += 1
            difference = found - expected
            name = (group(port), arc)
            if name not in worst or abs(difference) > abs(worst[name][0]):
                worst[name] = (difference, port, expected, found)
            if abs(difference) > arguments.tolerance_ps:
                misses.append(f"{port} {arc}: slack {found:.2f} ps in the model, {expected:.2f} ps in the block")

    print(f"port arcs at the {arguments.corner} corner, worst of each group (slack in ps)")
    print(f"{'group':<18} {'arc':<18} {'port':<20} {'block':>10} {'model':>10} {'diff':>8}")
    for (name, arc), (difference, port, expected, found) in sorted(worst.items()):
        print(f"{name:<18} {arc:<18} {port:<20} {expected:>10.2f} {found:>10.2f} {difference:>8.2f}")
    for miss in misses[:40]:
        print(f"  {miss}")
    if len(misses) > 40:
        print(f"  and {len(misses) - 40} more")
    if misses:
        print(f"FAIL liberty: {len(misses)} port arcs at the {arguments.corner} corner differ from the block "
              f"by over {arguments.tolerance_ps:g} ps or are missing")
        return 1
    if compared == 0:
        print("error: no port arc was timed in both")
        print("FAIL liberty: the check could not run")
        return 2
    print(f"PASS liberty: {compared} port arcs at the {arguments.corner} corner within "
          f"{arguments.tolerance_ps:g} ps of the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
