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

# The partition SPEF cut after its first net, so every other net loses its parasitics
awk '{ print } /^\*END/ { exit }' $full_spef > $work/flat_timing_partition.spef
output=$(PARTITION_SPEF=$work/flat_timing_partition.spef MODE=func CORNER=fast REPORT_DIR=$work \
    sta -no_init -exit -threads "$threads" scripts/flat_timing.tcl 2>&1)
status=$?
echo "$output" | grep -E "^(PASS|FAIL)"
if [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL flat timing func fast: .*loaded drivers without parasitics"; then
    echo "PASS flat timing rejects partitions without parasitics"
else
    echo "$output" | grep -v "^\(PASS\|FAIL\)" | tail -n 5
    echo "FAIL flat timing passed partitions without parasitics (exit $status)"
    status_all=1
fi

# Full parasitics, and a slew limit of 20 ps, which most driven pins break
output=$(PARTITION_SPEF=$full_spef FLAT_SLEW_LIMIT=20 MODE=func CORNER=fast REPORT_DIR=$work \
    sta -no_init -exit -threads "$threads" scripts/flat_timing.tcl 2>&1)
status=$?
echo "$output" | grep -E "^(PASS|FAIL)"
if [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL flat timing func fast: .*slew, [0-9]* pins over their slew limit ([0-9]* inside partitions)"; then
    echo "PASS flat timing rejects pins over their slew limit"
else
    echo "$output" | grep -v "^\(PASS\|FAIL\)" | tail -n 5
    echo "FAIL flat timing passed pins over a slew limit of 20 ps (exit $status)"
    status_all=1
fi
exit $status_all
