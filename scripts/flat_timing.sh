#!/bin/bash
set -uo pipefail

usage() {
  cat >&2 <<'EOF'
usage: scripts/flat_timing.sh -top NAME -netlist FILE -sdc FILE [-spef FILE]
         [-block CELL NETLIST SPEF]... [-macro LIBERTY]...
         [-modes "func shift"] [-corners "slow typical fast"] [-out DIR]
         [-jobs 2] [-threads 2] [-timeout 1800]
EOF
  exit 2
}

here=$(cd "$(dirname "$0")" && pwd)
top=""
netlist=""
spef=""
sdc=""
blocks=()
macros=()
modes="func shift"
corners="slow typical fast"
out=""
jobs=2
threads=2
limit=1800

# ARGUMENTS
while [ $# -gt 0 ]; do
  case $1 in
    -top) top=$2; shift 2 ;;
    -netlist) netlist=$2; shift 2 ;;
    -spef) spef=$2; shift 2 ;;
    -sdc) sdc=$2; shift 2 ;;
    -block) [ $# -ge 4 ] || usage; blocks+=("$2" "$3" "$4"); shift 4 ;;
    -macro) macros+=("$2"); shift 2 ;;
    -modes) modes=$2; shift 2 ;;
    -corners) corners=$2; shift 2 ;;
    -out) out=$2; shift 2 ;;
    -jobs) jobs=$2; shift 2 ;;
    -threads) threads=$2; shift 2 ;;
    -timeout) limit=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$top" ] && [ -n "$netlist" ] && [ -n "$sdc" ] || usage
out=${out:-build/flat_timing/$top}
export TMPDIR=${TMPDIR:-/tmp}

failures=()
missing=()

