#!/bin/bash
# Flush both scan chains of a gate-level engine netlist: run.sh NETLIST [OUT]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath "$1")
out=$(realpath -m "${2:-$root/build/scan}")
lib=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
mkdir -p "$out"

# cell models from the Liberty functions; the clock gate has its own model
reads=""
for vt in LVT RVT SLVT; do
    for kind in AO INVBUF OA SIMPLE; do
        reads="$reads read_liberty -ignore_miss_func -ignore_buses $(ls $lib/asap7sc7p5t_${kind}_${vt}_TT_nldm_2*.lib.gz);"
    done
    reads="$reads read_liberty -ignore_miss_func -ignore_buses $lib/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib;"
done
yosys -q -p "$reads write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1

# the stitching splits the scan flops at the median, the west half first
flops=$(grep -c '^ *SDFH' "$netlist")
length0=$((flops / 2))
length1=$((flops - length0))

# a copy with one scan input stuck low, which the flush must catch
perl -pe 's/\.SI\([^)]*\)/++$n == 1000 ? ".SI(1\x27b0)" : $&/ge' "$netlist" > "$out/broken.v"

status=0
for design in final broken; do
    source=$netlist
    [ $design = broken ] && source=$out/broken.v
    verilator --binary --timing -j ${SCAN_JOBS:-2} -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
        --top-module scan_tb -Mdir "$out/obj_$design" -o scan_tb \
        "$root/tests/scan/scan_tb.sv" "$root/tests/scan/icg.v" "$out/cells.v" "$source" \
        "$root/tb/macros/fakeram_256x64.v" "$root/tb/macros/fakeram7_256x32.v" "$root/tb/macros/fakeram_256x128.v" \
        > "$out/build_$design.log" 2>&1 || { tail -20 "$out/build_$design.log"; exit 1; }
    "$out/obj_$design/scan_tb" +length0=$length0 +length1=$length1 > "$out/run_$design.log" 2>&1 || true
    result=$(grep -E "^(PASS|FAIL)" "$out/run_$design.log" | tail -1)
    echo "$design: ${result:-no verdict}"
    case $design in
        final) [[ $result == PASS* ]] || status=1 ;;
        broken) [[ $result == FAIL* ]] || { echo "broken chain was not caught"; status=1; } ;;
    esac
done
exit $status
