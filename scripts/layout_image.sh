#!/bin/sh
# Layout picture of a kx_core database
# Usage: layout_image.sh DATABASE IMAGE [--layers LIST]
set -eu
odb=$1
image=$2
shift 2
def=${TMPDIR:-/tmp}/layout_image_$$.def
platform=/opt/orfs/flow/platforms/ihp-sg13g2/lef
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# Write the DEF of the database
echo "layout_image: $odb"
echo "read_db $odb
write_def $def" | openroad -exit -no_splash > /dev/null
trap 'rm -f "$def"' EXIT

# Draw it over the LEF abstracts
${PYTHON_EXE:-python3} "$(dirname "$0")/layout_image.py" "$def" "$image" \
  --lef $platform/sg13g2_tech.lef --lef $platform/sg13g2_stdcell.lef \
  --lef $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.lef --lef $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.lef "$@"
