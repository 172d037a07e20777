#!/bin/sh
# bcache and xbar unit test: builds the bench with Verilator, runs it over several seeds,
# then checks that the duplicate-tag assertion catches stale next-use code writes and that
# the directed phases catch a missing tag forward and a fill kept across a clear
set -e
cd "$(dirname "$0")/../../.."
out=build/bcache/sim
mkdir -p "$out"
verilator --binary --timing --assert -j 2 --unroll-count 16 \
    -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --Mdir "$out" --top-module tb_bcache -o tb_bcache \
    tests/unit/bcache/tb_bcache.sv \
    rtl/xbar.v rtl/cret_stage.v rtl/bcache.v rtl/tag_match.v rtl/victim_select.v \
    rtl/sram_64x256.v rtl/sram_256x128.v \
    tb/macros/fakeram7_64x256.v tb/macros/fakeram_256x128.v > "$out/build.log"

for seed in ${SEEDS:-1 2 3 4 5 6 7 8}; do
    "$out/tb_bcache" +verilator+seed+$seed > "$out/run_$seed.log" 2>&1 || true
    if grep -q '^PASS' "$out/run_$seed.log"; then
        echo "seed $seed: PASS"
    else
        echo "seed $seed: FAIL (see $out/run_$seed.log)"
        exit 1
    fi
done
grep -E "^(lookups|fills|code)" "$out/run_1.log"

"$out/tb_bcache" +verilator+seed+1 +stale_hints 2>&1 | grep -v "^ERROR" > "$out/run_stale.log" || true
if grep -q 'Assertion failed in tb_bcache.u_bcache' "$out/run_stale.log"; then
    echo "stale hints: assertion fired as expected"
else
    echo "stale hints: assertion did not fire"
    exit 1
fi

# the directed phases must fail without forwarding of the pending tag word and with fills kept across a clear
for fault in no_forward keep_fills; do
    "$out/tb_bcache" +verilator+seed+1 +directed_only +$fault > "$out/run_$fault.log" 2>&1 || true
    if grep -q '^FAIL' "$out/run_$fault.log"; then
        echo "$fault: directed phases failed as expected ($(grep -c '^ERROR' "$out/run_$fault.log") errors)"
    else
        echo "$fault: directed phases did not fail"
        exit 1
    fi
done
