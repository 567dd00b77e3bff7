#!/bin/bash
# Runs the CI steps in order, keeps going after a failure, and ends with the
# count line. Each step's log goes to build/ci/STEP.log.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 30 "build/ci/$name.log"
    fi
}

verdict() {
    # signoff's last line must be PARTIAL, OPEN or PASS
    "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step model_selftest python3 model/test_model.py
step cases_current make cases-check
step signoff_group_bank_function verdict signoff run signoff/group_bank.toml --only lock,design,bench
step signoff_gconv_engine_function verdict signoff run signoff/gconv_engine.toml --only lock,design,bench,mutants
step flow_group_bank_place make group_bank-place
step early_group_bank verdict signoff run signoff/group_bank.toml --early build/group_bank/6_place.odb
step flow_gconv_engine_synth make gconv_engine-synth
step early_gconv_engine verdict signoff run signoff/gconv_engine.toml --early build/gconv_engine/1_synth.v
step floorplan_group_bank make check-floorplan-group_bank
step floorplan_check_fails_on_bad_input bash scripts/test_check_floorplan.sh

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
