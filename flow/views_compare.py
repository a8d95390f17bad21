#!/usr/bin/env python3
"""Difference between two releases' timing models"""

import re
import sys


def fail(message):
    print(f"views_compare: FAIL: {message}")
    sys.exit(1)


# Collect every table value of every pin's timing arcs, keyed by pin, related pin, type and table
def read_arcs(path):
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    arcs = {}
    pin = related = kind = table = None
    for line in lines:
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match:
            pin, related, kind = match.group(1), None, None
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"timing_type\s*:\s*(\w+)", text)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"(\w+)\s*\(\s*\w*\s*\)\s*\{", text)
        if match and match.group(1) not in ("timing", "pin", "bus", "cell"):
            table = match.group(1)
            continue
        match = re.match(r'values\s*\(\s*"([^"]*)"', text)
        if match and pin is not None:
            values = [float(value) for value in match.group(1).split(",")]
            arcs[(pin, related, kind, table)] = values
    if not arcs:
        fail(f"{path} holds no timing table")
    return arcs


def main():
    if len(sys.argv) != 3:
        fail("usage: views_compare.py OLD.lib NEW.lib")
    old = read_arcs(sys.argv[1])
    new = read_arcs(sys.argv[2])
    only = sorted(set(old) ^ set(new))
    worst = (0.0, None)
    changed = 0
    for key in sorted(set(old) & set(new)):
        if len(old[key]) != len(new[key]):
            fail(f"table sizes differ for {key}")
        difference = max(abs(a - b) for a, b in zip(old[key], new[key]))
        if difference > 0:
            changed += 1
        if difference > worst[0]:
            worst = (difference, key)
    print(f"views_compare: {len(old)} tables in {sys.argv[1]}, {len(new)} in {sys.argv[2]}, "
          f"{len(only)} in one only, {changed} differ")
    if worst[1] is not None:
        pin, related, kind, table = worst[1]
        print(f"views_compare: largest difference {worst[0]:.2f} ps (or fF) on {pin}, {kind} from {related}, {table}")
    for key in only[:20]:
        print(f"views_compare: only in one: {key}")


if __name__ == "__main__":
    main()
