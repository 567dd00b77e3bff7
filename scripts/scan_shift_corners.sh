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

# The corners run side by side, each in a work area of its own, since the
# top takes about an hour a corner (run record 10). Each corner's output is
# kept in its own log and printed when all have ended.
pids=()
for corner in $corners; do
    (
        corner_status=0
        for level in $levels; do
            partition=()
            if [ "$level" = gconv_engine ]; then
                partition=(--partition-netlist "$source/group_bank/final.v"
                           --partition-chains "$source/group_bank/reports/scan_chains.txt"
                           --partition-sdf "$build/sdf/group_bank/$corner.sdf")
            fi
            python3 scripts/scan_shift_sim.py "$level" --build "$build/$corner" --corner "$corner" \
                --netlist "$source/$level/final.v" --chains "$source/$level/reports/scan_chains.txt" \
                --sdf "$build/sdf/$level/$corner.sdf" "${partition[@]}" || corner_status=1
        done
        exit $corner_status
    ) > "$build/scan_$corner.log" 2>&1 &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
for corner in $corners; do
    cat "$build/scan_$corner.log"
done
exit $status
