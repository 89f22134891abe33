#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform_dir=$flow_home/platforms/asap7

usage() {
  echo "usage: $0 -odb FILE -spef FILE -views DIR -corners LIST -clock BANDS -inputs BOUNDS -out DIR [-top-sdc FILE] [-jobs N] [-timeout S]"
  echo "       $0 -top-odb FILE -top-spef FILE -views DIR -corners LIST -clock BANDS -out DIR [-top-sdc FILE] [-jobs N] [-timeout S]"
  exit 2
}

odb=
spef=
top_odb=
top_spef=
top_sdc=$root/constraints/mlp_top.sdc
views=
corners=
clock=
inputs=
out=
jobs=4
limit=1800
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    -odb) odb=$2 ;;
    -spef) spef=$2 ;;
    -top-odb) top_odb=$2 ;;
    -top-spef) top_spef=$2 ;;
    -top-sdc) top_sdc=$2 ;;
    -views) views=$2 ;;
    -corners) corners=$2 ;;
    -clock) clock=$2 ;;
    -inputs) inputs=$2 ;;
    -out) out=$2 ;;
    -jobs) jobs=$2 ;;
    -timeout) limit=$2 ;;
    *) usage ;;
  esac
  shift 2
done
if [ -n "$top_odb" ]; then
  mode=band
  [ -z "$odb" ] && [ -n "$top_spef" ] || usage
else
  mode=arcs
  [ -n "$odb" ] && [ -n "$spef" ] && [ -n "$inputs" ] || usage
fi
[ -n "$views" ] && [ -n "$corners" ] && [ -n "$clock" ] && [ -n "$out" ] || usage
if ! [[ $jobs =~ ^[1-4]$ ]]; then
  echo "VIEW ARCS FAIL: -jobs $jobs, at most 4 sessions run side by side"
  exit 2
fi
mkdir -p "$out"

fail() {
  echo "VIEW ARCS FAIL: $*"
  exit 1
}

for file in "$odb" "$spef" "$top_odb" "$top_spef" "$top_sdc"; do
  [ -z "$file" ] || [ -f "$file" ] || fail "no file $file"
done
for tool in openroad python3 make timeout; do
  command -v $tool >/dev/null || fail "no $tool on the path"
done

