# SLVT share of a level's standard cells (limit 28%)

source scripts/common.tcl
set level $::env(LEVEL)
set limit 28.0

# Database
# The latest stage of the level is judged unless CHECK_DB names another.
set database [level_database $level 6_place]
if {$database eq "" || ![file exists $database]} {
    puts "FAIL $level SLVT share: no database ($database)"
    exit 1
}
read_db $database

# Count
# Taps, fill and decap carry no logic, so they are left out. Macros and
# hardened partitions are not standard cells.
set cells 0
set slvt 0
set skipped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isPad]} {
        continue
    }
    if {[is_filler $master]} {
        incr skipped
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "FAIL $level SLVT share: no standard cells in $database"
    exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s %s SLVT share %.1f%% (%d of %d standard cells; %d taps, fill and decap left out), limit %.0f%%, %s" \
    $verdict $level $share $slvt $cells $skipped $limit $database]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
