#!/bin/bash
# CI steps in two lanes that run side by side: the function checks, and the
# flow with its early sign-off and floorplan checks. Every step runs even when
# an earlier one failed, and the run ends with the count line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" > "build/ci/$name.result"
    else
        echo "FAIL $name ($((SECONDS - start)) s)" > "build/ci/$name.result"
    fi
    cat "build/ci/$name.result"
}

# signoff's last line must be PASS, OPEN or PARTIAL. Each call keeps its
# output in a file of its own: the two lanes run in subshells that share $$,
# and a file named by it was written by two sign-off runs at once.
verdict() {
    local log status
    log=$(mktemp build/ci/verdict.XXXXXX)
    "$@" > "$log"
    status=$?
    cat "$log"
    if [ "$status" -ne 0 ]; then
        echo "signoff exited with $status"
    fi
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
    status=$?
    rm -f "$log"
    return $status
}

function_lane() {
    step model_selftest python3 model/test_model.py
    step cases_current make cases-check
    step proof_scan_enable_launch make proof-scan-enable
    step signoff_group_bank_function verdict signoff run signoff/group_bank.toml --only lock,design,bench -j 4 --out build/signoff/ci_group_bank
    step signoff_gconv_engine_function verdict signoff run signoff/gconv_engine.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_gconv_engine
}

flow_lane() {
    step flow_group_bank_place make group_bank-views THREADS=4
    step early_group_bank verdict signoff run signoff/group_bank.toml --early build/group_bank/6_place.odb -j 4
    step floorplan_group_bank make check-floorplan-group_bank
    step floorplan_check_fails_on_bad_input bash scripts/test_check_floorplan.sh
    step flow_gconv_engine_synth make gconv_engine-synth THREADS=4
    step early_gconv_engine verdict signoff run signoff/gconv_engine.toml --early build/gconv_engine/1_synth.v -j 4
}

function_lane &
flow_lane &
wait

cat build/ci/*.result | sort -k2
passed=$(grep -l '^PASS' build/ci/*.result | wc -l)
failed=$(grep -l '^FAIL' build/ci/*.result | wc -l)
for result in $(grep -l '^FAIL' build/ci/*.result); do
    name=$(basename "$result" .result)
    echo "--- $name"
    tail -n 30 "build/ci/$name.log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
