#!/usr/bin/env bash
# Random start simulation of the RTL bench
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=4
if [ "${1:-}" = "-j" ]; then
  jobs=$2
  shift 2
fi
out=${1:-build/random_start}
source_root=${2:-.}
seeds=(1 2 3 4 5 6 7 8 9 10)

fail() {
  echo "random-start: FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
[ -f "$source_root/design.json" ] || fail "$source_root/design.json not found"
mkdir -p "$out/logs"
rm -f "$out"/logs/*.log

# Read the sources, the runs and the first clock's period from design.json
read_design() {
  python3 - "$source_root" "$1" <<'PYTHON'
import json, os, sys
root, item = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(root, "design.json")))
bench = design["bench"]
if item == "files":
    names = ["sim/macros/%s.sv" % macro for macro in design["macros"]]
    names += design["files"] + bench["files"]
    for name in names:
        print(os.path.join(root, name))
elif item == "top":
    print(bench["top"])
elif item == "period":
    print(design["clocks"][0]["period_ns"])
elif item == "includes":
    folders = design["inc"] + bench["inc"] + [os.path.dirname(name) for name in bench["files"]]
    for folder in dict.fromkeys(folders):
        print("-I" + os.path.join(root, folder))
elif item == "plusargs":
    for entry in bench["plusargs"]:
        print(entry)
PYTHON
}

mapfile -t files < <(read_design files) || fail "could not read design.json"
mapfile -t include_dirs < <(read_design includes) || fail "could not read the include folders"
bench_top=$(read_design top) || fail "could not read the bench top"
period=$(read_design period) || fail "could not read the clock period"
mapfile -t plusargs < <(read_design plusargs)
[ ${#files[@]} -gt 0 ] && [ ${#plusargs[@]} -gt 0 ] || fail "design.json lists no files or no runs"
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "source $file not found"
done

# Model the kit's clock gate, whose latch is transparent while the clock is low
cat > "$out/clock_gate_cell.sv" <<'VERILOG'
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
VERILOG

# Keep the RTL assertions off until the bench checks, because before the
# synchronized resets have risen they only see the flops' start values
cat > "$out/random_start_top.sv" <<VERILOG
module random_start_top;
  $bench_top bench ();
  initial begin
    \$assertoff;
    wait (bench.core_checks && bench.ring_checks && bench.pass_checks);
    \$asserton;
  end
endmodule
VERILOG

# Generate the model
echo "random-start: verilating ${#files[@]} files from $source_root into $out/obj"
rm -rf "$out/obj"
if ! verilator --main --exe --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module random_start_top -Mdir "$out/obj" "${include_dirs[@]}" \
    "$out/random_start_top.sv" "$out/clock_gate_cell.sv" "${files[@]}" > "$out/logs/verilate.txt" 2>&1; then
  tail -20 "$out/logs/verilate.txt"
  fail "verilator stopped, see $out/logs/verilate.txt"
fi

# Compile the bench's test sequence without optimization. It becomes one coroutine of
# tens of thousands of lines, which the compiler needs minutes to optimize.
{
  echo "include Vrandom_start_top.mk"
  find "$out/obj" -maxdepth 1 -name '*.cpp' -size +2M -printf '%f\n' | while read -r source; do
    echo "${source%.cpp}.o: OPT_FAST = -O0"
    echo "${source%.cpp}.o: VK_PCH_I_FAST ="
  done
} > "$out/obj/random_start.mk"
echo "random-start: compiling with $jobs jobs"
start=$(date +%s)
if ! make -C "$out/obj" -f random_start.mk -j "$jobs" > "$out/logs/compile.txt" 2>&1; then
  tail -20 "$out/logs/compile.txt"
  fail "compile failed, see $out/logs/compile.txt"
fi
binary=$out/obj/Vrandom_start_top
[ -x "$binary" ] || fail "no simulator binary in $out/obj"
echo "random-start: built in $(( $(date +%s) - start )) s"

# Run one entry from one start state and report its verdict
run_one() {
  local name=$1 start_name=$2
  shift 2
  local log=$out/logs/$name.$start_name.log
  local begin=$EPOCHREALTIME verdict last
  timeout 120 "$binary" "$@" > "$log" 2>&1
  local status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 124 ]; then
    verdict="FAIL (time-out)"
  elif grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict="FAIL ($(grep -m 1 -e 'ERROR' -e '%Error' -e 'BENCH FAIL' "$log" | cut -c1-120))"
  elif [ $status -ne 0 ]; then
    verdict="FAIL (exit status $status)"
  elif [ "$last" != "BENCH PASS" ]; then
    verdict="FAIL (last line: ${last:0:80})"
  else
    verdict="PASS"
  fi
  printf 'random-start: %-24s %-6s %5.1f s  %s\n' "$name" "$start_name" \
    "$(awk "BEGIN { print $EPOCHREALTIME - $begin }")" "$verdict"
  [ "$verdict" = "PASS" ]
}

# Run every entry from all ones and from each random seed, several at a time.
# Random starts also fill the macro models, because Verilator gives every word of
# a memory the same start value.
echo "random-start: ${#plusargs[@]} runs from all ones and from seeds ${seeds[*]}"
starts=("ones")
for seed in "${seeds[@]}"; do
  starts+=("seed$seed")
done
failures=0
running=0
for entry in "${plusargs[@]}"; do
  read -r -a args <<< "$entry"
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  for start_name in "${starts[@]}"; do
    if [ "$start_name" = "ones" ]; then
      start_args=(+verilator+rand+reset+1)
    else
      start_args=(+verilator+rand+reset+2 "+verilator+seed+${start_name#seed}" +random_memories)
    fi
    run_one "$name" "$start_name" "${args[@]}" "${start_args[@]}" "+period_ns=$period" &
    running=$(( running + 1 ))
    if [ $running -ge "$jobs" ]; then
      wait -n || failures=$(( failures + 1 ))
      running=$(( running - 1 ))
    fi
  done
done
while [ $running -gt 0 ]; do
  wait -n || failures=$(( failures + 1 ))
  running=$(( running - 1 ))
done

total=$(( ${#plusargs[@]} * ${#starts[@]} ))
if [ $failures -ne 0 ]; then
  echo "random-start: FAIL: $failures of $total runs failed, logs in $out/logs"
  exit 1
fi
echo "random-start: PASS: $total runs"
