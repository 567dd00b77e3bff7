#!/usr/bin/env bash
# The scan shift simulation must fail on a broken chain and say which chain and where.
# A copy of the partition netlist loses one bit on chain 0 (position 600 takes its SI from
# position 598), gets two SI connections swapped between chains 1 and 2, one flop of chain 2
# its SE tied high, and one flop of chain 3 its SI tied low.
set -uo pipefail

cd "$(dirname "$0")/.."
build=${OWN_SIM_BUILD:-build/own_sim}
netlist=${SCAN_NETLIST:-build/group_bank/final.v}
chains=${SCAN_CHAINS:-build/group_bank/reports/scan_chains.txt}
bad=$build/scan/bad_group_bank.v
mkdir -p "$build/scan"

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
    fields = line.split()
    if len(fields) >= 3 and fields[0].isdigit() and fields[1].isdigit():
        members[(int(fields[0]), int(fields[1]))] = fields[2]
text = open(netlist).read()

def si_span(name, pin="SI"):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    start = re.search(r"\s" + re.escape(escaped) + r"\s*\(", text).start()
    match = re.compile(r"\." + pin + r"\(([^()]*(?:\([^()]*\))?[^()]*)\)").search(text, start)
    return match.start(1), match.end(1)

skipped = si_span(members[(0, 599)])
lost = si_span(members[(0, 600)])
first = si_span(members[(1, 400)])
second = si_span(members[(2, 700)])
tied = si_span(members[(3, 900)])
enabled = si_span(members[(2, 100)], "SE")
edits = sorted([(lost, text[skipped[0]:skipped[1]]), (first, text[second[0]:second[1]]),
                (second, text[first[0]:first[1]]), (tied, "1'b0"), (enabled, "1'b1")], reverse=True)
for (start, end), replacement in edits:
    text = text[:start] + replacement + text[end:]
open(bad, "w").write(text)
print(f"chain 0 position 600 ({members[(0, 600)]}) takes the SI of position 599, which leaves the chain")
print(f"swapped SI of chain 1 position 400 ({members[(1, 400)]}) and chain 2 position 700 ({members[(2, 700)]})")
print(f"tied SE of chain 2 position 100 ({members[(2, 100)]}) high")
print(f"tied SI of chain 3 position 900 ({members[(3, 900)]}) low")
EOF

# The simulation must fail, with chain 0 one flop short and each broken chain named at its position
length=$(awk '$1 == 0 && $2 ~ /^[0-9]+$/' "$chains" | wc -l)
log=$(python3 scripts/scan_shift_sim.py group_bank --netlist "$bad" --chains "$chains" --build "$build" --tag bad 2>&1)
echo "$log"
status=0
echo "$log" | grep -q "^scan shift group_bank (zero delay): FAIL" || status=1
echo "$log" | grep -q "^chain 0: .*marker after $((length - 1)) and $((length - 1)) shifts, FAIL" || status=1
for expected in "0:600" "1:400" "2:700" "3:900"; do
    chain=${expected%:*}
    position=${expected#*:}
    echo "$log" | grep -A6 "^chain $chain: .*FAIL" | grep -q "and position $position " || status=1
done
echo "$log" | grep -A6 "^chain 2: .*FAIL" | grep -q "SE wrong at 1 clock edges .*1 flops in the capture cycle.*(position 100)" || status=1
if [ $status -eq 0 ]; then
    echo "test scan shift: PASS, chain 0 shifts $((length - 1)) of $length, chains 0 to 3 reported broken at positions 600, 400, 700 and 900, chain 2 with SE high at position 100 in capture"
else
    echo "test scan shift: FAIL, the broken chains were not all reported at their positions"
fi
exit $status
