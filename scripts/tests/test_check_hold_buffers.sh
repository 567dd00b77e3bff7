#!/bin/bash
# The hold-buffer check must fail on a partition with a bogus large count of hold buffers
set -u
cd "$(dirname "$0")/../.."
work=build/own_checks/tests
mkdir -p $work
threads=${THREADS:-2}
source_db=""
for stage in final 9_route 8_cts 6_place; do
    [ -z "$source_db" ] && [ -f build/group_bank/$stage.odb ] && source_db=build/group_bank/$stage.odb
done

# BUFx4 cells named as repair_timing -hold names them, 15% of the cell area
cat > $work/add_hold.tcl <<TCL
read_db $source_db
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
set area 0.0
foreach inst [\$block getInsts] {
    set master [\$inst getMaster]
    if {![\$master isBlock] && [\$master getType] ne "CORE_WELLTAP"} {
        set area [expr {\$area + double([\$master getWidth]) * [\$master getHeight] / \$dbu / \$dbu}]
    }
}
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffer_area [expr {double([\$buffer getWidth]) * [\$buffer getHeight] / \$dbu / \$dbu}]
set count [expr {int(0.15 * \$area / \$buffer_area / 0.85) + 1}]
for {set i 0} {\$i < \$count} {incr i} {
    odb::dbInst_create \$block \$buffer "u_load_port/hold[expr {900000 + \$i}]"
}
puts "added \$count hold buffers"
write_db $work/hold.odb
TCL
openroad -no_init -no_splash -exit -threads "$threads" $work/add_hold.tcl > $work/add_hold.log 2>&1 || { tail $work/add_hold.log; exit 1; }

output=$(LEVEL=group_bank CHECK_DB=$work/hold.odb openroad -no_init -no_splash -exit -threads "$threads" scripts/check_hold_buffers.tcl 2>&1)
status=$?
echo "$output" | grep -E "^(PASS|FAIL)"
if [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL group_bank hold buffers"; then
    echo "PASS the hold-buffer check rejects 15% of hold buffers"
    exit 0
fi
echo "$output" | grep -v "^\(PASS\|FAIL\)" | tail -n 5
echo "FAIL the hold-buffer check passed 15% of hold buffers (exit $status)"
exit 1
