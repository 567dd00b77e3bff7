#!/bin/bash
# The ECO stage's marker count must pass an empty router report and stop on
# one with a marker, or with no report at all.
set -u
cd "$(dirname "$0")/../.."
work=build/own_checks/tests
mkdir -p $work
: > $work/route_clean.rpt
cat > $work/route_marker.rpt <<'RPT'
violation type: Short
	srcs: net:VDD net:clock_net
	bbox = (1.0000, 2.0000) - (1.0360, 2.0180) on Layer M2
RPT
rm -f $work/route_missing.rpt

result=0
count() {
    echo "source flow/eco_slew.tcl; puts [eco_route_markers $1]" > $work/route_count.tcl
    tclsh $work/route_count.tcl
}
[ "$(count $work/route_clean.rpt)" = 0 ] || { echo "FAIL an empty report did not count 0"; result=1; }
[ "$(count $work/route_marker.rpt)" = 1 ] || { echo "FAIL a report with one marker did not count 1"; result=1; }
if count $work/route_missing.rpt >/dev/null 2>&1; then
    echo "FAIL a missing report was counted"
    result=1
fi
[ $result -eq 0 ] && echo "PASS the ECO stage counts the router's markers and stops without a report"
exit $result
