#!/bin/bash
# Stream the final layout to GDS
# usage: stream.sh LEVEL BUILD_DIR "LEF files" "GDS files"
set -euo pipefail

level=$1
build=$2
lefs=$3
gds_files=$4
platform=$FLOW_HOME/platforms/asap7

# Write the layer setup with LEF paths from the DEF's folder
# KLayout resolves them from there, and a streamed GDS loses its vias without a warning otherwise.
python3 $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files $platform/lef/asap7_tech_1x_201209.lef $lefs \
  --reference-dir $build

# Merge the cells' layouts into the routed design
# The SRAM models have no layout and stay empty; any other empty cell fails.
rm -f $build/6_final.gds
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$level -rd in_def=$build/6_final.def \
  -rd in_files="$gds_files" -rd seal_file="" -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map="" -r $FLOW_HOME/util/def2stream.py
test -s $build/6_final.gds
