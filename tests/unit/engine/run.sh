#!/bin/sh
# Build and run the engine testbench for each accepted run length: a mixed run
# with misses, a fill error and overflows, the same with a reset in mid-traffic,
# a run whose B rows reach far past the slice ranges, so that a lookup past a
# row's stop shows, a run with B resident that reports the product rate, and
# one slice that overflows while a column waits to re-probe, whose report must
# still count that column.
# The bfetch bench frees each slice as soon as its mark leaves, so a stale
# overflow flag would skip the next slice of the same parity.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/engine}
mkdir -p "$out"
status=0
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-BLKSEQ \
    --top-module bfetch_tb -Mdir "$out/obj_bfetch" -o bfetch_tb \
    "$root/tests/unit/engine/bfetch_tb.sv" "$root/rtl/bfetch.v" \
    > "$out/build_bfetch.log" 2>&1 || { tail -20 "$out/build_bfetch.log"; exit 1; }
for args in "+seed=1" "+seed=2 +slices=300" "+early=0"; do
    log="$out/run_bfetch_$(echo "$args" | tr -c 'a-z0-9\n' '_').log"
    "$out/obj_bfetch/bfetch_tb" $args > "$log"
    grep "^bfetch_tb\|^PASS\|^FAIL\|^ERROR" "$log" | tail -3
    grep -q "^PASS" "$log" || status=1
done
for run in ${RUN_LENS:-8 16 32}; do
    verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-BLKSEQ \
        -GRUN_LEN=$run --top-module engine_tb -Mdir "$out/obj_$run" -o engine_tb \
        "$root/tests/unit/engine/engine_tb.sv" \
        "$root/rtl/spgemm_engine.v" "$root/rtl/task_queue.v" "$root/rtl/bfetch.v" "$root/rtl/sorter.v" \
        "$root/rtl/fp64_mul.v" "$root/rtl/fp64_add.v" "$root/rtl/hash_accum.v" \
        "$root/rtl/sram_256x128.v" "$root/rtl/sram_256x64.v" "$root/rtl/sram_256x32.v" \
        "$root/tb/macros/fakeram_256x128.v" "$root/tb/macros/fakeram_256x64.v" "$root/tb/macros/fakeram7_256x32.v" \
        > "$out/build_$run.log" 2>&1 || { tail -20 "$out/build_$run.log"; exit 1; }
    for args in "+seed=1" "+seed=2 +capacity=400 +reset_at=20000" "+seed=1 +ncols=100" "+perf=1 +slices=200" "+reprobe=1"; do
        log="$out/run_${run}_$(echo "$args" | tr -c 'a-z0-9\n' '_').log"
        "$out/obj_$run/engine_tb" $args > "$log"
        grep "^engine_tb\|^PASS\|^FAIL\|^ERROR" "$log"
        grep -q "^PASS" "$log" || status=1
    done
done
# colliding columns across the two parities: the next slice's products while a re-probe of
# the closing slice is in flight, and random slices over 4,000 columns
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-BLKSEQ \
    -GRUN_LEN=16 --top-module engine_collide_tb -Mdir "$out/obj_collide" -o engine_collide_tb \
    "$root/tests/unit/engine/engine_collide_tb.sv" \
    "$root/rtl/spgemm_engine.v" "$root/rtl/task_queue.v" "$root/rtl/bfetch.v" "$root/rtl/sorter.v" \
    "$root/rtl/fp64_mul.v" "$root/rtl/fp64_add.v" "$root/rtl/hash_accum.v" \
    "$root/rtl/sram_256x128.v" "$root/rtl/sram_256x64.v" "$root/rtl/sram_256x32.v" \
    "$root/tb/macros/fakeram_256x128.v" "$root/tb/macros/fakeram_256x64.v" "$root/tb/macros/fakeram7_256x32.v" \
    > "$out/build_collide.log" 2>&1 || { tail -20 "$out/build_collide.log"; exit 1; }
for args in "+cross +lead=8" "+collide=1 +ncols=4000 +capacity=100000 +seed=1 +slices=400"; do
    log="$out/run_collide_$(echo "$args" | tr -c 'a-z0-9\n' '_').log"
    "$out/obj_collide/engine_collide_tb" $args > "$log"
    grep "^engine_collide_tb\|^PASS\|^FAIL\|^ERROR" "$log"
    grep -q "^PASS" "$log" || status=1
done
exit $status
