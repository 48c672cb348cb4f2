#!/bin/bash
# Run-time copy of the ASAP7 platform with every SLVT view taken out
set -euo pipefail

source_dir=$FLOW_HOME/platforms/asap7
target=${1:?usage: platform.sh TARGET_DIR}

rm -rf "$target"
mkdir -p "$(dirname "$target")"
cp -a "$source_dir" "$target"
chmod -R u+w "$target"

# SLVT Liberty, LEF, GDS and Yosys maps
find "$target" -type f \( -name '*SLVT*' -o -name '*_SL_*' -o -name '*_SL.v' \) -print -delete

# The multi-bit flop LEFs hold all three flavours: drop the SLVT macros
for lef in "$target"/lef/*.lef; do
  if grep -q '^MACRO .*_SL *$' "$lef"; then
    awk '/^MACRO .*_SL *$/ { skip = 1 } !skip { print } /^END .*_SL *$/ { skip = 0 }' \
      "$lef" >"$lef.tmp"
    mv "$lef.tmp" "$lef"
    echo "stripped SLVT macros from $lef"
  fi
done

# The platform builds file names from ASAP7_USE_VT, so refuse SLVT there
cat >>"$target/config.mk" <<'MAKE'

ifneq ($(filter SLVT,$(ASAP7_USE_VT)),)
  $(error SLVT has been removed from this platform copy)
endif
MAKE

# Nothing of SLVT may be left
leftover=$(find "$target" -type f \( -iname '*slvt*' -o -name '*_SL_*' -o -name '*_SL.*' \))
leftover+=$(grep -rlE '^MACRO .*_SL *$|cell *\( *[A-Za-z0-9_]*_SL *\)' "$target"/lef "$target"/lib || true)
if [ -n "$leftover" ]; then
  echo "error: SLVT views left in $target:" >&2
  echo "$leftover" >&2
  exit 1
fi
echo "platform copy in $target"
