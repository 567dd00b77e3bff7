#!/bin/bash
# The scan-enable check must fail when one scan flop's SE is cut off the enable network
set -u
cd "$(dirname "$0")/../.."
work=build/own_checks/tests
mkdir -p $work
threads=${THREADS:-2}
export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
source scripts/tests/flat_inputs.sh

# The first scan flop's SE tied high in a copy of the top netlist
sed '0,/\.SE([^)]*)/s//.SE(1'"'"'b1)/' $TOP_NETLIST > $work/scan_enable_top.v
export TOP_NETLIST=$work/scan_enable_top.v

# At the fast corner only hold is judged, so the cut pin is the one planted fault
output=$(CORNER=fast sta -no_init -exit -threads "$threads" scripts/check_scan_enable.tcl 2>&1)
status=$?
echo "$output" | grep -E "^(PASS|FAIL)"
if [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL scan enable fast: .*1 SE pins not reached"; then
    echo "PASS the scan-enable check rejects an SE pin off the enable network"
    exit 0
fi
echo "$output" | grep -v "^\(PASS\|FAIL\)" | tail -n 5
echo "FAIL the scan-enable check missed the SE pin off the enable network (exit $status)"
exit 1
