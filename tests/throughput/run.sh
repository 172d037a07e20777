#!/bin/sh
# the sustained rate of the top-level bench's workload at three read
# latencies, and of workloads whose A rows hold one to seven entries at 1-
# and 20-cycle reads (rate3 to rate5, rate2_repeat and the _random cases time
# one job of 1,000 rows, the _short cases four jobs of 42); each must reach
# 1,800 products per 1,000 cycles (Specification, section Throughput)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/throughput}
mkdir -p "$out"
cd "$root"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/spgemm_cluster.json'))['files']))")
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module spgemm_cluster_tb -Mdir "$out/obj" -o bench \
    tb/macros/*.v $files tb/spgemm_cluster_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

status=0
runs="+latency=1 +latency=10 +latency=20"
for name in rate3 rate4 rate5 rate3_short rate4_short rate5_short rate6 rate7 rate2_repeat \
        rate1_random rate2_random; do
    runs="$runs +case=$name,+latency=1 +case=$name,+latency=20"
done

for run in $runs; do
    args=$(echo "$run" | tr ',' ' ')
    log="$out/run_$(echo "$args" | tr -c 'a-z0-9\n' '_').log"
    "$out/obj/bench" +test=workload $args +period_ns=1.111 > "$log" 2>&1 || true
    rate=$(sed -n 's/^FIGURE products_per_kcycle //p' "$log")
    if [ -z "$rate" ]; then
        echo "workload $args: no rate printed"; status=1
    elif [ "$rate" -lt 1800 ]; then
        echo "workload $args: $rate products per 1000 cycles, FAIL"; status=1
    else
        echo "workload $args: $rate products per 1000 cycles"
    fi
    grep -q "^BENCH PASS" "$log" || { [ -n "$rate" ] && [ "$rate" -lt 1800 ] || { echo "workload $args: bench did not pass"; status=1; }; }
done
exit $status
