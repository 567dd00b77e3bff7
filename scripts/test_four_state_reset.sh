#!/usr/bin/env bash
# The four-state check must catch a control register without its reset, at both levels.
set -uo pipefail

cd "$(dirname "$0")/.."
build=${OWN_SIM_BUILD:-build/own_sim}
bad=$build/bad_rtl
status=0

# RTL copy with two resets removed
rm -rf "$bad"
mkdir -p "$bad"
cp rtl/*.sv "$bad"/
sed -i '0,/layer_done <= 1.b1;/{/layer_done <= 1.b1;/d}' "$bad/bank_sequencer.sv"
sed -i '0,/ready <= 1.b0;/{/ready <= 1.b0;/d}' "$bad/tile_in_port.sv"
if cmp -s rtl/bank_sequencer.sv "$bad/bank_sequencer.sv" || cmp -s rtl/tile_in_port.sv "$bad/tile_in_port.sv"; then
    echo "test four-state: FAIL, the reset lines to remove were not found"
    exit 1
fi

# Each level must fail and name the output
expect_unknown() {
    local level=$1 output=$2 log
    log=$(scripts/four_state_reset.sh "$level" rtl "$bad" 2>&1)
    echo "$log"
    if echo "$log" | grep -q "^four-state $level rtl: FAIL" && echo "$log" | grep -q "^FOUR_STATE X $output "; then
        echo "test four-state $level: PASS, $output reported unknown"
    else
        echo "test four-state $level: FAIL, $output without reset was not reported"
        status=1
    fi
}

expect_unknown group_bank layer_done
expect_unknown gconv_engine tile_in_ready
exit $status
