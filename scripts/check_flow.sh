#!/bin/sh
# Flow checks: constraints that name nothing, unconstrained endpoints, macros and supplies
# Usage: check_flow.sh DATABASE LOGDIR
set -u
odb=$1
log_dir=$2
log=$log_dir/check_flow.log
status=0

echo "check_flow: flow logs in $log_dir"
if grep -H -E '\[WARNING STA-[0-9]+\].*(not found|matches nothing|no matches)' "$log_dir"/[123]_*.log; then
  echo "CHECK FAIL: a constraint names an object that the flow's netlist does not have"
  status=1
fi

echo "check_flow: $odb"
KX_ODB=$odb openroad -exit -no_splash -log "$log" "$(dirname "$0")/check_flow.tcl" > /dev/null 2>&1
result=$?
grep -E 'CHECK FAIL|^check:' "$log"
if [ ! -s "$log" ] || ! grep -q '^check: .* failures' "$log"; then
  echo "CHECK FAIL: the check session did not finish"
  status=1
fi
if grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing|no matches)' "$log"; then
  echo "CHECK FAIL: a constraint names an object that the database does not have"
  status=1
fi
if grep -E '[0-9]+ unconstrained endpoint' "$log"; then
  echo "CHECK FAIL: unconstrained endpoints"
  status=1
fi
[ $result -eq 0 ] || status=1
if [ $status -eq 0 ]; then echo "check_flow: PASS"; else echo "check_flow: FAIL"; fi
exit $status
