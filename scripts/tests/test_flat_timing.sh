#!/bin/bash
# Flat timing must fail when the partitions' parasitics are missing from their
# SPEF, and when a pin is over its slew limit
set -u
cd "$(dirname "$0")/../.."
work=build/own_checks/tests
mkdir -p $work
threads=${THREADS:-2}
export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
source scripts/tests/flat_inputs.sh
full_spef=$PARTITION_SPEF
status_all=0

# Runs flat timing in func at FF with the environment given, and expects it
# to fail with a line that matches the pattern: fault, pattern, environment
expect_failure() {
    local fault=$1 pattern=$2
    shift 2
    local output status
    output=$(env "$@" MODE=func CORNER=fast REPORT_DIR=$work \
        sta -no_init -exit -threads "$threads" scripts/flat_timing.tcl 2>&1)
    status=$?
    echo "$output" | grep -E "^(PASS|FAIL)"
    if [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL flat timing func fast: .*$pattern"; then
        echo "PASS flat timing rejects $fault"
    else
        echo "$output" | grep -v "^\(PASS\|FAIL\)" | tail -n 5
        echo "FAIL flat timing passed $fault (exit $status)"
        status_all=1
    fi
}

# The partition SPEF cut after its first net, so every other net loses its parasitics
awk '{ print } /^\*END/ { exit }' $full_spef > $work/flat_timing_partition.spef
expect_failure "partitions without parasitics" "loaded drivers without parasitics" \
    PARTITION_SPEF=$work/flat_timing_partition.spef

# Full parasitics, and a slew limit of 20 ps, which most driven pins break
expect_failure "pins over a slew limit of 20 ps" "slew, [0-9]* pins over their slew limit ([0-9]* inside partitions)" \
    PARTITION_SPEF=$full_spef FLAT_SLEW_LIMIT=20
exit $status_all
