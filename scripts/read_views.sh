#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

views=$root/build/views
signoff=$root/build/signoff
out=$root/build/read_views
levels=()
while [ $# -gt 0 ]; do
  case $1 in
    -views) views=$2; shift 2 ;;
    -signoff) signoff=$2; shift 2 ;;
    -out) out=$2; shift 2 ;;
    -*) echo "usage: $0 [-views DIR] [-signoff DIR] [-out DIR] LEVEL..."; exit 2 ;;
    *) levels+=("$1"); shift ;;
  esac
done
if [ ${#levels[@]} -eq 0 ]; then
  echo "usage: $0 [-views DIR] [-signoff DIR] [-out DIR] LEVEL..."
  exit 2
fi
mkdir -p "$out"

# LEVELS
# Each level in a session of its own. A warning or error of the tool, a
# crash or a missing verdict fails the level, whatever the script printed.
failed=0
for level in "${levels[@]}"; do
  log=$out/$level.log
  VIEWS_LEVEL=$level VIEWS_DIR=$views VIEWS_SIGNOFF_REPORT=$signoff/$level/report.json \
    VIEWS_LISTING=$out/${level}_pins.tsv \
    openroad -exit -no_init -no_splash -threads 1 "$root/scripts/read_views.tcl" > "$log" 2>&1
  status=$?
  grep -v '^\[INFO' "$log" | grep -v '^VIEWS \(PASS\|FAIL\) '"$level"'$'
  tool_lines=$(grep -E '^\[(WARNING|ERROR|CRITICAL)|^(Error|Warning)|Signal [0-9]+ received' "$log")
  if [ -n "$tool_lines" ]; then
    echo "VIEWS FAIL $level: the tool reported:"
    echo "$tool_lines" | head -20 | sed 's/^/  /'
    status=1
  fi
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" != "VIEWS PASS $level" ]; then
    echo "VIEWS FAIL $level: the session ended without a verdict"
    status=1
  fi
  if [ $status -eq 0 ]; then
    echo "VIEWS PASS $level (pins in $out/${level}_pins.tsv)"
  else
    echo "VIEWS FAIL $level (log $log)"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "VIEWS FAIL"
  exit 1
fi
echo "VIEWS PASS"
