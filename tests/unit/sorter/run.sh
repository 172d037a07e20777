#!/bin/sh
# Build and run the sorter testbench for each accepted run length.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/sorter}
mkdir -p "$out"
status=0
for run in 8 16 32; do
    verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
        -GRUN_LEN=$run --top-module sorter_tb -Mdir "$out/obj_$run" -o sorter_tb \
        "$root/tests/unit/sorter/sorter_tb.sv" "$root/rtl/sorter.v" \
        "$root/rtl/sram_256x128.v" "$root/tb/macros/fakeram_256x128.v" > "$out/build_$run.log" 2>&1 || { tail -20 "$out/build_$run.log"; exit 1; }
    "$out/obj_$run/sorter_tb" "$@" | tee "$out/run_$run.log"
    grep -q "^PASS" "$out/run_$run.log" || status=1
done
exit $status