# BANDS AND BOUNDS
# The clock band of a corner is fastest rise, fastest fall, slowest rise and
# slowest fall in ps, as in "slow {16.5 15.5 24.5 22.0}".
band_of() {
  local pattern="(^|[[:space:]])$1[[:space:]]*\{([^}]*)\}"
  [[ $clock =~ $pattern ]] || return 1
  local values
  read -ra values <<< "${BASH_REMATCH[2]}"
  [ ${#values[@]} -eq 4 ] || return 1
  for value in "${values[@]}"; do
    [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || return 1
  done
  echo "${values[*]}"
}

input_of() {
  local words
  read -ra words <<< "$inputs"
  for ((i = 0; i + 1 < ${#words[@]}; i += 2)); do
    if [ "${words[i]}" = "$1" ] && [[ ${words[i + 1]} =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
      echo "${words[i + 1]}"
      return 0
    fi
  done
  return 1
}

# KIT LIBRARIES
# The lists come from the flow's own configuration, so that the session
# reads what the views were written with.
libraries_of() {
  local config=$1 corner=$2 variable
  case $corner in
    slow) variable=SLOW_LIB_FILES ;;
    typical) variable=TYPICAL_LIB_FILES ;;
    fast) variable=FAST_LIB_FILES ;;
    *) return 1 ;;
  esac
  local line
  line=$(make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$config" WORK_HOME="$out/orfs" \
    TILE_VIEWS="$views" print-$variable 2>&1) || return 1
  [[ $line == "$variable: "* ]] || return 1
  local files=${line#"$variable: "}
  [ -n "$files" ] || return 1
  for file in $files; do
    [ -f "$file" ] || return 1
  done
  echo "$files"
}

# SESSIONS
# One openroad session a corner and clock transition, one thread each.
pids=()
logs=()
start_session() {
  local log=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  (
    env "$@" timeout "$limit" openroad -exit -no_init -no_splash -threads 1 "$script" > "$log" 2>&1
    echo $? > "$log.status"
  ) &
  pids+=($!)
  logs+=("$log")
}

# A warning or error of the tool, a crash, a time-out or a missing last line
# fails the session, whatever it printed.
check_session() {
  local log=$1 done_pattern=$2
  local status
  status=$(cat "$log.status" 2>/dev/null || echo missing)
  local tool_lines
  tool_lines=$(grep -E '^\[(WARNING|ERROR|CRITICAL)|^(Error|Warning)|Signal [0-9]+ received|Segmentation|Aborted' "$log")
  if [ "$status" = 124 ]; then
    echo "VIEW ARCS FAIL: session timed out after $limit s (log $log)"
    return 1
  fi
  if [ -n "$tool_lines" ]; then
    echo "VIEW ARCS FAIL: the tool reported (log $log):"
    echo "$tool_lines" | head -20 | sed 's/^/  /'
    return 1
  fi
  if [ "$status" != 0 ]; then
    echo "VIEW ARCS FAIL: session exit status $status (log $log)"
    return 1
  fi
  if ! grep -q "$done_pattern" "$log"; then
    echo "VIEW ARCS FAIL: session ended without its last line (log $log)"
    return 1
  fi
  return 0
}

failed=0
started=$SECONDS

if [ $mode = arcs ]; then
  # TILE ARCS
  script=$root/scripts/view_arcs.tcl
  declare -A libraries
  for corner in $corners; do
    band_of "$corner" > /dev/null || fail "-clock gives no band of four transitions for $corner"
    input_of "$corner" > /dev/null || fail "-inputs gives no data input transition for $corner"
    libraries[$corner]=$(libraries_of "$root/flow/mlp_tile/config.mk" "$corner") || fail "no library list for $corner"
    [ -f "$views/mlp_tile_$corner.lib" ] || fail "no view $views/mlp_tile_$corner.lib"
  done
  for corner in $corners; do
    read -r fastest_rise fastest_fall slowest_rise slowest_fall <<< "$(band_of "$corner")"
    bound=$(input_of "$corner")
    for end in fastest slowest; do
      if [ $end = fastest ]; then pair="$fastest_rise $fastest_fall"; else pair="$slowest_rise $slowest_fall"; fi
      rm -f "$out/${corner}_$end.tsv" "$out/${corner}_$end.log.status"
      start_session "$out/${corner}_$end.log" VIEW_ARCS_PLATFORM_DIR="$platform_dir" VIEW_ARCS_LIBS="${libraries[$corner]}" \
        VIEW_ARCS_ODB="$odb" VIEW_ARCS_SPEF="$spef" VIEW_ARCS_SDC="$root/constraints/mlp_tile.sdc" \
        VIEW_ARCS_CORNER="$corner" VIEW_ARCS_CLOCK="$pair" VIEW_ARCS_INPUT="$bound" \
        VIEW_ARCS_OUT="$out/${corner}_$end.tsv"
    done
  done
  for pid in "${pids[@]}"; do
    wait "$pid"
  done
  for log in "${logs[@]}"; do
    check_session "$log" '^VIEW ARCS SESSION DONE ' || failed=1
  done
  echo "Sessions: $((SECONDS - started)) s"

  # COMPARISON
  for corner in $corners; do
    band=$(band_of "$corner")
    bound=$(input_of "$corner")
    python3 "$root/scripts/view_arcs.py" --view "$views/mlp_tile_$corner.lib" --cell mlp_tile --corner "$corner" \
      --tile "$out/${corner}_fastest.tsv" "$out/${corner}_slowest.tsv" --clock "$band" --input "$bound" \
      --top-sdc "$top_sdc" --report "$out/${corner}_report.tsv" > "$out/${corner}_verdict.txt" 2>&1
    status=$?
    cat "$out/${corner}_verdict.txt"
    verdict=$(tail -n 1 "$out/${corner}_verdict.txt")
    if [ $status -ne 0 ] || [ "$verdict" != "VIEW ARCS PASS mlp_tile $corner" ]; then
      [ $status -ne 0 ] || echo "VIEW ARCS FAIL mlp_tile $corner: no verdict"
      failed=1
    else
      echo "  report $out/${corner}_report.tsv"
    fi
  done
else
  # TILE CLOCK BAND IN THE TOP
  script=$root/scripts/tile_clock_band.tcl
  declare -A libraries
  for corner in $corners; do
    band_of "$corner" > /dev/null || fail "-clock gives no band of four transitions for $corner"
    libraries[$corner]=$(libraries_of "$root/flow/mlp_top/config.mk" "$corner") || fail "no library list for $corner"
    [[ " ${libraries[$corner]} " == *" $views/mlp_tile_$corner.lib "* ]] || fail "the top's $corner libraries hold no $views/mlp_tile_$corner.lib"
  done
  for corner in $corners; do
    band=$(band_of "$corner")
    rm -f "$out/band_$corner.tsv" "$out/band_$corner.log.status"
    start_session "$out/band_$corner.log" VIEW_ARCS_PLATFORM_DIR="$platform_dir" VIEW_ARCS_LIBS="${libraries[$corner]}" \
      VIEW_ARCS_ODB="$top_odb" VIEW_ARCS_SPEF="$top_spef" VIEW_ARCS_SDC="$top_sdc" \
      VIEW_ARCS_CORNER="$corner" VIEW_ARCS_CLOCK="$band" VIEW_ARCS_CELL=mlp_tile VIEW_ARCS_CLOCK_PIN=clk \
      VIEW_ARCS_OUT="$out/band_$corner.tsv"
  done
  for pid in "${pids[@]}"; do
    wait "$pid"
  done
  for corner in $corners; do
    log=$out/band_$corner.log
    check_session "$log" "^TILE CLOCK BAND \(PASS\|FAIL\) $corner" || { failed=1; continue; }
    awk -F'\t' '{ printf "  %s %s rise %s fall %s\n", $1, $2, $3, $4 }' "$out/band_$corner.tsv"
    grep -v '^TILE CLOCK BAND' "$log"
    grep '^TILE CLOCK BAND' "$log"
    grep -q "^TILE CLOCK BAND PASS $corner" "$log" || failed=1
  done
  echo "Sessions: $((SECONDS - started)) s"
fi

verdict=$([ $mode = arcs ] && echo "VIEW ARCS" || echo "TILE CLOCK BAND")
if [ $failed -ne 0 ]; then
  echo "$verdict FAIL"
  exit 1
fi
echo "$verdict PASS"
