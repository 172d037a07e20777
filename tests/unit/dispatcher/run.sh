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
"$out/Vdispatcher_tb" +verilator+seed+${SEED:-1} | tee "$out/run.log"
grep -q '^PASS' "$out/run.log"
