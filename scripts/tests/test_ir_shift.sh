#!/bin/bash
# The shift IR-drop check must fail on a partition whose middle M5 supply straps were removed
set -u
cd "$(dirname "$0")/../.."
work=build/checks/ir/tests
mkdir -p $work
threads=${THREADS:-2}
source_db=""
for stage in final 9_route 9_groute 8_cts 7_stitch 6_place; do
    [ -z "$source_db" ] && [ -f build/group_bank/$stage.odb ] && source_db=build/group_bank/$stage.odb
done
if [ -z "$source_db" ]; then
    echo "FAIL no placed partition database to plant the fault in"
    exit 1
fi

# VDD straps, their pin shapes and the vias up to them, over the middle 40% of
# the core, where no bank lies. Those cells then hang on their M1 and M2 rails.
cat > $work/cut_straps.tcl <<TCL
read_db $source_db
set block [ord::get_db_block]
set core [\$block getCoreArea]
set left [expr {[\$core xMin] + 0.3 * [\$core dx]}]
set right [expr {[\$core xMin] + 0.7 * [\$core dx]}]
set net [\$block findNet VDD]
set wires {}
foreach swire [\$net getSWires] {
    foreach box [\$swire getWires] {
        if {[\$box isVia]} {
            set via [expr {[\$box getTechVia] ne "NULL" ? [\$box getTechVia] : [\$box getBlockVia]}]
            set layer [[\$via getTopLayer] getName]
        } else {
            set layer [[\$box getTechLayer] getName]
        }
        if {\$layer eq "M5" && [\$box xMin] >= \$left && [\$box xMax] <= \$right} {
            lappend wires \$box
        }
    }
}
set pins {}
foreach bterm [\$net getBTerms] {
    foreach bpin [\$bterm getBPins] {
        foreach box [\$bpin getBoxes] {
            if {[\$box xMin] >= \$left && [\$box xMax] <= \$right} {
                lappend pins \$box
            }
        }
    }
}
foreach box \$wires {
    odb::dbSBox_destroy \$box
}
foreach box \$pins {
    odb::dbBox_destroy \$box
}
puts "removed [llength \$wires] VDD wires and vias and [llength \$pins] pin shapes"
write_db $work/cut_straps.odb
TCL
openroad -no_init -no_splash -exit -threads "$threads" $work/cut_straps.tcl > $work/cut_straps.log 2>&1 || { tail $work/cut_straps.log; exit 1; }

output=$(LEVEL=group_bank CHECK_DB=$work/cut_straps.odb IR_OUTPUT=$work openroad -no_init -no_splash -exit -threads "$threads" scripts/ir_shift.tcl 2>&1)
status=$?
echo "$output" | grep -E "^(PASS|FAIL)"
if [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL group_bank shift IR drop: worst .* VDD)"; then
    echo "PASS the shift IR-drop check rejects a partition with its middle VDD straps removed"
    exit 0
fi
echo "$output" | grep -v "^\(PASS\|FAIL\)" | tail -n 5
echo "FAIL the shift IR-drop check passed a partition with its middle VDD straps removed (exit $status)"
exit 1
