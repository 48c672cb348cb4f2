#!/bin/bash
# Usage: handoff_sdc.sh MODE.CORNER
# Writes the level's hand-off SDC of one mode and corner into $HANDOFF_WORK,
# then reads it in plain sta on the hand-off netlist, SPEF and Liberty.
set -euo pipefail
mode=${1%.*}
corner=${1#*.}
stem=$HANDOFF_WORK/$DESIGN.$mode.$corner
spef=$BUILD_DIR/abstract/${DESIGN}_$corner.spef
log=$stem.log

CORNER=$corner MODE_SDC=$(dirname "$SDC_FILE")/$DESIGN.$mode.sdc HANDOFF_SPEF=$spef \
  openroad -exit -no_init -threads 1 "$FLOW_DIR/scripts/handoff_sdc.tcl" >"$log" 2>&1 ||
  { tail -n 20 "$log"; exit 1; }

# Liberty of the corner: both flavours, the SRAMs' typical views, and the
# partition's own view at the top
process=${corner^^}
libraries=()
for flavour in ${ASAP7_USE_VT//VT/}; do
  for group in AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib; do
    libraries+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group/\%/${flavour}VT_${process}_nldm}")
  done
done
for macro in $MACROS; do
  libraries+=("$PLATFORM_DIR/lib/NLDM/$macro.lib")
done
for block in $HARD_BLOCKS; do
  libraries+=("$ABSTRACT_DIR/${block}_$corner.lib")
done

CHECK_LIBERTY="${libraries[*]}" CHECK_NETLIST=$BUILD_DIR/8_final.v CHECK_DESIGN=$DESIGN CHECK_SPEF=$spef \
  CHECK_SDC=$stem.sdc CHECK_SLACK=$stem.handoff_slack.txt \
  sta -no_init -no_splash -threads 1 -exit "$FLOW_DIR/scripts/handoff_sdc_check.tcl" >"$stem.check.log" 2>&1 ||
  { tail -n 20 "$stem.check.log"; exit 1; }

# OpenSTA only warns about a constraint that matches nothing, so every warning
# but the Liberty files' own 1212 stops the hand-off.
stray=$(grep -h -E '^(Warning|\[WARNING)' "$log" "$stem.check.log" | grep -v -E 'STA-1212|Warning 1212' || true)
if [ -n "$stray" ]; then
  echo "$stray" | head -n 10
  echo "$DESIGN $mode $corner: warnings in the SDC sessions, see $log and $stem.check.log"
  exit 1
fi
echo "$DESIGN $mode $corner: $stem.sdc"
