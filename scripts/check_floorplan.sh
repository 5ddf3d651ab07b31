#!/bin/sh
# Floorplan and scan rules; fails when the check session does not finish
# Usage: check_floorplan.sh LOG, with KX_ROOT, KX_ODB and KX_CONFIG set
log=$1
echo "check_floorplan: $KX_ODB"
openroad -exit -no_splash -log "$log" "$(dirname "$0")/check_floorplan.tcl" > /dev/null 2>&1
result=$?
grep -E '^rule|RULE FAIL' "$log"
if ! grep -q '^rule: [0-9]* failures' "$log"; then
  echo "RULE FAIL: the rule session did not finish"
  grep -E 'Error|ERROR' "$log" | head -5
  result=1
fi
if [ $result -eq 0 ]; then echo "check_floorplan: PASS"; else echo "check_floorplan: FAIL"; fi
exit $result
