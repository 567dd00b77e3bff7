#!/bin/bash
# The SLVT check must fail on a partition whose cells were swapped to SLVT masters
set -u
cd "$(dirname "$0")/../.."
work=build/own_checks/tests
mkdir -p $work
threads=${THREADS:-2}
source_db=""
for stage in final 9_route 8_cts 7_stitch 6_place; do
    [ -z "$source_db" ] && [ -f build/group_bank/$stage.odb ] && source_db=build/group_bank/$stage.odb
done

# Every LVT and RVT cell that has an SLVT twin takes it
cat > $work/swap_slvt.tcl <<TCL
read_db $source_db
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)_ASAP7_75t_(L|R)\$} [[\$inst getMaster] getName] -> base]} {
        set twin [\$db findMaster \${base}_ASAP7_75t_SL]
        if {\$twin ne "NULL" && [\$inst swapMaster \$twin]} {
            incr swapped
        }
    }
}
puts "swapped \$swapped cells to SLVT"
write_db $work/slvt.odb
TCL
openroad -no_init -no_splash -exit -threads "$threads" $work/swap_slvt.tcl > $work/swap_slvt.log 2>&1 || { tail $work/swap_slvt.log; exit 1; }

output=$(LEVEL=group_bank CHECK_DB=$work/slvt.odb openroad -no_init -no_splash -exit -threads "$threads" scripts/check_slvt_share.tcl 2>&1)
status=$?
echo "$output" | grep -E "^(PASS|FAIL)"
if [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL group_bank SLVT share"; then
    echo "PASS the SLVT check rejects a partition swapped to SLVT"
    exit 0
fi
echo "$output" | grep -v "^\(PASS\|FAIL\)" | tail -n 5
echo "FAIL the SLVT check passed a partition swapped to SLVT (exit $status)"
exit 1
