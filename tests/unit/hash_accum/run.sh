#!/bin/sh
# extra arguments go to the simulation, for example +seed=7
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/hash_accum}
mkdir -p "$work"
cd "$root"
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_hash_accum -Mdir "$work/obj" \
    tests/unit/hash_accum/tb_hash_accum.v rtl/hash_accum.v rtl/fp64_add.v \
    rtl/sram_256x64.v rtl/sram_256x32.v tb/macros/fakeram_256x64.v tb/macros/fakeram7_256x32.v \
    > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }
"$work/obj/Vtb_hash_accum" "$@" | tee "$work/run.log"
grep -q "^1 passed, 0 failed" "$work/run.log"
