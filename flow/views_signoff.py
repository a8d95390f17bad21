#!/usr/bin/env python3
# Sign-off reports for the hand-off set

import os
import shutil
import sys
import tomllib

CORNERS = ["SS", "TT", "FF"]
SUPPLIES = ["VDD", "VSS"]


def say(message):
    print(f"views_signoff: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def copy_folder(source, target, required):
    files = sorted(os.path.relpath(os.path.join(folder, name), source)
                   for folder, _, names in os.walk(source) for name in names)
    if not files:
        fail(f"{source} holds no report")
    # A list of violators is empty when nothing violates, but the required reports never are
    empty = [name for name in required if name not in files or os.path.getsize(os.path.join(source, name)) == 0]
    if empty:
        fail(f"missing or empty reports in {source}: {', '.join(empty)}")
    shutil.copytree(source, target)
    return files


def main():
    if len(sys.argv) != 6:
        fail("usage: views_signoff.py CONFIG SIGNOFF_DIR HANDOFF_DIR DATABASE SUBFOLDER")
    config_file, signoff_dir, handoff_dir, database, subfolder = sys.argv[1:6]
    with open(config_file, "rb") as text:
        modes = [mode["name"] for mode in tomllib.load(text).get("mode", [])]
    if not modes:
        fail(f"{config_file} names no mode")
    if not os.path.isdir(signoff_dir):
        fail(f"{signoff_dir} is missing, run make signoff first")
    target_dir = os.path.join(handoff_dir, "signoff", subfolder)
    shutil.rmtree(target_dir, ignore_errors=True)

    # Copy the verdict and figures
    report = os.path.join(signoff_dir, "report.json")
    if not os.path.isfile(report):
        fail(f"{report} is missing")

    # Refuse a run older than the database, since its reports would describe another layout
    if not os.path.isfile(database):
        fail(f"{database} is missing")
    if os.path.getmtime(report) < os.path.getmtime(database):
        fail(f"{report} is older than {database}, run make signoff again")
    os.makedirs(target_dir)
    shutil.copy2(report, target_dir)

    # Copy the timing reports of every mode and corner
    for mode in modes:
        for corner in CORNERS:
            source = os.path.join(signoff_dir, "timing", mode, corner)
            if not os.path.isdir(source):
                fail(f"no timing reports for mode {mode} at {corner} in {source}")
            files = copy_folder(source, os.path.join(target_dir, "timing", mode, corner), ["setup.rpt", "hold.rpt"])
            say(f"timing {mode} {corner}: {len(files)} files")

    # Copy the IR-drop report with its voltages on both rails
    source = os.path.join(signoff_dir, "ir")
    if not os.path.isdir(source):
        fail(f"no IR-drop report in {source}")
    files = copy_folder(source, os.path.join(target_dir, "ir"), [f"{supply}.voltage.csv" for supply in SUPPLIES])
    for supply in SUPPLIES:
        if f"{supply}.voltage.csv" not in files:
            fail(f"{source} holds no {supply}.voltage.csv")
    say(f"ir: {len(files)} files")


if __name__ == "__main__":
    main()
