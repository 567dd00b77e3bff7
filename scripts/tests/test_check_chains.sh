#!/bin/bash
# The chain check must pass a cleanly stitched partition and fail it with one flop left off a chain
set -u
cd "$(dirname "$0")/../.."
work=build/own_checks/tests
mkdir -p $work
threads=${THREADS:-2}

# Both copies come from the partition before stitching, so the flow's own
# stitching plays no part.
result=0
for leave_out in 0 1; do
    IN_DB=build/group_bank/6_place.odb OUT_DB=$work/chains_$leave_out.odb LEAVE_OUT=$leave_out \
        openroad -no_init -no_splash -exit -threads "$threads" scripts/tests/stitch_chains.tcl > $work/stitch_$leave_out.log 2>&1 \
        || { tail $work/stitch_$leave_out.log; exit 1; }
    output=$(openroad -no_init -no_splash -exit -threads "$threads" -python scripts/check_chains.py group_bank $work/chains_$leave_out.odb 2>&1)
    status=$?
    echo "$output" | grep -E "^(PASS|FAIL)"
    if [ $leave_out -eq 0 ] && [ $status -ne 0 ]; then
        echo "FAIL the chain check rejects a clean stitch"
        result=1
    fi
    if [ $leave_out -eq 1 ] && ! { [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL .*1 scan flops off the chains"; }; then
        echo "FAIL the chain check passed a chain with a flop left off (exit $status)"
        result=1
    fi
done
[ $result -eq 0 ] && echo "PASS the chain check rejects a chain with a flop left off"
exit $result
