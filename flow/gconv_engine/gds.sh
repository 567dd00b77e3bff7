#!/bin/sh
# Top GDS: the routed DEF with the kit cells and the partition streamed in
set -e
build=$1
platform=$2
views=$3
partition_gds=$4

lefs="$platform/lef/asap7_tech_1x_201209.lef"
for flavour in L R SL; do
    lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
done
lefs="$lefs $views/group_bank.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef"

# The layer map sits in the kit's technology file; its LEF paths are
# rewritten relative to the DEF's folder, as KLayout reads them.
python3 /opt/orfs/flow/util/generate_klayout_tech.py \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$build/gconv_engine.lyt" \
    --reference-dir "$build" \
    --lef-files $lefs

cells=""
for flavour in L R SL; do
    cells="$cells $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds"
done

# The fakerams ship without layout: they stay empty cells inside the
# partition's stream, as in its own GDS.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name=gconv_engine \
    -rd in_def="$build/final.def" \
    -rd in_files="$cells $partition_gds" \
    -rd seal_file="" \
    -rd out_file="$build/final.gds" \
    -rd tech_file="$build/gconv_engine.lyt" \
    -rd layer_map="" \
    -r /opt/orfs/flow/util/def2stream.py
