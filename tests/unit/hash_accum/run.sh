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

# products of the next slice while a re-probe of the closing slice is in flight, and random
# slices over colliding columns with three slices ahead and ready timed as in the engine
verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_hash_accum_collide -Mdir "$work/obj_collide" \
    tests/unit/hash_accum/tb_hash_accum_collide.v rtl/hash_accum.v rtl/fp64_add.v \
    rtl/sram_256x64.v rtl/sram_256x32.v tb/macros/fakeram_256x64.v tb/macros/fakeram7_256x32.v \
    > "$work/build_collide.log" 2>&1 || { cat "$work/build_collide.log"; exit 1; }
for args in "+cross" "+collide +ahead=3 +seed=1 +ready_delay=2"; do
    log="$work/run_collide_$(echo "$args" | tr -c 'a-z0-9\n' '_').log"
    "$work/obj_collide/Vtb_hash_accum_collide" $args > "$log"
    tail -1 "$log"
    grep -q "^1 passed, 0 failed" "$log"
done
