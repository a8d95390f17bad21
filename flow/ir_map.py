# IR drop map

import csv
import os
import sys
import zlib
import struct

import numpy

folder = sys.argv[1] if len(sys.argv) > 1 else ""
supply = float(os.environ.get("SUPPLY", "0.63"))
pixel_um = 0.5
if not folder or not os.path.isdir(folder):
    print(f"ir_map: ERROR: no folder {folder!r}")
    sys.exit(1)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Map a share of the worst drop onto blue, green, yellow and red
def colour(share):
    stops = numpy.array([[20, 20, 120], [0, 160, 200], [60, 200, 60], [240, 220, 0], [220, 30, 20]], dtype=float)
    position = numpy.clip(share, 0, 1) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


worst = {}
for net in ("VDD", "VSS"):
    path = os.path.join(folder, f"{net}.voltage.csv")
    if not os.path.exists(path):
        print(f"ir_map: ERROR: {path} not found")
        sys.exit(1)
    level = supply if net == "VDD" else 0.0
    rows = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            rows.append((float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - level), row["Instance"]))
    if not rows:
        print(f"ir_map: ERROR: {path} has no instance rows")
        sys.exit(1)
    points = numpy.array([row[:3] for row in rows])
    top = int(numpy.argmax(points[:, 2]))
    worst[net] = rows[top]
    drop = points[top, 2]
    print(f"ir_map: {net}: worst {1e3 * drop:.2f} mV, {100 * drop / supply:.2f}% at {rows[top][3]} ({rows[top][0]:.1f}, {rows[top][1]:.1f})")
    for share in (0.9, 0.75, 0.5):
        print(f"ir_map: {net}: {numpy.mean(points[:, 2] > share * drop) * 100:.1f}% of the cells above {share:.0%} of the worst")

    # Draw the worst drop in each pixel, north up
    width = int(points[:, 0].max() / pixel_um) + 2
    height = int(points[:, 1].max() / pixel_um) + 2
    image = numpy.full((height, width), -1.0)
    columns = (points[:, 0] / pixel_um).astype(int)
    lines = height - 1 - (points[:, 1] / pixel_um).astype(int)
    numpy.maximum.at(image, (lines, columns), points[:, 2])
    rgb = colour(image / drop)
    rgb[image < 0] = (255, 255, 255)
    scale = 3
    rgb = rgb.repeat(scale, axis=0).repeat(scale, axis=1)
    out = os.path.join(folder, f"{net}.png")
    write_png(out, rgb)
    print(f"ir_map: wrote {out} ({width * scale} x {height * scale}, red = {1e3 * drop:.1f} mV)")
