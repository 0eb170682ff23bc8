#!/usr/bin/env bash
# GDS of lex_engine from the final DEF, with the kit's cells merged in
set -eu -o pipefail
build=${LEX_BUILD:-build/lex_engine}
platform=$FLOW_HOME/platforms/asap7

# The .lyt finds its LEFs relative to the DEF's folder, so it is written there
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build/klayout.lyt \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x64.lef \
  --reference-dir $build

# The SRAM macros ship an abstract only and stay empty cells in the GDS
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=lex_engine \
  -rd in_def=$build/final.def \
  -rd in_files="$(ls $platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds | tr '\n' ' ')" \
  -rd seal_file="" -rd out_file=$build/final.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
