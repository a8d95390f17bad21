# Pass-through hop wire by layer
import os
import re
import sys
from collections import Counter, defaultdict

import odb

pass_prefix = "u_pass_pipe."
bit_count = 512
layers = [f"M{index}" for index in range(1, 10)]


def progress(text):
    print(f"pass_hop: {text}", flush=True)


def fail(text):
    print(f"pass_hop: ERROR: {text}", flush=True)
    sys.exit(1)


# Split a routed wire into straight runs (layer, length in DBU) and count its vias.
# A junction, short or virtual wire starts from an earlier point of the same wire.
decoder_type = odb.dbWireDecoder
path_starts = (decoder_type.PATH, decoder_type.JUNCTION, decoder_type.SHORT, decoder_type.VWIRE)
branch_starts = (decoder_type.JUNCTION, decoder_type.SHORT, decoder_type.VWIRE)
points = (decoder_type.POINT, decoder_type.POINT_EXT)
vias = (decoder_type.VIA, decoder_type.TECH_VIA)


def wire_runs(wire):
    runs = []
    via_count = 0
    seen = {}
    layer = None
    last = None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != decoder_type.END_DECODE:
        if opcode in path_starts:
            layer = decoder.getLayer().getName()
            last = seen.get(decoder.getJunctionValue()) if opcode in branch_starts else None
        elif opcode in points:
            x, y = decoder.getPoint()[:2]
            if last is not None and (x, y) != last:
                runs.append((layer, abs(x - last[0]) + abs(y - last[1])))
            last = (x, y)
            seen[decoder.getJunctionId()] = last
        elif opcode in vias:
            via_count += 1
            layer = decoder.getLayer().getName()
        opcode = decoder.next()
    return runs, via_count


def signal_pins(inst, output):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")
            and iterm.getNet() is not None
            and (iterm.isOutputSignal() if output else iterm.isInputSignal())]


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


# Check the inputs
odb_file = os.environ.get("ODB", "")
out_file = os.environ.get("OUT", "")
log_file = os.environ.get("LOG", "")
if not odb_file or not out_file:
    fail("set ODB (routed database) and OUT (report), and optionally LOG (global-route log)")
if not os.path.isfile(odb_file):
    fail(f"{odb_file} not found")
if log_file and not os.path.isfile(log_file):
    fail(f"{log_file} not found")

# Read the database
# No LEF is read, because the database holds the technology and the cell masters.
database = odb.dbDatabase.create()
odb.read_db(database, odb_file)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
progress(f"{odb_file}, block {block.getName()}, {len(block.getNets())} nets")

# Collect the pass-through flops
flops = {}
for inst in block.getInsts():
    if inst.getName().startswith(pass_prefix) and inst.getMaster().isSequential() and inst.findITerm("D"):
        flops[inst.getName()] = inst
progress(f"{len(flops)} pass-through flops ({pass_prefix}*)")
if not flops:
    fail(f"no flops named {pass_prefix}* in {odb_file}")

# Trace each flop's D back through at most one buffer to another pass-through flop
hops = []
buffers = Counter()
for name, inst in sorted(flops.items()):
    data_net = inst.findITerm("D").getNet()
    if data_net is None:
        continue
    source = driver(data_net)
    if source is None:
        continue
    nets = [data_net]
    cell = source.getInst()
    inputs = signal_pins(cell, False)
    if cell.getName() not in flops and len(inputs) == 1 and len(signal_pins(cell, True)) == 1:
        nets.append(inputs[0].getNet())
        source = driver(inputs[0].getNet())
        if source is None:
            continue
    if source.getInst().getName() in flops:
        hops.append((name, nets))
        if len(nets) == 2:
            buffers[cell.getMaster().getName()] += 1
buffered = sum(buffers.values())
buffer_text = ", ".join(f"{count} {master}" for master, count in buffers.most_common())
progress(f"{len(hops)} hop bits, {buffered} through a buffer ({buffer_text or 'none'})")
if len(hops) < bit_count:
    fail(f"found {len(hops)} hop bits, expected {bit_count}")

