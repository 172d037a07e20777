#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
STA=${STA:-sta}
OPENROAD=${OPENROAD:-openroad}
out=${FLAT_OUT:-build/flat}
engine=${FLAT_ENGINE:-build/engine/results/6_final.v}
cluster=${FLAT_CLUSTER:-build/cluster/results/6_final.v}
engine_spef=${FLAT_ENGINE_SPEF:-build/signoff/spgemm_engine/parasitics/CORNER.spef}
cluster_spef=${FLAT_CLUSTER_SPEF:-build/signoff/spgemm_cluster/parasitics/CORNER.spef}
clocks=${FLAT_CLOCKS:-propagated}
jobs=${FLAT_JOBS:-2}
limit=${FLAT_TIMEOUT:-3600}
start=$SECONDS

fail() {
    echo "flat timing: $*" >&2
    exit 1
}

mkdir -p "$out"
rm -rf "$out/derived" "$out"/*.slow "$out"/*.fast "$out"/*.slow.log "$out"/*.fast.log

# standard cells of a corner, as the platform lists them for the engine's threshold voltages
cell_libs() {
    make -s --no-print-directory -f - PROJECT_ROOT="$root" FLOW_HOME="$FLOW_HOME" libs <<EOF
include flow/engine/config.mk
PLATFORM_DIR = \$(FLOW_HOME)/platforms/asap7
include \$(PLATFORM_DIR)/config.mk
libs: ; @echo \$($1_NLDM_LIB_FILES)
EOF
}

# SRAM views: the sign-off configuration's where it names one, else the kit's typical view
sram_libs() {
    python3 - "$1" "$FLOW_HOME/platforms/asap7/lib/NLDM" <<'EOF'
import sys, tomllib
corner, kit = sys.argv[1:]
with open("signoff/spgemm_cluster.toml", "rb") as config:
    macros = {macro["name"]: macro for macro in tomllib.load(config)["macro"]}
for name in ["fakeram_256x64", "fakeram7_256x32", "fakeram_256x128", "fakeram7_64x256"]:
    lib = macros.get(name, {}).get("lib", f"{kit}/{name}.lib")
    print(lib[corner] if isinstance(lib, dict) else lib)
EOF
}

# modes and their constraints, as sign-off reads them at the top
mode_sdc() {
    python3 - "$1" <<'EOF'
import sys, tomllib
with open("signoff/spgemm_cluster.toml", "rb") as config:
    modes = tomllib.load(config)["mode"]
if sys.argv[1]:
    print(" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[1])))
else:
    print(" ".join(mode["name"] for mode in modes))
EOF
}

modes=${FLAT_MODES:-$(mode_sdc "")}
[ -n "$modes" ] || fail "no modes in signoff/spgemm_cluster.toml"

slow_cells=$(cell_libs WC)
fast_cells=$(cell_libs BC)
[ -n "$slow_cells" ] && [ -n "$fast_cells" ] || fail "no Liberty list from $FLOW_HOME/platforms/asap7/config.mk"
slow_libs="$slow_cells $(sram_libs slow)"
fast_libs="$fast_cells $(sram_libs fast)"

# a level given as a database is written out as a netlist, with parasitics estimated from placement on request
derive() {
    local level=$1 odb=$2 spef=$3
    [ -f "$odb" ] || fail "missing input: $odb"
    mkdir -p "$out/derived"
    cat >"$out/derived/$level.tcl" <<'EOF'
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|CORE_FEEDTHROUGH|ENDCAP.*|COVER.*|RING|PAD_SPACER)$} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
if {$::env(SPEF) ne "none"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(SPEF)
}
EOF
    LIBS="$slow_libs" ODB="$odb" NETLIST="$out/derived/$level.v" SPEF="$spef" FLOW_HOME="$FLOW_HOME" \
        timeout "$limit" "$OPENROAD" -no_init -no_splash -threads 1 -exit "$out/derived/$level.tcl" \
        >"$out/derived/$level.log" 2>&1 || fail "writing $level from $odb failed, see $out/derived/$level.log"
}

estimate=0
for level in engine cluster; do
    eval "netlist=\$$level spef=\$${level}_spef"
    case "$netlist" in
    *.odb)
        if [ "$spef" = estimate ]; then
            derive "$level" "$netlist" "$out/derived/$level.spef"
            eval "${level}_spef=$out/derived/$level.spef"
            estimate=1
        else
            derive "$level" "$netlist" none
        fi
        eval "$level=$out/derived/$level.v"
        ;;
    *)
        [ "$spef" != estimate ] || fail "parasitics can only be estimated from a database, not $netlist"
        ;;
    esac
done

session() {
    local mode=$1 corner=$2 libs spef_corner
    if [ "$corner" = slow ]; then libs=$slow_libs; spef_corner=SS; else libs=$fast_libs; spef_corner=FF; fi
    FLAT_MODE=$mode FLAT_SDC="$(mode_sdc "$mode")" FLAT_CORNER=$corner FLAT_CLOCKS=$clocks FLAT_LIBS="$libs" FLAT_OUT="$out/$mode.$corner" \
        FLAT_ENGINE_NETLIST="$engine" FLAT_CLUSTER_NETLIST="$cluster" \
        FLAT_ENGINE_SPEF="${engine_spef//CORNER/$spef_corner}" FLAT_CLUSTER_SPEF="${cluster_spef//CORNER/$spef_corner}" \
        timeout "$limit" "$STA" -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
        >"$out/$mode.$corner.log" 2>&1
}

# one sta session for each mode and corner
for corner in slow fast; do
    for mode in $modes; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n || true; done
        session "$mode" "$corner" &
    done
done
wait || true

status=0
printf '%-11s %-5s %-6s %9s %10s %8s %9s %8s %-10s %s\n' mode corner check wns_ns tns_ns failing in_engine untimed parasitics clocks
for corner in slow fast; do
    for mode in $modes; do
        result=$out/$mode.$corner/result.tsv
        if [ -f "$result" ] && grep -q '^result:' "$out/$mode.$corner.log"; then
            read -r m c check wns tns failing engines untimed parasitics clocks <"$result"
            printf '%-11s %-5s %-6s %9s %10s %8s %9s %8s %-10s %s\n' "$m" "$c" "$check" "$wns" "$tns" "$failing" "$engines" "$untimed" "$parasitics" "$clocks"
            case "$wns" in -*) status=1 ;; esac
            [ "$untimed" = 0 ] || status=1
        else
            printf '%-11s %-5s %s\n' "$mode" "$corner" "ERROR: $(grep -m1 '^Error' "$out/$mode.$corner.log" || echo "no result, see $out/$mode.$corner.log")"
            status=1
        fi
    done
done
[ "$estimate" = 0 ] || echo "parasitics estimated from placement, not extracted"
[ "$clocks" = propagated ] || echo "clocks ideal: no tree is timed"
echo "paths and logs in $out, $((SECONDS - start)) s"
exit $status
