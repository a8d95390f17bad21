#!/usr/bin/env bash
# Scan shift self-test on damaged netlist copies
set -uo pipefail
cd "$(dirname "$0")/.."

result_dir=${RESULT_DIR:-build/care_raster}
work=build/scan_shift/selftest
broken_chain=3
start=$(date +%s)
failures=0

abort() {
  echo "scan-shift-selftest: $*" >&2
  echo "scan-shift-selftest: FAIL, the self-test could not run"
  exit 1
}

# Write the good netlist from the same database as the main run
source_file=${1:-$result_dir/6_final.odb}
if [ $# -eq 0 ] && [ ! -f "$source_file" ]; then
  source_file=$result_dir/4_place.odb
fi
[ -f "$source_file" ] || abort "netlist source $source_file not found"
command -v openroad >/dev/null || abort "openroad not found"
rm -rf "$work"
mkdir -p "$work"
echo "scan-shift-selftest: writing the good netlist from $source_file"
printf 'read_db %s\nwrite_verilog %s\n' "$source_file" "$work/good.v" > "$work/write_netlist.tcl"
openroad -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || abort "write_verilog failed, see $work/write_netlist.log"

# Trace the good netlist for the chain order and the chain table
echo "scan-shift-selftest: tracing the good netlist"
python3 tests/scan_trace.py "$work/good.v" --kit-cells "$FLOW_HOME/platforms/asap7/verilog/stdcell" \
  --macro-models sim/macros/*.sv --chain-clocks core_clk:0-5,pass_clk:6,ring_clk:7 --out "$work/good" \
  > "$work/good_trace.log" 2>&1
[ $? -le 1 ] && [ -f "$work/good/scan_shift_design.vh" ] || abort "the good netlist does not trace, see $work/good_trace.log"

# Damage copies: one SI moved onto its predecessor's scan input, and one macro enabled by scan_en
echo "scan-shift-selftest: writing the damaged netlists"
python3 - "$work" "$broken_chain" <<'PYTHON' || abort "could not write the damaged netlists"
import re
import sys
from pathlib import Path

work, broken_chain = Path(sys.argv[1]), int(sys.argv[2])
text = (work / "good.v").read_text()

def token(name):
    return name + " " if name.startswith("\\") else name

def instance_block(text, name):
    label = token(name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name)
    match = re.search(r"\n\s*\w+\s+" + re.escape(label) + r"\s*\(.*?\);", text, re.DOTALL)
    if not match:
        raise SystemExit(f"instance {name} not found")
    return match

# Pick the middle flop of the chain and the scan input net of the flop before it
chain = []
current = None
for line in (work / "good" / "chains.txt").read_text().splitlines():
    fields = line.split()
    if fields[0] == "chain":
        current = int(fields[1])
    elif current == broken_chain:
        chain.append((fields[1], fields[4]))
middle = len(chain) // 2
flop, _ = chain[middle]
_, previous_si = chain[middle - 1]
block = instance_block(text, flop)
damaged, count = re.subn(r"\.SI\((\\\S+ |[^()\s]+)\)", ".SI(" + token(previous_si) + ")", block.group())
if count != 1:
    raise SystemExit(f"{flop}: no single SI connection")
broken_si = text[:block.start()] + damaged + text[block.end():]
(work / "broken_si.v").write_text(broken_si)
print(f"scan-shift-selftest: chain {broken_chain} position {middle + 1}: {flop}/SI moved to {previous_si}")

# Enable one node store bank with scan_en itself
macro = "u_node_store.g_bank[0].u_bank.u_ram"
block = instance_block(broken_si, macro)
damaged, count = re.subn(r"\.(ce_in|we_in)\((\\\S+ |[^()\s]+)\)", r".\1(scan_en)", block.group())
if count != 2:
    raise SystemExit(f"{macro}: ce_in and we_in not found")
both = broken_si[:block.start()] + damaged + broken_si[block.end():]
(work / "broken_si_and_macro.v").write_text(both)
print(f"scan-shift-selftest: {macro} ce_in and we_in tied to scan_en")
PYTHON

# Run one case and compare its verdict and messages with the expectation
expect_failure() {
  label=$1
  shift
  patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift
  log=$work/$label.log
  echo "scan-shift-selftest: $label: running"
  tests/scan_shift.sh -o "$work/$label" "$@" > "$log" 2>&1
  status=$?
  missing=""
  for pattern in "${patterns[@]}"; do
    grep -qE "$pattern" "$log" || missing="$missing '$pattern'"
  done
  if [ $status -ne 0 ] && grep -q "^scan-shift: FAIL" "$log" && [ -z "$missing" ]; then
    echo "scan-shift-selftest: $label: fails as expected"
    for pattern in "${patterns[@]}"; do
      echo "    $(grep -m1 -E "$pattern" "$log" | cut -c1-150)"
    done
  else
    echo "scan-shift-selftest: $label: UNEXPECTED, exit $status, missing:$missing, see $log"
    failures=$((failures + 1))
  fi
}

# Expect the trace to refuse the broken chain
expect_failure broken_si_trace \
  "scan_trace: ERROR chain $broken_chain: .* forks to" \
  "the chains could not be traced" \
  -- "$work/broken_si.v"

# Expect the simulation alone, given the good chain table, to see the broken chain and the written macro
expect_failure broken_si_and_macro_sim \
  "ERROR chain $broken_chain: scan_out is [01x] after [0-9]+ shifts" \
  "ERROR macro u_node_store.g_bank\[0\].u_bank.u_ram (ce_in|we_in) is 1 while scan_en is high" \
  "ERROR macro u_node_store.g_bank\[0\].u_bank.u_ram word [0-9]+ changed in shift" \
  "SCAN_SHIFT FAIL" \
  -- --chains-from "$work/good" "$work/broken_si_and_macro.v"

if [ $failures -ne 0 ]; then
  echo "scan-shift-selftest: FAIL, $failures cases did not fail as expected ($(( $(date +%s) - start )) s)"
  exit 1
fi
echo "scan-shift-selftest: PASS, every damaged netlist was caught ($(( $(date +%s) - start )) s)"
