#!/bin/bash
# Runs the landing checks side by side and prints one line per check.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

LOGS=build/checks
rm -rf "$LOGS"
mkdir -p "$LOGS"
TILE_PLACED=build/flow/mlp_tile/results/asap7/mlp_tile/main4/3_place.odb
TOP_NETLIST=build/flow/mlp_top/results/asap7/mlp_top/netlist/1_2_yosys.v

run_check() {
  local name=$1
  shift
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS $name" > "$LOGS/$name.result"
  else
    echo "FAIL $name (log $LOGS/$name.log)" > "$LOGS/$name.result"
  fi
}

# FUNCTION
function_checks() {
  run_check model_and_own_checks python3 -m pytest model tests -q
  run_check reset_x_check scripts/reset_x_check.sh
  run_check tile_function signoff run signoff/mlp_tile.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/mlp_tile.function
  run_check top_function signoff run signoff/mlp_top.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/mlp_top.function
}

# FLOW
# The tile through placement, then the top's netlist on the placed tile's views.
flow_checks() {
  run_check tile_place make tile-place NUM_CORES=4
  run_check tile_early signoff run signoff/mlp_tile.toml --early "$TILE_PLACED" -j 2
  run_check tile_floorplan env CHECK_LEVEL=mlp_tile CHECK_ODB="$TILE_PLACED" openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl
  run_check tile_views make tile-place-views NUM_CORES=2
  run_check top_netlist make top-netlist NUM_CORES=2
  run_check top_early signoff run signoff/mlp_top.toml --early "$TOP_NETLIST" -D tile_views=build/views/mlp_tile_placed -j 2
}

function_checks &
flow_checks &
wait

cat "$LOGS"/*.result
passed=$(cat "$LOGS"/*.result | grep -c '^PASS')
failed=$(cat "$LOGS"/*.result | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
