#!/bin/sh
# Cell counts of kx_core for each PATH_UNITS variant, from the synthesis statistics
# Usage: cell_counts.sh REPORTS_ROOT (holding units1, units2, units3)
set -e
printf "%-10s %8s %8s %10s %8s %12s\n" PATH_UNITS cells buffers "w/o bufs" flops "cell um2"
for units in 1 2 3; do
  stat=$1/units$units/synth_stat.txt
  [ -f "$stat" ] || { echo "cell_counts: no $stat"; exit 1; }
  awk -v units=$units '
    /=== design hierarchy ===/ { top = 1 }
    top && /cells$/ && !cells { cells = $1 }
    top && /sg13g2_buf_/ { buffers += $1 }
    top && /sg13g2_s?dfr/ { flops += $1 }
    top && /RM_IHPSG13/ { macros += $1; macro_area += $2 }
    top && /Chip area for top module/ { area = $NF }
    END { printf "%-10s %8d %8d %10d %8d %12.0f\n", units, cells - macros, buffers, cells - macros - buffers, flops, area - macro_area }
  ' "$stat"
done
