#!/bin/bash
# Runs the project's own checks on the signed-off runs of both levels and prints one line per check.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}

TILE_VARIANT=${TILE_VARIANT:-main4_recovered}
TOP_VARIANT=${TOP_VARIANT:-final_eco_recovered}
TILE_RUN=build/flow/mlp_tile/results/asap7/mlp_tile/$TILE_VARIANT
TOP_RUN=build/flow/mlp_top/results/asap7/mlp_top/$TOP_VARIANT
TILE_SIGNOFF=build/signoff/mlp_tile
TOP_SIGNOFF=build/signoff/mlp_top
SRAM_LIB=/opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
LOGS=build/own_checks
rm -rf "$LOGS"
mkdir -p "$LOGS"

run_check() {
  local name=$1
  shift
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS $name" | tee "$LOGS/$name.result"
  else
    echo "FAIL $name (log $LOGS/$name.log)" | tee "$LOGS/$name.result"
  fi
}

# SCAN SHIFT
run_check scan_tile python3 scripts/scan_shift_check.py --netlist "$TILE_RUN/6_final.v" \
  --chains "$TILE_RUN/scan_chains.tsv" --out "$LOGS/scan_tile"
run_check scan_top python3 scripts/scan_shift_check.py --netlist "$TOP_RUN/6_final.v" \
  --chains "$TOP_RUN/scan_chains.tsv" --block "$TILE_RUN/6_final.v" "$TILE_RUN/scan_chains.tsv" \
  --model rtl/macro/fakeregfile_128x64.sv --out "$LOGS/scan_top"

# FLAT TIMING
# Both levels' final netlists with sign-off's extraction of each corner, at
# SS and FF, where the top's sign-off writes parasitics, in both modes. In
# shift mode scan_en is left free (scripts/flat_timing.tcl), since plain sta
# leaves the registers behind the clock gates untimed with it held at 1.
for corner in slow fast; do
  spef=SS
  [ "$corner" = fast ] && spef=FF
  run_check "flat_$corner" scripts/flat_timing.sh -top mlp_top -netlist "$TOP_SIGNOFF/layout/final.v" \
    -spef "$TOP_SIGNOFF/parasitics/$spef.spef" -sdc constraints/mlp_top.sdc \
    -block mlp_tile "$TILE_SIGNOFF/layout/final.v" "$TILE_SIGNOFF/parasitics/$spef.spef" \
    -macro "$SRAM_LIB" -modes "func shift" -corners "$corner" -out "$LOGS/flat_$corner"
done

# POWER
run_check current_sum python3 scripts/current_sum.py "$TILE_SIGNOFF" "$TOP_SIGNOFF"
run_check ir_sum python3 scripts/ir_sum.py "$TILE_SIGNOFF/report.json" "$TOP_SIGNOFF/report.json"

# UTILIZATION AND VT
run_check utilization_tile env UTILIZATION_ODB="$TILE_RUN/6_final.odb" UTILIZATION_NETLIST="$TILE_RUN/1_synth.odb" \
  UTILIZATION_LIMIT=58 UTILIZATION_ASPECT=3.6 openroad -exit -no_splash -threads 2 scripts/utilization.tcl
run_check utilization_top env UTILIZATION_ODB="$TOP_RUN/6_final.odb" UTILIZATION_NETLIST="$TOP_RUN/1_synth.odb" \
  UTILIZATION_LIMIT=52 UTILIZATION_ASPECT=0.4 openroad -exit -no_splash -threads 2 scripts/utilization.tcl
run_check vt_tile env VT_ODB="$TILE_RUN/6_final.odb" openroad -exit -no_splash -threads 1 scripts/vt_mix.tcl
run_check vt_top env VT_ODB="$TOP_RUN/6_final.odb" openroad -exit -no_splash -threads 1 scripts/vt_mix.tcl

passed=$(cat "$LOGS"/*.result | grep -c '^PASS')
failed=$(cat "$LOGS"/*.result | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
