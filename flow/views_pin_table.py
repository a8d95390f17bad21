#!/usr/bin/env python3
# Pin table from the block's LEF

import re
import sys

ORDER = [("west", "north to south"), ("north", "west to east"), ("east", "north to south"), ("south", "west to east")]


def read_lef(lef_file):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(lef_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "", "shapes": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, *(float(value) for value in words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pin = None
    if size is None or not pins:
        sys.exit(f"views_pin_table: no SIZE or no PIN in {lef_file}")
    return size, pins


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(distances, key=distances.get)
    if distances[edge] > 0.001:
        sys.exit(f"views_pin_table: a pin shape at ({x0}, {y0}) does not touch the boundary")
    return edge


def bits_label(base, bits):
    if bits == [None]:
        return base
    ordered = sorted(bits)
    if ordered == list(range(ordered[0], ordered[-1] + 1)):
        return f"{base}[{ordered[-1]}:{ordered[0]}]" if len(ordered) > 1 else f"{base}[{ordered[0]}]"
    return f"{base}[{','.join(str(bit) for bit in ordered)}]"


def signal_rows(size, pins):
    by_edge = {edge: [] for edge, _ in ORDER}
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            sys.exit(f"views_pin_table: pin {pin['name']} has no shape")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        edge = edge_of(pin["shapes"][0], size)
        match = re.match(r"(.+)\[(\d+)\]$", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        by_edge[edge].append((along, base, bit, layer, pin["direction"]))

    rows = []
    for edge, _ in ORDER:
        pins_on_edge = sorted(by_edge[edge], reverse=edge in ("west", "east"))

        # Merge runs of one port along the edge
        runs = []
        for along, base, bit, layer, direction in pins_on_edge:
            if runs and runs[-1]["base"] == base:
                run = runs[-1]
            else:
                run = {"base": base, "bits": [], "layers": set(), "direction": direction, "first": along}
                runs.append(run)
            run["bits"].append(bit)
            run["layers"].add(layer)
            run["last"] = along
        for run in runs:
            if len(run["bits"]) == 1:
                position = f"{run['first']:.3f}"
            else:
                position = f"{run['first']:.3f} (bit {run['bits'][0]}) to {run['last']:.3f} (bit {run['bits'][-1]})"
            rows.append((edge, bits_label(run["base"], run["bits"]), run["direction"].lower(), len(run["bits"]),
                         ", ".join(sorted(run["layers"])), position))
    return rows


def supply_rows(pins):
    rows = []
    for pin in pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
        spans = sorted({(shape[2], shape[4]) for shape in pin["shapes"]})
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0
        rows.append((pin["name"], pin["use"].lower(), ", ".join(layers), len(pin["shapes"]),
                     ", ".join(f"{width:g}" for width in widths), f"{pitch:.3f}", centres[0], centres[-1],
                     f"{spans[0][0]:g} to {spans[-1][1]:g}"))
    return sorted(rows)


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    lef_file, out_file = sys.argv[1:3]
    size, pins = read_lef(lef_file)
    signals = signal_rows(size, pins)
    supplies = supply_rows(pins)
    signal_count = sum(row[3] for row in signals)

    lines = []
    for edge, direction in ORDER:
        rows = [(f"``{label}``", kind, count, layers, position)
                for row_edge, label, kind, count, layers, position in signals if row_edge == edge]
        axis = "y" if edge in ("west", "east") else "x"
        fixed = {"west": "x = 0", "east": f"x = {size[0]:g}", "south": "y = 0", "north": f"y = {size[1]:g}"}[edge]
        title = f"{edge.capitalize()} edge"
        lines += [title, "~" * len(title), "", f"{sum(row[2] for row in rows)} pins at {fixed}, listed {direction}.", ""]
        lines += table(["Ports", "Dir", "Pins", "Layers", f"Centre {axis} (um)"], rows, [30, 10, 8, 12, 40])
        lines.append("")
    lines += ["Supply pins", "~~~~~~~~~~~", "",
              "Each supply pin is a set of vertical straps, given by the centres of the first and the last.", ""]
    lines += table(["Pin", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "First x (um)", "Last x (um)",
                    "y (um)"],
                   [(f"``{name}``", use, layer, count, width, pitch, f"{first:.3f}", f"{last:.3f}", span)
                    for name, use, layer, count, width, pitch, first, last, span in supplies],
                   [8, 8, 8, 8, 10, 10, 12, 12, 24])
    with open(out_file, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"views_pin_table: {signal_count} signal pins in {len(signals)} rows and {len(supplies)} supply pins "
          f"of a {size[0]:g} x {size[1]:g} um block, from {lef_file}, in {out_file}")


if __name__ == "__main__":
    main()
