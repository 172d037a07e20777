#!/bin/sh
# usage: [OUT=folder] scripts/four_state.sh [rtl folder, default rtl]
set -e
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
out=${OUT:-build/four_state}
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/spgemm_cluster.json"))["files"]))')
sources=""
for file in $files; do
    sources="$sources $rtl/$(basename "$file")"
done

if ! iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb \
        tests/four_state/four_state_tb.v $sources tb/macros/*.v > "$out/build.log" 2>&1; then
    echo "FAIL four_state: build, see $out/build.log"
    exit 1
fi
vvp -n "$out/sim.vvp" > "$out/run.log" 2>&1 || true
grep -v "^VCD" "$out/run.log" | tail -n 25

if grep -q "^FOUR_STATE PASS" "$out/run.log" && ! grep -q "FAIL" "$out/run.log"; then
    exit 0
fi
echo "FAIL four_state: see $out/run.log"
exit 1