# INPUT FILES
files=("$netlist" "$sdc" "${macros[@]}")
[ -n "$spef" ] && files+=("$spef")
netlists=$netlist
block_list=""
for ((index = 0; index < ${#blocks[@]}; index += 3)); do
  files+=("${blocks[index + 1]}" "${blocks[index + 2]}")
  netlists="$netlists ${blocks[index + 1]}"
  block_list="$block_list ${blocks[index]} ${blocks[index + 2]}"
done
for file in "${files[@]}"; do
  [ -f "$file" ] || missing+=("missing file $file")
done

# A level without its own SPEF is still timed, to show the rest, but fails.
if [ -z "$spef" ]; then
  failures+=("no parasitics given for $top")
fi

# LIBRARIES
# The corner's lists come from the platform itself, with every Vt the flow
# loads.
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
library_lists=$(printf 'include %s/config.mk\nlists:\n\t@echo slow $(WC_NLDM_LIB_FILES)\n\t@echo typical $(TC_NLDM_LIB_FILES)\n\t@echo fast $(BC_NLDM_LIB_FILES)\n' "$platform" |
  make -s -f - PLATFORM_DIR="$platform" ASAP7_USE_VT="LVT RVT SLVT" lists 2>&1)
for corner in $corners; do
  list=$(awk -v corner="$corner" '$1 == corner { $1 = ""; print }' <<<"$library_lists")
  if [ -z "$list" ]; then
    missing+=("no Liberty list for corner $corner")
    continue
  fi
  for file in $list; do
    [ -f "$file" ] || missing+=("missing file $file")
  done
done

if [ ${#missing[@]} -gt 0 ]; then
  printf 'FAIL %s\n' "${missing[@]}" | sort -u
  echo "FLAT FAIL"
  exit 1
fi

# SESSIONS
# One sta session for every mode and corner, so that no corner's clock
# arrivals leak into another's port budgets.
rm -rf "$out"
mkdir -p "$out"
session() {
  local mode=$1 corner=$2
  local folder=$out/${mode}_$corner
  local list
  list=$(awk -v corner="$corner" '$1 == corner { $1 = ""; print }' <<<"$library_lists")
  mkdir -p "$folder"
  local started=$SECONDS
  FLAT_TOP=$top FLAT_NETLISTS=$netlists FLAT_SPEF=$spef FLAT_BLOCKS=$block_list \
    FLAT_LIBERTY=$list FLAT_MACRO_LIBERTY="${macros[*]}" FLAT_SDC=$sdc SIGNOFF_MODE=$mode \
    FLAT_RESULTS=$folder/results.txt FLAT_REPORTS=$folder \
    timeout "$limit" sta -no_splash -no_init -threads "$threads" -exit "$here/flat_timing.tcl" \
    >"$folder/sta.log" 2>&1
  echo $? >"$folder/status"
  echo $((SECONDS - started)) >"$folder/seconds"
}

running=0
for mode in $modes; do
  for corner in $corners; do
    session "$mode" "$corner" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# RESULTS
# Every line of a results file must parse, and each session must reach its
# last line.
judge() {
  awk -v session="$1" -v status="$2" -v seconds="$3" '
    function failed(reason) { print "FAIL " session ": " reason }
    function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$/ }
    BEGIN {
      fields["blackbox"] = 3; fields["cells"] = 2; fields["parasitics"] = 3; fields["instances"] = 3
      fields["reference"] = 3; fields["setup"] = 3; fields["hold"] = 3; fields["path"] = 5
      fields["unannotated"] = 4; fields["unconstrained"] = 2; fields["registers"] = 3; fields["arrival"] = 7; fields["runtime"] = 2
      fields["done"] = 1; fields["shift_enable_free"] = 2
    }
    !($1 in fields) || NF != fields[$1] { failed("unparsed line " FNR ": " $0); next }
    $1 == "blackbox" && $2 > 0 { failed($2 " cells without Liberty have pins") }
    $1 == "instances" && $3 == 0 { failed("no instance of " $2) }
    $1 == "setup" || $1 == "hold" {
      if (!number($2)) failed("no " $1 " paths")
      else if ($2 < 0) failed($1 " slack " $2 " ps")
      wns[$1] = $2; tns[$1] = $3
    }
    $1 == "path" && count[$2]++ < 3 { paths = paths sprintf("PATH %-13s %-5s %8s  %s -> %s\n", session, $2, $3, $4, $5) }
    $1 == "unannotated" {
      missing = $2 + $3
      if (missing > 0) failed(missing " nets without parasitics (" $3 " partly)")
    }
    $1 == "unconstrained" {
      unconstrained = $2
      if ($2 > 0) failed($2 " unconstrained endpoints")
    }
    $1 == "registers" {
      unclocked = $3
      if ($3 > 0) failed($3 " of " $2 " registers get no active clock edge")
    }
    $1 == "arrival" {
      arrivals = arrivals sprintf("ARRIVAL %-13s %-5s %-24s %6s %8s %8s %8s\n", session, $2, $3, $4, $5, $6, $7)
      if (number($6)) { low[$2, $3] = $5; mean[$2, $3] = $6; high[$2, $3] = $7 }
      if (!($2 in order)) { order[$2] = ++clocks; name[clocks] = $2 }
    }
    $1 == "done" { done = 1 }
    END {
      if (status == 124) failed("timed out")
      else if (status != 0) failed("sta ended with status " status)
      else if (!done) failed("results end early")
      skew = "-"; macro = "-"; between = "-"
      first = name[1]
      if ((first, "all") in mean) {
        skew = sprintf("%.1f", high[first, "all"] - low[first, "all"])
        if ((first, "macro") in mean)
          macro = sprintf("%+.1f", mean[first, "macro"] - mean[first, "all"])
        if (clocks > 1 && (name[2], "all") in mean)
          between = sprintf("%+.1f", mean[name[2], "all"] - mean[first, "all"])
      }
      printf "ROW %-13s %7s %9s %7s %9s %6s %7s %6s %6s %7s %7s %5s\n", session, wns["setup"], tns["setup"], wns["hold"], tns["hold"], \
        missing, unconstrained, unclocked, skew, macro, between, seconds
      printf "%s%s", paths, arrivals
    }' "$4"
}

report=$out/summary.txt
{
  echo "Flat timing of $top ($netlist, SPEF ${spef:-none}, SDC $sdc)"
  for ((index = 0; index < ${#blocks[@]}; index += 3)); do
    echo "Block ${blocks[index]} (${blocks[index + 1]}, SPEF ${blocks[index + 2]})"
  done
  echo
  printf '%-13s %7s %9s %7s %9s %6s %7s %6s %6s %7s %7s %5s\n' session setup TNS hold TNS "no RC" unconst unclk skew macro clock2 s
  rows=""
  for mode in $modes; do
    for corner in $corners; do
      folder=$out/${mode}_$corner
      touch "$folder/results.txt"
      rows+=$(judge "${mode}_$corner" "$(cat "$folder/status")" "$(cat "$folder/seconds")" "$folder/results.txt")$'\n'
      while read -r line; do
        rows+="FAIL ${mode}_$corner: $line"$'\n'
      done < <(grep -E '^(\[?ERROR|Error)' "$folder/sta.log" | head -5)
    done
  done
  grep '^ROW' <<<"$rows" | cut -c5-
  echo
  echo "Times in ps. no RC: nets without parasitics. unclk: registers that no active clock edge reaches."
  echo "skew: spread of the first clock's arrival over every register, top and blocks. macro: mean arrival at the"
  echo "macros' clock pins less the registers' mean. clock2: the second clock's register mean less the first's."
  echo
  echo "Worst paths (slack, startpoint -> endpoint):"
  grep '^PATH' <<<"$rows" | cut -c6-
  echo
  echo "Clock arrival (clock, group, registers, least, mean, greatest):"
  grep '^ARRIVAL' <<<"$rows" | cut -c9-
  echo
  echo "Tool warnings (count and number):"
  for mode in $modes; do
    for corner in $corners; do
      warnings=$(grep -o '^Warning [0-9]*' "$out/${mode}_$corner/sta.log" | sort | uniq -c | awk '{ printf " %d x %s", $1, $3 }')
      echo "${mode}_$corner:${warnings:- none}"
    done
  done
  echo
  for ((index = 0; index < ${#failures[@]}; index++)); do
    echo "FAIL ${failures[index]}"
  done
  grep '^FAIL' <<<"$rows"
} >"$report"

cat "$report"
if grep -q '^FAIL' "$report"; then
  echo "FLAT FAIL"
  exit 1
fi
echo "FLAT PASS"
