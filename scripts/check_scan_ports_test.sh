#!/bin/sh
# Scan port check, clean and with injected faults
db=${1:?usage: $0 DB}
script=$(dirname "$0")/check_scan_ports.tcl
status=0

run() {
  output=$(SCAN_DB=$db SCAN_PORTS_BREAK=$1 openroad -exit -no_init -no_splash -threads 1 "$script" 2>&1)
  code=$?
  printf '%s\n' "$output"
  verdict=$(printf '%s\n' "$output" | tail -n 1)
}

run ""
if [ $code -eq 0 ] && [ "$verdict" = "scan ports: PASS" ]; then
  echo "clean run: PASS as expected"
else
  echo "clean run: expected PASS, got exit $code"
  status=1
fi

for mode in si se; do
  run $mode
  case $code:$verdict in
    0:*) echo "break $mode: expected FAIL, got exit 0"; status=1 ;;
    *:"scan ports: FAIL ("*) echo "break $mode: FAIL as expected" ;;
    *) echo "break $mode: exit $code without a verdict"; status=1 ;;
  esac
done
exit $status
