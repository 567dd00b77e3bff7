# Group bank finish: fill, supplies, final database, DEF and netlist

source flow/group_bank/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

read_db $build/10_eco.odb
read_corner_liberty slow

# Fill
# Decap and fill went in ahead of detailed routing, so this only checks them.
global_connect
check_placement

# Every site of every row must be covered
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set covered 0
set macro_overlap 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set covered [expr {$covered + wide([$master getWidth]) * [$master getHeight]}]
}
set report [open $build/reports/finish.txt w]
puts $report [format "rows %.1f um2, standard cells, taps and fill %.1f um2" [expr {double($row_area) / $dbu / $dbu}] [expr {double($covered) / $dbu / $dbu}]]
close $report
puts [exec cat $build/reports/finish.txt]
if {$covered != $row_area} {
    error "rows are not filled exactly"
}

# Outputs
# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
