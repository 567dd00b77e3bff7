#!/bin/bash
# Flat timing must fail when the partitions' parasitics are missing from their SPEF
set -u
cd "$(dirname "$0")/../.."
work=build/own_checks/tests
mkdir -p $work
threads=${THREADS:-2}
export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
source scripts/tests/flat_inputs.sh

# The partition SPEF cut after its first net, so every other net loses its parasitics
awk '{ print } /^\*END/ { exit }' $PARTITION_SPEF > $work/flat_timing_partition.spef
export PARTITION_SPEF=$work/flat_timing_partition.spef

output=$(MODE=func CORNER=fast REPORT_DIR=$work sta -no_init -exit -threads "$threads" scripts/flat_timing.tcl 2>&1)
status=$?
echo "$output" | grep -E "^(PASS|FAIL)"
if [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL flat timing func fast: .*loaded drivers without parasitics"; then
    echo "PASS flat timing rejects partitions without parasitics"
    exit 0
fi
echo "$output" | grep -v "^\(PASS\|FAIL\)" | tail -n 5
echo "FAIL flat timing passed partitions without parasitics (exit $status)"
exit 1
