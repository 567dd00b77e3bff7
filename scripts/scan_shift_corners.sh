#!/usr/bin/env bash
# Scan shift simulation of both levels with SDF at SS and FF
set -uo pipefail

cd "$(dirname "$0")/.."
source=${SCAN_SOURCE:-build}
build=${SCAN_SIM_BUILD:-build/own_sim}
corners=${SCAN_CORNERS:-ss ff}
levels=${SCAN_LEVELS:-group_bank gconv_engine}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

# SDF of each final database, written again when the database is newer
for level in group_bank gconv_engine; do
    sdf=$build/sdf/$level
    if [ ! -s "$sdf/ss.sdf" ] || [ ! -s "$sdf/ff.sdf" ] || [ "$source/$level/final.odb" -nt "$sdf/ss.sdf" ]; then
        mkdir -p "$sdf"
        views=""
        [ "$level" = gconv_engine ] && views=$source/group_bank/views
        if ! SCAN_SDF_DB=$source/$level/final.odb SCAN_SDF_DIR=$sdf SCAN_SDF_VIEWS=$views \
            openroad -no_init -no_splash -threads 2 -exit scripts/scan_sdf.tcl > "$sdf/sdf.log" 2>&1; then
            echo "scan shift: FAIL, no SDF for $level (log $sdf/sdf.log)"
            exit 1
        fi
    fi
done

status=0
for corner in $corners; do
    for level in $levels; do
        partition=()
        if [ "$level" = gconv_engine ]; then
            partition=(--partition-netlist "$source/group_bank/final.v"
                       --partition-chains "$source/group_bank/reports/scan_chains.txt"
                       --partition-sdf "$build/sdf/group_bank/$corner.sdf")
        fi
        python3 scripts/scan_shift_sim.py "$level" --build "$build" --corner "$corner" \
            --netlist "$source/$level/final.v" --chains "$source/$level/reports/scan_chains.txt" \
            --sdf "$build/sdf/$level/$corner.sdf" "${partition[@]}" || status=1
    done
done
exit $status
