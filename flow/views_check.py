#!/usr/bin/env python3
# Hand-off view read-back

import argparse
import os
import re
import subprocess
import sys

DESIGN = "care_raster"
MACRO_COUNT = 20
SIGNAL_LAYERS = {"M4", "M6", "M7"}
SUPPLY_LAYER = "M9"
PROBLEM = re.compile(r"\b(warning|error)\b", re.IGNORECASE)
MARKER = "views_read: reading"


def say(message):
    print(f"views_check: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def run(command, log_file, env=None, marker=None, allowed=None):
    """Run a tool, keep its log and return the lines after the marker."""
    say(f"running {' '.join(command)}, log in {log_file}")
    merged = dict(os.environ, **(env or {}))
    try:
        result = subprocess.run(command, env=merged, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=1800)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out, see {log_file}")
    with open(log_file, "w") as log:
        log.write(result.stdout)
    lines = result.stdout.splitlines()
    if result.returncode != 0:
        for line in lines[-15:]:
            print("    " + line)
        fail(f"{command[0]} exited with {result.returncode}, see {log_file}")
    if marker is not None:
        starts = [index for index, line in enumerate(lines) if line.startswith(marker)]
        if not starts:
            fail(f"{command[0]} never reached the view, see {log_file}")
        lines = lines[starts[0]:]
    problems = [line for line in lines if PROBLEM.search(line) and not (allowed and allowed(line))]
    if problems:
        for line in problems[:20]:
            print("    " + line)
        fail(f"{len(problems)} warnings or errors while reading the view, see {log_file}")
    return lines


def message(line):
    """A warning's text without the tool's prefix, which differs between OpenROAD and OpenSTA."""
    return re.sub(r"^\s*(\[WARNING [A-Z]+-\d+\]|Warning( \d+)?:)\s*", "", line).strip()


def facts(lines):
    found = {}
    for line in lines:
        match = re.match(r"views_read: fact (\S+) ?(.*)$", line)
        if match:
            found.setdefault(match.group(1), []).append(match.group(2))
    if not any(line.startswith("views_read: done") for line in lines):
        fail("the read-back script did not finish")
    return found


def netlist_ports(netlist):
    """Port bits of the top module, by direction, from the netlist's declarations."""
    ports = {}
    in_top = False
    with open(netlist) as text:
        for line in text:
            if line.startswith(f"module {DESIGN} "):
                in_top = True
            elif in_top and line.startswith("endmodule"):
                break
            elif in_top:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if match:
                    direction, high, low, name = match.groups()
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = direction
    if not ports:
        fail(f"no ports of {DESIGN} found in {netlist}")
    return ports


def die_of(def_file):
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return [int(value) / units for value in match.groups()]
    fail(f"no DIEAREA in {def_file}")


def reader(kind, view, log_file, tool, extra_env=None, allowed=None):
    env = dict(VIEW_KIND=kind, VIEW_FILE=view, **(extra_env or {}))
    if tool == "sta":
        command = ["sta", "-no_init", "-no_splash", "-exit", "flow/views_read.tcl"]
    else:
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", os.environ.get("THREADS", "2"),
                   "flow/views_read.tcl"]
    return facts(run(command, log_file, env, MARKER, allowed)), log_file


def check_netlist(args, log_base):
    expected = netlist_ports(args.view)
    supplies = "VDD" in expected

    # Let the macros' supply pins through, since the kit's macro Liberty has no pg_pin
    allowed = re.compile(r"Warning 201: .* instance (\S+)\s+port (VDD|VSS) not found") if supplies else None
    lines, log_file = reader("netlist", args.view, log_base + ".log", "sta",
                             allowed=allowed.search if allowed else None)
    if supplies:
        with open(log_file) as text:
            unbound = [match.group(1).lstrip("\\") for match in (allowed.search(line) for line in text) if match]
        macros = set(lines.get("macro", []))
        stray = sorted(set(unbound) - macros)
        if stray or len(unbound) != 2 * MACRO_COUNT:
            fail(f"{len(unbound)} unbound supply pins, {2 * MACRO_COUNT} expected on the macros alone, {stray[:3]}")
        say(f"the {MACRO_COUNT} macros' VDD and VSS have no Liberty pin, as in the kit, and every other supply pin binds")
    ports = int(lines["ports"][0])
    macros = int(lines["macros"][0])
    say(f"{args.view} links with {lines['instances'][0]} instances, {ports} ports, {macros} macros")
    if ports != len(expected):
        fail(f"the timer sees {ports} ports, the netlist declares {len(expected)}")
    if macros != MACRO_COUNT:
        fail(f"{macros} macros linked, {MACRO_COUNT} expected")


