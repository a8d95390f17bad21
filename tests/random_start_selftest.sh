#!/usr/bin/env bash
# Random start simulation self-test
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=4
if [ "${1:-}" = "-j" ]; then
  jobs=$2
  shift 2
fi
out=${1:-build/random_start/selftest}
source_copy=$out/source
bench=$source_copy/tb/care_raster_tb.sv

# Copy the sources
echo "random-start-selftest: copying the sources to $source_copy"
rm -rf "$source_copy"
mkdir -p "$source_copy"
cp -r design.json rtl tb model sim "$source_copy/" || { echo "random-start-selftest: FAIL: copy failed"; exit 1; }

# Keep the ring out of reset at power-up, so that the ring domain runs from its start state
sed -i -e "s/^  logic         ring_rst_n = 1'b0;\$/  logic         ring_rst_n = 1'b1;/" \
  -e "s/^        ring_rst_n = 1'b0;\$/        ring_rst_n = 1'b1;/" "$bench"
changed=$(diff tb/care_raster_tb.sv "$bench" | grep -c '^>')
if [ "$changed" -ne 2 ]; then
  echo "random-start-selftest: FAIL: the sed changed $changed lines of the bench copy, not the ring reset's start value and its start-up pulse"
  exit 1
fi
echo "random-start-selftest: kept the ring out of reset at power-up:"
diff tb/care_raster_tb.sv "$bench" | sed 's/^/    /'

# Run the check on the copy, which must build and then fail in some runs
tests/random_start.sh -j "$jobs" "$out/build" "$source_copy" | tee "$out/run.txt"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ]; then
  echo "random-start-selftest: FAIL: random-start passed with the ring never reset"
  exit 1
fi
if ! grep -q '^random-start: built' "$out/run.txt"; then
  echo "random-start-selftest: FAIL: random-start stopped before it ran the bench"
  exit 1
fi
failed=$(grep -c '  FAIL' "$out/run.txt")
if [ "$failed" -eq 0 ]; then
  echo "random-start-selftest: FAIL: random-start failed, but no run did"
  exit 1
fi
echo "random-start-selftest: PASS: random-start failed $failed runs with the ring never reset"
