#!/bin/sh
# Abstract comparison self-test
set -u

base=tests/cases/lef_compare_base.lef
work=${1:-build/lef_compare_selftest}
mkdir -p "$work"
failures=0

# Compare the base with itself, which must pass
echo "lef_compare_selftest: base against itself"
if ! python3 flow/views_lef_compare.py "$base" "$base"; then
    echo "lef_compare_selftest: FAIL: equal abstracts were reported different"
    failures=$((failures + 1))
fi

# Plant one change into each copy, which must fail
plant() {
    label=$1
    shift
    python3 - "$base" "$work/$label.lef" "$@" <<'PYTHON'
import sys
source, target, old, new = sys.argv[1:5]
text = open(source).read()
if old not in text:
    sys.exit(f"lef_compare_selftest: {old!r} not in the base")
open(target, "w").write(text.replace(old, new, 1))
PYTHON
    echo "lef_compare_selftest: planted $label"
    if python3 flow/views_lef_compare.py "$base" "$work/$label.lef"; then
        echo "lef_compare_selftest: FAIL: $label was not found"
        failures=$((failures + 1))
    fi
}
plant moved_pin "RECT  0 6.000 0.4 6.024" "RECT  0 6.048 0.4 6.072"
plant layer "LAYER M5" "LAYER M6"
plant renamed "data_out[0]" "data_out[1]"
plant outline "SIZE 20.000 BY 10.000" "SIZE 20.000 BY 10.080"
plant direction "DIRECTION OUTPUT" "DIRECTION INOUT"
python3 - "$base" "$work/order.lef" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
start = text.index("  PIN clk")
middle = text.index("  PIN data_in[0]")
end = text.index("  PIN data_out[0]")
open(sys.argv[2], "w").write(text[:start] + text[middle:end] + text[start:middle] + text[end:])
PYTHON
echo "lef_compare_selftest: planted order"
if python3 flow/views_lef_compare.py "$base" "$work/order.lef"; then
    echo "lef_compare_selftest: FAIL: order was not found"
    failures=$((failures + 1))
fi

# Refuse a missing file
if python3 flow/views_lef_compare.py "$base" "$work/missing.lef" 2>/dev/null; then
    echo "lef_compare_selftest: FAIL: a missing abstract passed"
    failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
    echo "lef_compare_selftest: FAILED, $failures problems"
    exit 1
fi
echo "lef_compare_selftest: passed"
