#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/scan_shift/run
chains_from=""
while [ $# -gt 0 ]; do
  case $1 in
    -o) out=$2; shift 2 ;;
    --chains-from) chains_from=$2; shift 2 ;;
    -*) echo "scan-shift: unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done
result_dir=${RESULT_DIR:-build/care_raster}
source_file=${1:-}
sim_timeout=${SCAN_SHIFT_TIMEOUT:-600}
start=$(date +%s)

elapsed() {
  echo "$(( $(date +%s) - start )) s"
}

fail() {
  echo "scan-shift: $*" >&2
  echo "scan-shift: FAIL after $(elapsed)"
  exit 1
}

# Pick the final database, or the placed one until routing has written it
if [ -z "$source_file" ]; then
  source_file=$result_dir/6_final.odb
  if [ ! -f "$source_file" ]; then
    echo "scan-shift: $source_file does not exist yet, using the placed database instead"
    source_file=$result_dir/4_place.odb
  fi
fi
[ -f "$source_file" ] || fail "netlist source $source_file not found"
for tool in python3 iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
kit_cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -d "$kit_cells" ] || fail "kit cell models not found in $kit_cells, is FLOW_HOME set?"
rm -rf "$out"
mkdir -p "$out"
echo "scan-shift: source $source_file, written $(date -r "$source_file" '+%Y-%m-%d %H:%M')"

# Write the netlist from the database
case $source_file in
  *.odb)
    command -v openroad >/dev/null || fail "openroad not found"
    netlist=$out/netlist.v
    printf 'read_db %s\nwrite_verilog %s\n' "$source_file" "$netlist" > "$out/write_netlist.tcl"
    echo "scan-shift: writing $netlist"
    openroad -exit -no_init -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
      || { tail -5 "$out/write_netlist.log" >&2; fail "write_verilog failed, see $out/write_netlist.log"; }
    [ -s "$netlist" ] || fail "write_verilog wrote no netlist"
    ;;
  *.v) netlist=$source_file ;;
  *) fail "cannot read $source_file, give an .odb or a .v netlist" ;;
esac

# Trace the chains and generate the testbench include
python3 tests/scan_trace.py "$netlist" --kit-cells "$kit_cells" --macro-models sim/macros/*.sv \
  --chain-clocks core_clk:0-5,pass_clk:6,ring_clk:7 --out "$out" | tee "$out/trace.log"
trace_status=${PIPESTATUS[0]}
case $trace_status in
  0) echo "scan-shift: traced in $(elapsed)" ;;
  1) echo "scan-shift: the trace found netlist errors, simulating anyway to show their effect" ;;
  *) [ -n "$chains_from" ] || fail "the chains could not be traced, see $out/trace.log" ;;
esac

# Take the chain table of another run when asked, so that the simulation alone judges a changed netlist
if [ -n "$chains_from" ]; then
  [ -f "$chains_from/scan_shift_design.vh" ] || fail "no chain table in $chains_from"
  echo "scan-shift: using the chain table of $chains_from instead of this trace"
  cp "$chains_from/scan_shift_design.vh" "$out/scan_shift_design.vh"
fi

# Build the cell models of every threshold flavour from the kit's regular ones
models=$out/cells.v
cat "$kit_cells"/asap7sc7p5t_*_RVT_TT_*.v "$kit_cells/empty.v" > "$models"
for flavour in L SL; do
  for file in "$kit_cells"/asap7sc7p5t_*_RVT_TT_*.v "$kit_cells/empty.v"; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$file" >> "$models"
  done
done

# Compile and run
echo "scan-shift: compiling"
timeout 600 iverilog -g2012 -o "$out/sim" -s scan_shift_tb -I "$out" tests/scan_shift_tb.v "$netlist" \
  "$models" sim/macros/*.sv > "$out/compile.log" 2>&1 || {
  grep -v "sorry: ifnone" "$out/compile.log" | tail -20 >&2
  fail "compile failed, see $out/compile.log"
}
echo "scan-shift: compiled in $(elapsed), simulating with a time-out of $sim_timeout s"
timeout "$sim_timeout" vvp -n "$out/sim" 2>&1 | tee "$out/sim.log"
sim_status=${PIPESTATUS[0]}
[ "$sim_status" -eq 124 ] && fail "simulation timed out after $sim_timeout s"
[ "$sim_status" -eq 0 ] || fail "simulation ended with status $sim_status"

# Judge the trace and the simulation together
[ "$trace_status" -eq 0 ] || fail "the trace failed with status $trace_status, see $out/trace.log"
if ! grep -q '^SCAN_SHIFT PASS' "$out/sim.log" || grep -q 'SCAN_SHIFT FAIL' "$out/sim.log"; then
  fail "the simulation found errors, see $out/sim.log"
fi
echo "scan-shift: PASS on $source_file in $(elapsed)"
