# Flat inputs for the tests: the final netlists and extracted parasitics when
# they exist, else netlists of the latest databases with placement estimates
# and ideal clocks. Sourced with work and threads set.

latest() {
    local level=$1
    shift
    for stage in "$@"; do
        if [ -f build/$level/$stage.odb ]; then
            echo build/$level/$stage.odb
            return
        fi
    done
}

if [ -f build/gconv_engine/final.v ] && [ -f build/group_bank/final.v ] \
    && [ -f build/signoff/gconv_engine/parasitics/FF.spef ] && [ -f build/signoff/group_bank/parasitics/FF.spef ]; then
    export TOP_NETLIST=build/gconv_engine/final.v PARTITION_NETLIST=build/group_bank/final.v
    export TOP_SPEF=build/signoff/gconv_engine/parasitics/FF.spef PARTITION_SPEF=build/signoff/group_bank/parasitics/FF.spef
else
    top_db=$(latest gconv_engine 9_route 9_groute 8_cts 7_stitch 6_place)
    partition_db=$(latest group_bank 9_route 9_groute 8_cts 7_stitch 6_place)
    if [ -z "$top_db" ] || [ -z "$partition_db" ]; then
        echo "FAIL no databases of both levels to build flat inputs from"
        exit 1
    fi
    for level in gconv_engine group_bank; do
        database=$top_db
        [ $level = group_bank ] && database=$partition_db
        if [ ! -f $work/flat_$level.spef ] || [ $database -nt $work/flat_$level.spef ]; then
            IN_DB=$database OUT_BASE=$work/flat_$level PARTITION_LIB=build/group_bank/views/group_bank_slow.lib \
                openroad -no_init -no_splash -exit -threads "$threads" scripts/tests/export_level.tcl \
                > $work/export_$level.log 2>&1 || { tail $work/export_$level.log; exit 1; }
        fi
    done
    echo "flat inputs from $top_db and $partition_db, placement estimates, ideal clocks"
    export TOP_NETLIST=$work/flat_gconv_engine.v PARTITION_NETLIST=$work/flat_group_bank.v
    export TOP_SPEF=$work/flat_gconv_engine.spef PARTITION_SPEF=$work/flat_group_bank.spef
    export CLOCKS=ideal
fi