def check_spef(args, log_base):
    lines = run(["sta", "-no_init", "-no_splash", "-exit", "flow/views_read.tcl"], log_base + ".log",
                dict(VIEW_KIND="spef", VIEW_FILE=args.view, NETLIST=args.netlist), MARKER)
    facts(lines)
    counts = {}
    for line in lines:
        match = re.match(r"Found (\d+) (partially unannotated|unannotated) drivers", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    if len(counts) != 2:
        fail(f"no annotation summary in {log_base}.log")
    if any(counts.values()):
        fail(f"drivers without full parasitics: {counts}, see {log_base}.log")
    say(f"{args.view} annotates every net of {args.netlist}")


def check_sdc(args, log_base):
    with open(args.view) as text:
        content = text.read()
    forbidden = ["/opt/", "$FLOW_HOME", "${FLOW_HOME}"]
    if os.environ.get("FLOW_HOME"):
        forbidden.append(os.environ["FLOW_HOME"])
    for word in forbidden:
        if word in content:
            fail(f"{args.view} names {word}")
    if re.search(r"^\s*source\b", content, re.MULTILINE):
        fail(f"{args.view} sources another file")
    say(f"{args.view} names no installed path and sources nothing")

    # Take the project's constraints of the same name (one grade and mode) on the same netlist as the reference,
    # read in OpenROAD as the writer did, since the port budgets' reference register depends on the macros that
    # only OpenROAD knows
    source = os.path.join("constraints", os.path.basename(args.view).removesuffix(".new"))
    if not os.path.isfile(source):
        fail(f"no project constraints {source} for {args.view}")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", os.environ.get("THREADS", "2"),
               "flow/views_read.tcl"]
    env = dict(VIEW_KIND="sdc", VIEW_FILE=source, NETLIST=args.netlist, SPEF=args.spef or "")
    reference = run(command, log_base + "_reference.log", env, MARKER, allowed=lambda line: True)
    expected = {message(line) for line in reference if PROBLEM.search(line)}
    for line in sorted(expected):
        say(f"the mode's own constraints also give: {line}")
    lines, _ = reader("sdc", args.view, log_base + ".log", "sta", dict(NETLIST=args.netlist, SPEF=args.spef or ""),
                      allowed=lambda line: message(line) in expected)

    # Time both the same way, since the written file must constrain exactly what the source does
    own = facts(reference)
    for figure in ("worst_setup", "worst_hold"):
        if lines[figure] != own[figure]:
            fail(f"{figure} is {lines[figure][0]} ps with {args.view} and {own[figure][0]} ps with {source}")
    say(f"worst setup {lines['worst_setup'][0]} ps and hold {lines['worst_hold'][0]} ps, as with {source}")
    clocks = int(lines["clocks"][0])
    if clocks != 3:
        fail(f"{args.view} defines {clocks} clocks, 3 expected")
    say(f"{args.view} reads cleanly on {args.netlist}: {', '.join(lines['clock_period'])}")


def check_liberty(args, log_base):
    lines, _ = reader("liberty", args.view, log_base + "_sta.log", "sta")
    expected = netlist_ports(args.netlist)
    buses = {name.split("[")[0] for name in expected if "[" in name}
    pins = {}
    for entry in lines.get("pin", []):
        name, direction = entry.split()
        if name not in buses:
            pins[name] = direction
    say(f"OpenSTA reads library {lines['library'][0]} with {len(pins)} pin bits")
    if set(pins) != set(expected):
        difference = sorted(set(pins) ^ set(expected))
        fail(f"{args.view} and the netlist differ in {len(difference)} pins, first {difference[:5]}")
    turned = sorted(name for name, direction in pins.items() if direction != expected[name])
    if turned:
        fail(f"{len(turned)} pins with another direction than in the netlist, first {turned[:5]}")
    script = f"read_liberty -lib {args.view}; select -assert-mod-count 1 ={DESIGN}; select -list ={DESIGN}/x:*"
    lines = run(["yosys", "-p", script], log_base + "_yosys.log")
    ports = {line.strip().split("/", 1)[1] for line in lines if line.startswith(f"{DESIGN}/")}
    names = {name.split("[")[0] for name in expected}
    if ports != names:
        difference = sorted(ports ^ names)
        fail(f"Yosys sees {len(ports)} ports of {DESIGN}, the netlist {len(names)}, differing in {difference[:5]}")
    say(f"Yosys reads {args.view} as the black box {DESIGN} with {len(ports)} ports")


