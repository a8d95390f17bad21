#!/usr/bin/env python3
# Abstract comparison of two releases

import sys

from views_pin_table import read_lef


def pin_order(lef_file):
    order = []
    with open(lef_file) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                order.append(words[1])
    return order


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_lef_compare.py OLD_LEF NEW_LEF")
    old_file, new_file = sys.argv[1:3]
    print(f"views_lef_compare: {old_file} against {new_file}", flush=True)
    old_size, old_pins = read_lef(old_file)
    new_size, new_pins = read_lef(new_file)
    differences = []

    # Compare the outline
    if old_size != new_size:
        differences.append(f"outline {old_size[0]} x {old_size[1]} um became {new_size[0]} x {new_size[1]} um")

    # Compare the pin names and their order in the abstract
    old_order = pin_order(old_file)
    new_order = pin_order(new_file)
    for name in sorted(set(old_order) - set(new_order)):
        differences.append(f"pin {name} is gone")
    for name in sorted(set(new_order) - set(old_order)):
        differences.append(f"pin {name} is new")
    if not differences and old_order != new_order:
        first = next(index for index, (old, new) in enumerate(zip(old_order, new_order)) if old != new)
        differences.append(f"pin order differs from position {first} ({old_order[first]} against {new_order[first]})")

    # Compare each common pin's direction, use, layers and shapes
    shapes = 0
    for name in old_order:
        if name not in new_pins:
            continue
        old_pin = old_pins[name]
        new_pin = new_pins[name]
        for key in ("direction", "use"):
            if old_pin[key] != new_pin[key]:
                differences.append(f"pin {name}: {key} {old_pin[key]} became {new_pin[key]}")
        if sorted(old_pin["shapes"]) != sorted(new_pin["shapes"]):
            differences.append(f"pin {name}: shapes {sorted(old_pin['shapes'])[:2]} became {sorted(new_pin['shapes'])[:2]}")
        shapes += len(new_pin["shapes"])

    print(f"views_lef_compare: outline {new_size[0]} x {new_size[1]} um, {len(new_order)} pins, {shapes} pin shapes compared")
    for line in differences[:50]:
        print(f"views_lef_compare: DIFFERENT: {line}")
    if differences:
        print(f"views_lef_compare: FAIL: {len(differences)} differences")
        sys.exit(1)
    print("views_lef_compare: outline, pin names, order, directions, layers and shapes are equal")


if __name__ == "__main__":
    main()
