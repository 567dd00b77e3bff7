#!/bin/bash
# The floorplan check must fail on the real placed partition when a target is wrong
set -u
cd "$(dirname "$0")/.."

# Bank A's orientation changed from MY to R0
targets=$(mktemp --suffix=.json)
trap 'rm -f "$targets"' EXIT
python3 - flow/group_bank/floorplan_targets.json "$targets" <<'PYTHON'
import json
import sys

targets = json.load(open(sys.argv[1]))
for instance in targets["instances"]:
    if instance["name"] == "*bank_a*":
        instance["orientation"] = "R0"
json.dump(targets, open(sys.argv[2], "w"), indent=2)
PYTHON

output=$(openroad -no_init -no_splash -exit -threads "${THREADS:-4}" -python scripts/check_floorplan.py group_bank "$targets" 2>&1)
status=$?
echo "$output" | grep "FAIL"
if [ "$status" -ne 0 ] && echo "$output" | grep -q "FAIL .*bank_a.* placed MY, expected R0"; then
    echo "PASS the check rejects bank A placed MY against a target of R0"
    exit 0
fi
echo "FAIL the check did not reject the wrong orientation (exit $status)"
exit 1
