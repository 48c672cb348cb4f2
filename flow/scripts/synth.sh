#!/bin/bash
# Usage: synth.sh LEVEL
# ORFS synthesis of one level into build/LEVEL/synth, then its cell counts
set -euo pipefail
level=$1
out=$BUILD/$level
synth=$out/synth

rm -rf "$synth"
mkdir -p "$synth"

# DONT_USE_CELLS goes on the command line, because the platform assigns it
make -C "$FLOW_HOME" --no-print-directory \
  DESIGN_CONFIG="$FLOW_DIR/$level/config.mk" \
  PLATFORM_DIR="$PLATFORM_DIR" \
  ASAP7_USE_VT="$ASAP7_USE_VT" \
  DONT_USE_CELLS="$SYNTH_DONT_USE" \
  SDC_FILE="$SDC_FILE" \
  RTL_DIR="$RTL_DIR" \
  NUM_CORES="$NUM_CORES" \
  RESULTS_DIR="$synth" LOG_DIR="$synth/logs" REPORTS_DIR="$synth/reports" \
  OBJECTS_DIR="$synth/objects" \
  "$synth/1_2_yosys.v"

# Cell counts over the netlist, with the LEFs of every master it may use
lefs=("$PLATFORM_DIR"/lef/asap7sc7p5t_28_[LR]_1x_220121a.lef)
for macro in $MACROS; do
  lefs+=("$PLATFORM_DIR/lef/$macro.lef")
done
"$PYTHON_EXE" "$FLOW_DIR/scripts/synth_stat.py" "$synth/1_2_yosys.v" \
  --top "$level" --lef "${lefs[@]}" --block $HARD_BLOCKS --output "$out/synth_stat.txt"
