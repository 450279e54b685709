#!/bin/sh
# GDS of a routed level: the DEF streamed by KLayout and merged with the cells' GDS
# usage: gds.sh BUILD_DIR DESIGN "EXTRA_GDS..."
# The kit has no GDS for the replay SRAM, whose cell stays empty as in the kit's own designs.
set -e
build_dir=$1
design=$2
extra_gds=$3
platform=$FLOW_HOME/platforms/asap7

# Technology file with the LEFs that the DEF names, at run time
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for flavor in L R SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef"
done
lefs="$lefs $platform/lef/fakeram7_256x256.lef"
if [ "$design" = lanai_slr ]; then
  lefs="$lefs $PARTITION_DIR/lanai_port.lef"
fi
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $build_dir/klayout.lyt \
  --lef-files $lefs \
  --reference-dir $build_dir

cells_gds="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
cells_gds="$cells_gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
GDS_ALLOW_EMPTY=fakeram7_256x256 klayout -zz -rd design_name=$design \
  -rd in_def=$build_dir/6_final.def \
  -rd in_files="$cells_gds $extra_gds" \
  -rd seal_file="" \
  -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$build_dir/klayout.lyt \
  -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
