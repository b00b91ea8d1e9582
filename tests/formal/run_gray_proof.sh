#!/bin/sh
# Proves the ingest pointer's one-bit steps at depths 16, 32 and 48, and checks
# that the proof fails on a plain Gray count at depth 48.
# Usage: run_gray_proof.sh [work folder], default build/formal under the project root.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/formal}
mkdir -p "$work"
work=$(cd "$work" && pwd)

cd "$here"
sby -f gray_pointer.sby --prefix "$work/gray" -j 2 > "$work/gray_pointer.log" 2>&1

status=0
for task in depth16 depth32 depth48 plain48; do
  result=$(cat "$work/gray_$task/status" 2>/dev/null | cut -d' ' -f1)
  case $task in
    plain48) expected=FAIL ;;
    *) expected=PASS ;;
  esac
  if [ "$result" = "$expected" ]; then
    echo "gray pointer $task: $result as expected"
  else
    echo "gray pointer $task: ${result:-no result}, expected $expected"
    status=1
  fi
done
exit $status
