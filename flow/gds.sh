#!/usr/bin/env bash
# ============================================================================
# gds.sh : final DEF to GDS with the platform's layer map
# ============================================================================
set -euo pipefail

level=$1
build=build/$level
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-/opt/eda/bin/python}

# Standard cells of every flavour, and the slice at the top
cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
lefs="$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
if [ "$level" = tme_slice ]; then
  lefs="$lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef"
else
  lefs="$lefs $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram7_256x32.lef build/tme_slice/views/tme_slice.lef"
  cells="$cells build/tme_slice/final.gds"
fi

# The technology's LEF paths count from the DEF's folder, or the vias are
# lost with only a warning.
cp $platform/lef/asap7_tech_1x_201209.lef $build/klayout_tech.lef
$python $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt \
  --lef-files $build/klayout_tech.lef $lefs \
  --reference-dir $build

# The SRAM abstracts come with no layout.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=$level \
  -rd in_def=$build/final.def \
  -rd in_files="$cells" \
  -rd seal_file="" \
  -rd out_file=$build/final.gds \
  -rd tech_file=$build/klayout.lyt \
  -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
