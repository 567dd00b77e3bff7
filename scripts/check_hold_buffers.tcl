# Hold-buffer area of a level against its cell area (limit under 10%)

source scripts/common.tcl
set level $::env(LEVEL)
set limit 10.0

# Database
# Hold repair runs with the clock tree, so a level without a database from
# that stage on cannot be judged.
set database [level_database $level 8_cts]
if {$database eq "" || ![file exists $database]} {
    puts "FAIL $level hold buffers: no database after clock tree synthesis (final, 9_route, 9_groute or 8_cts)"
    exit 1
}
read_db $database

# Areas
# repair_timing -hold names each buffer it inserts hold<N>, under the module
# path of the cell it drives (u_load_port/hold812). Cell area leaves out taps,
# fill, decap, macros and partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isPad] || [is_filler $master]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters $name
    }
}
if {$cell_area == 0} {
    puts "FAIL $level hold buffers: no standard cells in $database"
    exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
dict for {name count} $hold_masters {
    puts "  $count x $name"
}
puts [format "%s %s hold buffers %.2f%% of cell area (%d buffers, %.1f of %.1f um2; taps, fill, decap and macros left out), limit under %.0f%%, %s" \
    $verdict $level $share $hold_count $hold_area $cell_area $limit $database]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
