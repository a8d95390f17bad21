#!/bin/sh
# Synthesis of the patched design
set -eu

design=${1:?usage: eco/synth.sh DESIGN_JSON}

# Take the patched copy's sources, then run the same synthesis script as the base
RTL_FILES=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
export RTL_FILES
echo "synth: patched design from $design"
exec yosys -c flow/synth.tcl
