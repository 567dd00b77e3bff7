#!/bin/bash
# Proves the scan-enable launch edges that the shift and capture constraints
# give the retiming register (formal/scan_enable_launch.sv), then shows that
# the proof fails on two broken copies of the divider: one that retimes on
# every test_clk edge, and one whose capture gates open at count 1.
set -u
cd "$(dirname "$0")/.."
root=$PWD
work=$root/build/formal
rm -rf "$work"
mkdir -p "$work"
status=0

prove() {
    local label=$1 expected=$2 sby=$3
    local log="$work/$label.log"
    (cd "$work" && timeout 600 sby -f "$sby") > "$log" 2>&1
    local verdict
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$log" | tail -n 1)
    if [ "$verdict" = "$expected" ]; then
        echo "ok   $label: $verdict as expected"
    else
        echo "FAIL $label: ${verdict:-no verdict} where $expected was expected (see $log)"
        status=1
    fi
}

# The proof on the design
sed -e "s#^\.\./rtl/#$root/rtl/#" -e "s#^scan_enable_launch.sv#$root/formal/scan_enable_launch.sv#" \
    formal/scan_enable_launch.sby > "$work/design.sby"
prove design PASS "$work/design.sby"

# Broken copies
mutate() {
    local label=$1 expression=$2
    mkdir -p "$work/src_$label"
    sed "$expression" rtl/scan_clock_divider.sv > "$work/src_$label/scan_clock_divider.sv"
    if cmp -s rtl/scan_clock_divider.sv "$work/src_$label/scan_clock_divider.sv"; then
        echo "FAIL $label: the mutation did not apply"
        status=1
        return
    fi
    sed -e "s#^\.\./rtl/scan_clock_divider.sv#$work/src_$label/scan_clock_divider.sv#" -e "s#^\.\./rtl/#$root/rtl/#" \
        -e "s#^scan_enable_launch.sv#$root/formal/scan_enable_launch.sv#" \
        formal/scan_enable_launch.sby > "$work/$label.sby"
    prove "$label" FAIL "$work/$label.sby"
}
mutate retime_every_edge 's/if (phase_count == 2.d3) begin/if (1'"'"'b1) begin/'
mutate capture_at_count_1 's/: (phase_count == 2.d0);/: (phase_count == 2'"'"'d1);/'

if [ $status -eq 0 ]; then
    echo "PASS scan-enable launch proof, and it fails on both broken dividers"
else
    echo "FAIL scan-enable launch proof"
fi
exit $status
