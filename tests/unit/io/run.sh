#!/bin/sh
# usage: tests/unit/io/run.sh [apb_regs axi_master desc_port wb_collector wb_stress]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/io/unit"
mkdir -p "$out"
units=${*:-"apb_regs axi_master desc_port wb_collector wb_stress"}
status=0
for unit in $units; do
    verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "${unit}_tb" -Mdir "$out/$unit" -o sim \
        -y "$root/rtl" $(ls "$here/${unit}_tb".*v) > "$out/$unit.build.log" 2>&1 \
        || { echo "FAIL $unit: build, see $out/$unit.build.log"; status=1; continue; }
    "$out/$unit/sim" | tee "$out/$unit.log" | tail -n 20
    grep -q "^PASS" "$out/$unit.log" || status=1
done
exit $status
