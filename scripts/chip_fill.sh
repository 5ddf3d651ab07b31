#!/bin/sh
# Metal fill of the chip's GDS
# Usage: chip_fill.sh INPUT.gds OUTPUT.gds
set -e
input=$1
output=$2
test -s "$input" || { echo "chip_fill: no $input"; exit 1; }

# Fill Metal1 to TopMetal2 inside the seal ring with the kit's filler. Activ and GatPoly fill is left
# out: it would stand over the partition's and the pads' cells, which sign-off does not allow.
scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
echo "chip_fill: $input"
PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
  klayout -n sg13g2 -zz -r "$scripts/filler.py" -rd output_file="$output" -rd no_activ "$input" \
  > "$output.log" 2>&1 || { tail -5 "$output.log"; exit 1; }
test -s "$output"
echo "chip_fill: wrote $output"
