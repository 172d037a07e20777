#!/bin/sh
# dispatcher unit test: verilator, two threads
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/dispatcher/unit}
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module dispatcher_tb -Mdir "$out" \
    "$here/dispatcher_tb.sv" \
    "$root/rtl/dispatcher.v" "$root/rtl/lookahead.v" \
    "$root/rtl/sram_256x64.v" "$root/rtl/sync_2ff.v" "$root/tb/macros/fakeram_256x64.v" \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
# seed 12 fails a job between the two reads of a straddling B pointer pair
for seed in ${SEED:-1 12}; do
    "$out/Vdispatcher_tb" +verilator+seed+$seed | tee "$out/run.log"
    grep -q '^PASS' "$out/run.log"
done

# B rows longer than the task's length field
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module dispatcher_brow_tb -Mdir "$out/brow" \
    "$here/dispatcher_brow_tb.sv" \
    "$root/rtl/dispatcher.v" "$root/rtl/lookahead.v" \
    "$root/rtl/sram_256x64.v" "$root/rtl/sync_2ff.v" "$root/tb/macros/fakeram_256x64.v" \
    > "$out/brow.log" 2>&1 || { cat "$out/brow.log"; exit 1; }
"$out/brow/Vdispatcher_brow_tb" | tee "$out/brow_run.log"
grep -q '^PASS' "$out/brow_run.log"
