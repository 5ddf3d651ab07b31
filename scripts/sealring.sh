#!/bin/sh
# Seal ring for the die of a DEF
# Usage: sealring.sh DEF OUTPUT.gds
set -e
def=$1
output=$2
size=$(awk '/^UNITS DISTANCE MICRONS/ {units = $4}
  /^DIEAREA/ && units {print ($7 - $3) / units, ($8 - $4) / units; exit}' "$def")
[ -n "$size" ] || { echo "sealring: no DIEAREA or UNITS in $def"; exit 1; }
set -- $size
width=$1
height=$2
echo "sealring: die $width x $height um"

# Give the kit's script the die's height as its width: its cell lays the ring's width along y
scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
  klayout -n sg13g2 -zz -r "$scripts/sealring.py" -rd width="$height" -rd height="$width" -rd output="$output" \
  > "$output.log" 2>&1
test -s "$output"
echo "sealring: wrote $output"
