#!/bin/bash
# usage: stream_gds.sh DEF GDS
set -euo pipefail
def_file=$1
gds_file=$2
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
def_folder=$(dirname "$def_file")

lef_files=("$platform/lef/asap7_tech_1x_201209.lef")
gds_files=()
for flavour in L R SL; do
  lef_files+=("$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
  gds_files+=("$platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds")
done
for macro in fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64; do
  lef_files+=("$platform/lef/$macro.lef")
done

# KLayout reads the LEF paths of the technology file from the DEF's folder, and a wrong path
# only warns and drops the vias, so the file is written beside the DEF
tech_file=$def_folder/klayout.lyt
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$tech_file" --lef-files "${lef_files[@]}" --reference-dir "$def_folder"

# the macros have no layout and stay empty cells, as black boxes
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=rre -rd in_def="$def_file" \
  -rd in_files="${gds_files[*]}" -rd seal_file= -rd layer_map= \
  -rd out_file="$gds_file" -rd tech_file="$tech_file" \
  -r "$FLOW_HOME/util/def2stream.py"
