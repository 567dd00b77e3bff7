#!/bin/bash
# The bump-site check must pass the committed configuration against a table
# written from it, and fail it once one site in the table has moved.
set -u
cd "$(dirname "$0")/../.."
work=build/own_checks/tests
mkdir -p $work

# A table with the configuration's own sites
python3 - signoff/gconv_engine.toml > $work/bumps_same.csv <<'PY'
import sys, tomllib
sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]
print("net,layer,x_um,y_um")
for net in ("VDD", "VSS"):
    for layer, x, y in sources[net]:
        print(f"{net},{layer},{x:.3f},{y:.3f}")
PY
# The same with the first VSS site 1 um higher
awk -F, 'BEGIN { OFS = "," } $1 == "VSS" && !moved { $4 = sprintf("%.3f", $4 + 1.0); moved = 1 } { print }' \
    $work/bumps_same.csv > $work/bumps_moved.csv

result=0
if ! python3 scripts/bump_sources.py --check $work/bumps_same.csv signoff/gconv_engine.toml; then
    echo "FAIL the bump-site check rejects a matching table"
    result=1
fi
if python3 scripts/bump_sources.py --check $work/bumps_moved.csv signoff/gconv_engine.toml; then
    echo "FAIL the bump-site check passed a table with a moved site"
    result=1
fi
[ $result -eq 0 ] && echo "PASS the bump-site check rejects a table with one site moved"
exit $result
