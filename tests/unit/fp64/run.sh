#!/bin/sh
# extra arguments go to the simulation, for example +add=FILE +mul=FILE
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/fp64}
mkdir -p "$work"
cd "$root"
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_fp64 -Mdir "$work/obj" \
    tests/unit/fp64/tb_fp64.v rtl/fp64_add.v rtl/fp64_mul.v > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }
"$work/obj/Vtb_fp64" "$@" | tee "$work/run.log"
grep -q "^2 passed, 0 failed" "$work/run.log"
