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
    only = sorted(set(old) ^ set(new), key=str)
    changed = 0
    beyond = 0
    kinds = {}
    pins = {}
    for key in sorted(set(old) & set(new), key=str):
        if len(old[key]) != len(new[key]):
            fail(f"table sizes differ for {key}")
        steps = [b - a for a, b in zip(old[key], new[key])]
        largest = max(steps, key=abs)
        if largest != 0:
            changed += 1
        if abs(largest) > 1.0:
            beyond += 1
        pin, related, kind, table = key
        low, high = kinds.get(kind, ((0.0, None), (0.0, None)))
        if min(steps) < low[0]:
            low = (min(steps), key)
        if max(steps) > high[0]:
            high = (max(steps), key)
        kinds[kind] = (low, high)
        if abs(largest) > abs(pins.get(pin, (0.0, None))[0]):
            pins[pin] = (largest, key)
    print(f"views_compare: {len(old)} tables in {sys.argv[1]}, {len(new)} in {sys.argv[2]}, "
          f"{len(only)} in one only, {changed} differ, {beyond} by more than 1 ps (or fF)")
    for kind in sorted(kinds, key=str):
        (low, low_key), (high, high_key) = kinds[kind]
        for text, step, key in (("fell", low, low_key), ("rose", high, high_key)):
            if key is not None:
                print(f"views_compare: {kind}: most {text} {step:+.2f} on {key[0]} from {key[1]}, {key[3]}")
    moved = sorted(((step, pin) for pin, (step, _) in pins.items() if abs(step) > 1.0),
                   key=lambda item: -abs(item[0]))
    print(f"views_compare: {len(moved)} pins have a table that moved by more than 1 ps (or fF)")
    for step, pin in moved[:20]:
        print(f"views_compare: pin {pin}: {step:+.2f}")
    for key in only[:20]:
        print(f"views_compare: only in one: {key}")


if __name__ == "__main__":
    main()
