#!/bin/sh
# Patched copy of the design
set -eu

out=${1:?usage: eco/apply.sh OUTPUT_FOLDER}
patch_file=eco/idle_register.patch

# Copy the design, model and bench, then apply the change
echo "apply: copying the design into $out"
rm -rf "$out"
mkdir -p "$out"
cp -r rtl sim model tb doc design.json "$out/"
echo "apply: applying $patch_file"
patch -d "$out" -p1 --no-backup-if-mismatch --batch < "$patch_file"

# Point the copy's design description at the copy's files
python3 - "$out" <<'PYTHON'
import json
import sys

folder = sys.argv[1].rstrip("/")
path = f"{folder}/design.json"
with open(path) as stream:
    design = json.load(stream)


def moved(name):
    return f"{folder}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"apply: wrote {path}")
PYTHON