def check_lef(args, log_base):
    lines, _ = reader("lef", args.view, log_base + ".log", "openroad")
    x0, y0, x1, y1 = die_of(args.def_file)
    width, height = (float(value) for value in lines["size"][0].split())
    if abs(width - (x1 - x0)) > 0.001 or abs(height - (y1 - y0)) > 0.001:
        fail(f"the abstract is {width} x {height} um, the die {x1 - x0} x {y1 - y0} um")
    expected = netlist_ports(args.netlist)
    pins = {}
    for entry in lines.get("pin", []):
        fields = entry.split()
        if len(fields) < 4:
            fail(f"pin {fields[0]} has no shape")
        pins[fields[0]] = (fields[1], fields[2], set(fields[3].split(",")))
    missing = sorted(set(expected) - set(pins) - {"VDD", "VSS"})
    if missing:
        fail(f"{len(missing)} ports without a pin, first {missing[:5]}")
    extra = sorted(set(pins) - set(expected) - {"VDD", "VSS"})
    if extra:
        fail(f"{len(extra)} pins that the netlist lacks, first {extra[:5]}")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins or pins[supply][0] != use or SUPPLY_LAYER not in pins[supply][2]:
            fail(f"{supply} is not a {use} pin on {SUPPLY_LAYER}: {pins.get(supply)}")
    stray = sorted(name for name, (use, _, layers) in pins.items() if use == "SIGNAL" and not layers <= SIGNAL_LAYERS)
    if stray:
        fail(f"{len(stray)} signal pins off {sorted(SIGNAL_LAYERS)}, first {stray[:5]}")
    obstructions = lines["obstructions"][0]
    if not obstructions:
        fail(f"{args.view} has no obstruction")
    say(f"{args.view}: {width} x {height} um, {len(pins)} pins, obstructions on {obstructions}")


def check_gds(args, log_base):
    x0, y0, x1, y1 = die_of(args.def_file)
    lines = run(["klayout", "-b", "-r", "flow/views_gds.py", "-rd", f"gds_file={args.view}",
                 "-rd", f"design_name={DESIGN}"], log_base + ".log")
    found = [line for line in lines if line.startswith("views_gds: top")]
    if len(found) != 1:
        fail(f"KLayout gave no single top cell, see {log_base}.log")
    fields = found[0].split()
    top = fields[2]
    box = [float(value) for value in fields[3:7]]
    if top != DESIGN:
        fail(f"the top cell is {top}, not {DESIGN}")
    if box[2] <= box[0] or box[3] <= box[1]:
        fail(f"the top cell's bounding box is empty: {box}")
    if max(abs(a - b) for a, b in zip(box, (x0, y0, x1, y1))) > 0.001:
        fail(f"the bounding box {box} is not the die {[x0, y0, x1, y1]}")
    say(f"{args.view}: top cell {top}, bounding box {box} um, the die")


def first_rise_delays(lib_file):
    """First value of the first rising delay table of each pin (clock to output, or the clock tree's)."""
    delays = {}
    pin = None
    in_table = False
    with open(lib_file) as text:
        for line in text:
            match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
            if match:
                pin = match.group(1)
            elif pin and "cell_rise" in line:
                in_table = True
            elif in_table and line.strip().startswith("values("):
                delays.setdefault(pin, float(line.split('"')[1].split(",")[0]))
                in_table = False
    return delays


def check_corners(args, log_base):
    files = [args.view] + args.faster
    delays = [first_rise_delays(lib_file) for lib_file in files]
    pins = sorted(set.intersection(*(set(found) for found in delays)))
    if not pins:
        fail(f"no delay arc found in {', '.join(files)}")
    medians = [sorted(found[pin] for pin in pins)[len(pins) // 2] for found in delays]
    say(f"median delay over {len(pins)} pins with arcs: "
        + ", ".join(f"{os.path.basename(name)} {value:.1f} ps" for name, value in zip(files, medians)))
    for slower, faster, name in zip(delays, delays[1:], files[1:]):
        same = [pin for pin in pins if faster[pin] >= slower[pin]]
        if same:
            fail(f"{len(same)} pins of {name} are no faster than at the slower corner, first {same[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["netlist", "spef", "sdc", "liberty", "corners", "lef", "gds"])
    parser.add_argument("view")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--faster", nargs="*", default=[], help="models of faster corners, slowest first")
    parser.add_argument("--log-dir", default="build/views_check")
    args = parser.parse_args()

    if not os.path.isfile(args.view) or os.path.getsize(args.view) == 0:
        fail(f"{args.view} is missing or empty")
    for path in [args.netlist, args.spef, args.def_file] + args.faster:
        if path is not None and not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.log_dir, exist_ok=True)
    log_base = os.path.join(args.log_dir, f"{args.kind}_{os.path.basename(args.view)}")
    say(f"reading {args.kind} view {args.view}")
    globals()[f"check_{args.kind}"](args, log_base)
    say(f"{args.view} passed")


if __name__ == "__main__":
    main()