# Sum the hop wire per layer, and find each bit's longest run
hop_wire = defaultdict(int)
part_wire = defaultdict(int)
longest_bits = Counter()
hop_vias = 0
for name, nets in hops:
    bit_runs = []
    for part, net in enumerate(nets):
        wire = net.getWire()
        if wire is None:
            fail(f"hop net {net.getName()} of {name} has no wire")
        runs, via_count = wire_runs(wire)
        if not runs:
            fail(f"hop net {net.getName()} of {name} has no wire segments")
        hop_vias += via_count
        bit_runs += runs
        for layer, length in runs:
            hop_wire[layer] += length
            if part == 0:
                part_wire[layer] += length
    longest_bits[max(bit_runs, key=lambda run: run[1])[0]] += 1
progress(f"hop wire {sum(hop_wire.values()) / dbu:.1f} um, {hop_vias} vias")
progress(f"second-stage D nets alone {sum(part_wire.values()) / dbu:.1f} um")

# Sum every routed signal and clock net per layer
signal_wire = defaultdict(int)
clock_wire = defaultdict(int)
routed = Counter()
design_vias = 0
for net in block.getNets():
    kind = net.getSigType()
    wire = net.getWire()
    if kind in ("POWER", "GROUND") or wire is None:
        continue
    runs, via_count = wire_runs(wire)
    design_vias += via_count
    sums = clock_wire if kind == "CLOCK" else signal_wire
    for layer, length in runs:
        sums[layer] += length
    routed[kind] += 1
progress(f"{routed['SIGNAL']} signal nets and {routed['CLOCK']} clock nets with wire, {design_vias} vias")

# Read the global router's final congestion table
usage = {}
if log_file:
    with open(log_file) as log:
        text = log.read()
    tables = re.findall(r"^Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total Overflow\n-+\n(.*?)\n-+\n(Total[^\n]*)$",
                        text, re.MULTILINE | re.DOTALL)
    if not tables:
        fail(f"no global-route usage table in {log_file}")
    # Keep the last table, since incremental global routes print their own.
    body, total = tables[-1]
    for line in (body + "\n" + total).splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[3].endswith("%"):
            usage[fields[0]] = float(fields[3].rstrip("%"))
    if not any(layer in usage for layer in layers):
        fail(f"the usage table in {log_file} names no layer M1 to M9")
    progress(f"global-route usage for {len(usage) - 1} layers from {log_file}")

# Write the table
header = ["Layer", "Hop wire (um)", "Longest-run bits", "Signal wire (um)", "Clock wire (um)"]
if log_file:
    header.append("GRT usage (%)")
rows = []
for layer in layers:
    if not (hop_wire[layer] or signal_wire[layer] or clock_wire[layer]):
        continue
    row = [layer, f"{hop_wire[layer] / dbu:.1f}", str(longest_bits[layer]),
           f"{signal_wire[layer] / dbu:.1f}", f"{clock_wire[layer] / dbu:.1f}"]
    if log_file:
        row.append(f"{usage[layer]:.1f}" if layer in usage else "-")
    rows.append(row)
total = ["Total", f"{sum(hop_wire.values()) / dbu:.1f}", str(sum(longest_bits.values())),
         f"{sum(signal_wire.values()) / dbu:.1f}", f"{sum(clock_wire.values()) / dbu:.1f}"]
if log_file:
    total.append(f"{usage['Total']:.1f}" if "Total" in usage else "-")
rows.append(total)

widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
lines = [
    f"Pass-through hop wire by layer, {odb_file}",
    f"{len(hops)} hop bits, {buffered} through a buffer. Hop wire counts both parts of a buffered bit.",
    "Signal wire excludes clock nets, which have their own column.",
    "",
    "  ".join(text.rjust(width) for text, width in zip(header, widths)),
]
lines += ["  ".join(text.rjust(width) for text, width in zip(row, widths)) for row in rows]
lines += ["", f"Hop vias: {hop_vias}",
          f"Second-stage D nets alone: {sum(part_wire.values()) / dbu:.1f} um"]
report = "\n".join(lines) + "\n"
print(report, end="")
with open(out_file, "w") as out:
    out.write(report)
progress(f"wrote {out_file}")
