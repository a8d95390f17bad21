#!/usr/bin/env bash
# Four-state reset simulation of a netlist in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/care_raster/1_synth.v}
out=${2:-build/four_state}
shift $(( $# > 2 ? 2 : $# ))
extra=("$@")

if [ ! -f "$netlist" ]; then
  echo "four-state: netlist $netlist not found" >&2
  exit 1
fi
command -v iverilog >/dev/null || { echo "four-state: iverilog not found" >&2; exit 1; }
mkdir -p "$out"

# Build the cell models for every threshold flavour from the kit's regular ones
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=$out/cells.v
: > "$models"
for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
  cat "$file" >> "$models"
done
for flavour in L SL; do
  for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$file" >> "$models"
  done
done

# Compile and run
echo "four-state: compiling $netlist"
iverilog -g2012 -o "$out/sim" -s four_state_tb tests/four_state_tb.v "$netlist" "$models" sim/macros/*.sv > "$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log" >&2
  echo "four-state: compile failed" >&2
  exit 1
}
echo "four-state: running"
timeout 600 vvp -n "$out/sim" "${extra[@]}" | tee "$out/run.log"
if grep -q '^FOUR_STATE PASS' "$out/run.log" && ! grep -q 'FOUR_STATE FAIL' "$out/run.log"; then
  echo "four-state: pass"
else
  echo "four-state: fail" >&2
  exit 1
fi
