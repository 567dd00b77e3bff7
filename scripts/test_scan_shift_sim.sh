#!/usr/bin/env bash
# The scan shift simulation must fail on a broken chain and say which chain and where.
# A copy of the partition netlist gets two SI connections swapped between chains 1 and 2,
# and one flop of chain 3 its SI tied low.
set -uo pipefail

cd "$(dirname "$0")/.."
build=${OWN_SIM_BUILD:-build/own_sim}
chains=build/group_bank/reports/scan_chains.txt
bad=$build/scan/bad_group_bank.v

netlist=$(python3 scripts/scan_shift_sim.py group_bank --prepare-only | sed -n 's/^netlist: \([^ ]*\).*/\1/p')
if [ ! -s "$netlist" ] || [ ! -s "$chains" ]; then
    echo "test scan shift: FAIL, no partition netlist or chain list to break"
    exit 1
fi

# Broken copy
python3 - "$netlist" "$chains" "$bad" <<'EOF'
import re
import sys

netlist, chain_list, bad = sys.argv[1:]
members = {}
for line in open(chain_list):
    chain, position, name = line.split()[:3]
    members[(int(chain), int(position))] = name
text = open(netlist).read()

def si_span(name):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    start = re.search(r"\s" + re.escape(escaped) + r"\s*\(", text).start()
    match = re.compile(r"\.SI\(([^()]*(?:\([^()]*\))?[^()]*)\)").search(text, start)
    return match.start(1), match.end(1)

first = si_span(members[(1, 400)])
second = si_span(members[(2, 700)])
tied = si_span(members[(3, 900)])
edits = sorted([(first, text[second[0]:second[1]]), (second, text[first[0]:first[1]]), (tied, "1'b0")], reverse=True)
for (start, end), replacement in edits:
    text = text[:start] + replacement + text[end:]
open(bad, "w").write(text)
print(f"swapped SI of chain 1 position 400 ({members[(1, 400)]}) and chain 2 position 700 ({members[(2, 700)]})")
print(f"tied SI of chain 3 position 900 ({members[(3, 900)]}) low")
EOF

# The simulation must fail, naming each broken chain at its position
log=$(python3 scripts/scan_shift_sim.py group_bank --netlist "$bad" --tag bad 2>&1)
echo "$log"
status=0
echo "$log" | grep -q "^scan shift group_bank: FAIL" || status=1
echo "$log" | grep -A3 "^chain 0: .*PASS" > /dev/null || status=1
for expected in "1:400" "2:700" "3:900"; do
    chain=${expected%:*}
    position=${expected#*:}
    echo "$log" | grep -A4 "^chain $chain: .*FAIL" | grep -q "and position $position " || status=1
done
if [ $status -eq 0 ]; then
    echo "test scan shift: PASS, chains 1, 2 and 3 reported broken at positions 400, 700 and 900"
else
    echo "test scan shift: FAIL, the broken chains were not all reported at their positions"
fi
exit $status
