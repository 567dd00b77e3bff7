#!/usr/bin/env bash
# Four-state reset check in Icarus: no control output unknown once both resets have acted
# Usage: scripts/four_state_reset.sh LEVEL VIEW [RTL_DIR]
#   VIEW is rtl (from RTL_DIR, default rtl), synth, stitch or final; NETLIST and PARTITION_NETLIST override the netlists.
set -euo pipefail

cd "$(dirname "$0")/.."
level=${1:?level}
view=${2:?view}
rtl_dir=${3:-rtl}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${OWN_SIM_BUILD:-build/own_sim}
work=$build/four_state/${level}_${view}
[ "$rtl_dir" = rtl ] || work=${work}_$(basename "$rtl_dir")
mkdir -p "$work" "$build/cells"

# Run-time cell models
# Every Vt flavour gets its own copy of the RVT models. The timing sections go (Icarus rejects some of
# their edge paths, and they only slow the run), so the timing checks' delayed inputs become plain
# copies of the pins. Flops and latches get 20 ps to Q so that zero-delay clock trees cannot race.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$build/cells/asap7_cells.v
for flavor in R L SL; do
    cat "$stdcell"/asap7sc7p5t_{SEQ_RVT_TT_220101,INVBUF_RVT_TT_201020,SIMPLE_RVT_TT_201020,AO_RVT_TT_201020,OA_RVT_TT_201020}.v \
        | sed -e '/\/\/ Timing/,/^endmodule/{/^endmodule/!d}' \
              -e '/^\s*wire delayed_[A-Z]*\(, delayed_[A-Z]*\)*;/s/delayed_\([A-Z]*\)/& = \1/g' \
              -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.02 (\2, \3);/' \
              -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g"
done > "$cells.$$"
mv "$cells.$$" "$cells"

# Run-time SRAM models without specify blocks
mkdir -p "$build/models"
for model in tb/models/*.v; do
    sed '/^\s*specify\b/,/^\s*endspecify\b/d' "$model" > "$build/models/$(basename "$model").$$"
    mv "$build/models/$(basename "$model").$$" "$build/models/$(basename "$model")"
done

# Sources of the view
case $level in
    group_bank)
        bench_top=four_state_partition_tb
        rtl_files=$(sed -n '/^export VERILOG_FILES/,/^$/p' flow/group_bank/config.mk | grep -o 'rtl/[A-Za-z0-9_]*\.sv')
        ;;
    gconv_engine)
        bench_top=four_state_top_tb
        rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
        ;;
    *)
        echo "four-state: unknown level $level (group_bank or gconv_engine)" >&2
        exit 2
        ;;
esac

case $view in
    rtl)
        sources=$(for file in $rtl_files; do echo "$rtl_dir/${file#rtl/}"; done)
        ;;
    synth|final)
        name=$([ "$view" = synth ] && echo 1_synth.v || echo final.v)
        sources=${NETLIST:-build/$level/$name}
        if [ "$level" = gconv_engine ]; then
            sources="$sources ${PARTITION_NETLIST:-build/group_bank/$name}"
        fi
        ;;
    stitch)
        # Netlists written from the stitched databases
        sources=
        for part in $level $([ "$level" = gconv_engine ] && echo group_bank); do
            database=build/$part/7_stitch.odb
            if [ ! -s "$database" ]; then
                echo "four-state $level $view: FAIL, $database does not exist, so the check cannot run"
                exit 1
            fi
            printf 'read_db %s\nwrite_verilog %s\n' "$database" "$work/$part.v" > "$work/$part.tcl"
            openroad -no_init -no_splash -threads 1 -exit "$work/$part.tcl" > "$work/$part.log" 2>&1 || {
                echo "four-state $level $view: FAIL, openroad could not write the netlist of $database"
                exit 1
            }
            sources="$sources $work/$part.v"
        done
        ;;
    *)
        echo "four-state: unknown view $view (rtl, synth, stitch or final)" >&2
        exit 2
        ;;
esac

for file in $sources; do
    if [ ! -s "$file" ]; then
        echo "four-state $level $view: FAIL, $file does not exist, so the check cannot run"
        exit 1
    fi
done

# Empty modules for physical-only cells (taps, fill, decap), which have no model
{ grep -ohE '^\s*(TAPCELL|FILLER|DECAP)\w*' $sources /dev/null || true; } | sort -u | sed -E 's/^\s*(.*)/module \1;\nendmodule/' > "$work/physical_cells.v"

# Compile and run
start=$(date +%s)
iverilog -g2012 -gno-assertions -s "$bench_top" -o "$work/sim.vvp" \
    tb/reset/four_state_tb.sv "$cells" "$build"/models/*.v "$work/physical_cells.v" $sources > "$work/compile.log" 2>&1 || {
    grep -v "sorry: constant selects" "$work/compile.log" | tail -n 30
    echo "four-state $level $view: FAIL, compile error (log $work/compile.log)"
    exit 1
}
vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))

grep '^FOUR_STATE' "$work/sim.log" || true
if grep -q "^FOUR_STATE PASS" "$work/sim.log"; then
    echo "four-state $level $view: PASS ($seconds s, log $work/sim.log)"
else
    echo "four-state $level $view: FAIL ($seconds s, log $work/sim.log)"
    exit 1
fi
