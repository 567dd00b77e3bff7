#!/bin/bash
# The skew check must fail on a partition where one flop's clock pin is delayed by a buffer chain
set -u
cd "$(dirname "$0")/../.."
work=build/own_checks/tests
mkdir -p $work
threads=${THREADS:-2}
export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
source_db=""
for stage in final 9_route 8_cts; do
    [ -z "$source_db" ] && [ -f build/group_bank/$stage.odb ] && source_db=build/group_bank/$stage.odb
done
if [ -z "$source_db" ]; then
    echo "FAIL no partition database after clock tree synthesis to plant the delay in"
    exit 1
fi

# Ten buffers between the tree and one flop, placed at opposite core corners
cat > $work/delay_clock.tcl <<TCL
read_db $source_db
set db [ord::get_db]
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
    if {[string match SDF* [[\$inst getMaster] getName]]} {
        set flop \$inst
        break
    }
}
set clock_pin [\$flop findITerm CLK]
set source [\$clock_pin getNet]
set core [\$block getCoreArea]
set corners [list [list [\$core xMin] [\$core yMin]] [list [expr {[\$core xMax] - 2000}] [expr {[\$core yMax] - 2000}]]]
for {set i 0} {\$i < 10} {incr i} {
    set buffer [odb::dbInst_create \$block [\$db findMaster BUFx2_ASAP7_75t_L] skew_test_buffer\$i]
    \$buffer setLocation {*}[lindex \$corners [expr {\$i % 2}]]
    \$buffer setPlacementStatus PLACED
    [\$buffer findITerm A] connect \$source
    set source [odb::dbNet_create \$block skew_test_net\$i]
    [\$buffer findITerm Y] connect \$source
}
\$clock_pin disconnect
\$clock_pin connect \$source
puts "delayed [\$flop getName]"
write_db $work/skew.odb
TCL
openroad -no_init -no_splash -exit -threads "$threads" $work/delay_clock.tcl > $work/delay_clock.log 2>&1 || { tail $work/delay_clock.log; exit 1; }
flop=$(sed -n 's/^delayed //p' $work/delay_clock.log)

output=$(LEVEL=group_bank MODE=func CORNER=slow CHECK_DB=$work/skew.odb openroad -no_init -no_splash -exit -threads "$threads" scripts/check_skew.tcl 2>&1)
status=$?
echo "$output" | grep -E "^(core_clk|PASS|FAIL)"
if [ $status -ne 0 ] && echo "$output" | grep -qF "latest $flop/CLK"; then
    echo "PASS the skew check rejects a clock pin delayed by a buffer chain"
    exit 0
fi
echo "$output" | grep -v "^\(PASS\|FAIL\)" | tail -n 5
echo "FAIL the skew check did not single out the delayed clock pin (exit $status)"
exit 1
