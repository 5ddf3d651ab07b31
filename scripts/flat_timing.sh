#!/usr/bin/env bash
# Flat timing across the partition boundary
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/flat_timing.sh WORK TOP_SIGNOFF_OUT [PARTITION_SIGNOFF_OUT]" >&2
  exit 2
fi
mkdir -p "$1" || exit 1
work=$(cd "$1" && pwd)
top_out=$(cd "$2" 2>/dev/null && pwd || echo "$2")
block_out=""
if [ $# -eq 3 ]; then
  block_out=$(cd "$3" 2>/dev/null && pwd || echo "$3")
fi

top=${KX_FLAT_TOP:-kx_chip}
instance=${KX_FLAT_INSTANCE:-u_core}
sdc_pattern=${KX_FLAT_SDC:-constraints/${top}_MODE.sdc}
jobs=${KX_FLAT_JOBS:-3}
limit=${KX_FLAT_TIMEOUT:-1800}
unannotated_max=${KX_FLAT_UNANNOTATED_MAX:-5}
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift"
missing=0

echo "flat_timing: top $top from $top_out"

# Find the partition's module and its constraints
block_pattern=""
if [ -n "$block_out" ]; then
  module=$(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$block_out/layout/final.v" 2>/dev/null | head -n 1)
  block_pattern=${KX_FLAT_BLOCK_SDC-constraints/${module:-unknown}_MODE.sdc}
  echo "flat_timing: partition ${module:-unknown} as $instance from $block_out"
fi

# Check every input before the first session
for pattern in "$sdc_pattern" "$block_pattern"; do
  if [ -n "$pattern" ] && [[ $pattern != *MODE* ]]; then
    echo "flat_timing: constraints $pattern name no MODE, so both modes would read the same file"
    missing=1
  fi
done
for out in "$top_out" $block_out; do
  for file in layout/final.v $(for corner in $corners; do echo parasitics/$corner.spef; done); do
    if [ ! -s "$out/$file" ]; then
      echo "flat_timing: missing $out/$file"
      missing=1
    fi
  done
done
for mode in $modes; do
  for file in ${sdc_pattern//MODE/$mode} ${block_pattern//MODE/$mode}; do
    if [ ! -s "$(cd "$root" && realpath -m "$file")" ]; then
      echo "flat_timing: missing $file"
      missing=1
    fi
  done
done
if ! command -v sta > /dev/null; then
  echo "flat_timing: sta is not on PATH"
  missing=1
fi
if [ $missing -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi

# Run one sta session for each corner and mode, at most $jobs at a time
session() {
  local corner=$1 mode=$2
  local dir=$work/$mode/$corner
  local start=$SECONDS
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "flat_timing: $corner $mode started"
  KX_ROOT=$root KX_FLAT_CORNER=$corner KX_FLAT_MODE=$mode KX_FLAT_TOP=$top KX_FLAT_INSTANCE=$instance \
    KX_FLAT_TOP_OUT=$top_out KX_FLAT_BLOCK_OUT=$block_out KX_FLAT_REPORTS=$dir \
    KX_FLAT_SDC="${sdc_pattern//MODE/$mode}" KX_FLAT_BLOCK_SDC="${block_pattern//MODE/$mode}" \
    KX_FLAT_UNANNOTATED_MAX=$unannotated_max TMPDIR=/tmp \
    timeout -k 30 "$limit" sta -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" \
    > "$dir/flat_timing.log" 2>&1
  echo $? > "$dir/status"
  echo "flat_timing: $corner $mode ended after $((SECONDS - start)) s"
}

running=0
for mode in $modes; do
  for corner in $corners; do
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
    session "$corner" "$mode" &
    running=$((running + 1))
  done
done
wait

# Judge each session by its status and its own lines
verdict=PASS
for mode in $modes; do
  for corner in $corners; do
    dir=$work/$mode/$corner
    log=$dir/flat_timing.log
    status=$(cat "$dir/status" 2>/dev/null || echo none)
    tag="flat_timing: $corner $mode"
    if [ "$status" = 124 ] || [ "$status" = 137 ]; then
      echo "$tag FAIL timed out after $limit s"
      verdict=FAIL
      continue
    fi
    grep -E "^$tag (parasitics|setup|hold|unconstrained|FAIL)" "$log"
    if [ "$status" != 0 ] || ! grep -qxF "$tag PASS" "$log"; then
      echo "$tag FAIL (exit status $status), log in $log"
      verdict=FAIL
      continue
    fi
    for section in link parasitics "setup [-+]" "setup TNS" "hold [-+]" "hold TNS" unconstrained "finished in"; do
      if ! grep -qE "^$tag $section" "$log"; then
        echo "$tag FAIL no '$section' line in $log"
        verdict=FAIL
      fi
    done
    warnings=$(grep -c '^Warning' "$log")
    if [ "$warnings" -gt 0 ]; then
      echo "$tag $warnings warnings in $log"
    fi
  done
done
echo "flat_timing: $verdict"
[ $verdict = PASS ]
