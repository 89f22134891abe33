#!/bin/bash
# Runs the landing checks side by side and prints one line per check.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# THREADS
# CHECK_CORES threads in all, by default every core. Half go to the top's
# function check, whose mutant proofs are most of the work. Placement keeps
# 2 threads, since 4 gave the same database in the same time. The rest run
# the tile's function check. The early checks come after placement, when
# the function checks are mostly done.
cores=${CHECK_CORES:-$(nproc)}
if ! [[ $cores =~ ^[1-9][0-9]*$ ]]; then
  echo "CHECK_CORES must be a whole number of threads, not '$cores'"
  exit 1
fi
top_jobs=$(( cores / 2 > 1 ? cores / 2 : 1 ))
rest=$(( cores - top_jobs ))
tile_jobs=$(( rest > 3 ? rest - 2 : 1 ))
early_jobs=$(( top_jobs > 2 ? top_jobs : 2 ))
echo "checks on $cores threads: top function -j $top_jobs, tile function -j $tile_jobs, early -j $early_jobs, flow 2"

LOGS=build/checks
rm -rf "$LOGS"
mkdir -p "$LOGS"
TILE_PLACED=build/flow/mlp_tile/results/asap7/mlp_tile/main4/3_place.odb
TOP_NETLIST=build/flow/mlp_top/results/asap7/mlp_top/netlist/1_2_yosys.v

run_check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "$LOGS/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s, log $LOGS/$name.log)" > "$LOGS/$name.result"
  fi
}

# FUNCTION
# The flow is the longest chain, so the function checks yield to it when
# the cores are short.
top_function() {
  renice -n 10 -p "$BASHPID" > /dev/null
  run_check top_function signoff run signoff/mlp_top.toml --only lock,design,bench,mutants,coverage -j "$top_jobs" --out build/signoff/mlp_top.function
}

own_checks() {
  renice -n 10 -p "$BASHPID" > /dev/null
  run_check tile_function signoff run signoff/mlp_tile.toml --only lock,design,bench,mutants,coverage -j "$tile_jobs" --out build/signoff/mlp_tile.function
  run_check model_and_own_checks env VIEWS_NOT_BUILT=1 python3 -m pytest model tests -q -rs
  run_check reset_x_check scripts/reset_x_check.sh
}

# FLOW
# The tile through placement. Its early check then runs beside the top's
# netlist, which is synthesized on the placed tile's views.
flow_checks() {
  run_check tile_place make tile-place NUM_CORES=2
  run_check tile_early signoff run signoff/mlp_tile.toml --early "$TILE_PLACED" -j "$early_jobs" &
  run_check tile_floorplan env CHECK_LEVEL=mlp_tile CHECK_ODB="$TILE_PLACED" openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl
  run_check tile_views make tile-place-views NUM_CORES=2
  run_check top_netlist make top-netlist NUM_CORES=2
  run_check top_early signoff run signoff/mlp_top.toml --early "$TOP_NETLIST" -D tile_views=build/views/mlp_tile_placed -j "$early_jobs"
  wait
}

# The longest chains start first.
flow_checks &
top_function &
own_checks &
wait

# A check that left no result has failed.
for name in top_function tile_function model_and_own_checks reset_x_check tile_place tile_early \
  tile_floorplan tile_views top_netlist top_early; do
  [ -f "$LOGS/$name.result" ] || echo "FAIL $name (no result)" > "$LOGS/$name.result"
done
cat "$LOGS"/*.result
passed=$(cat "$LOGS"/*.result | grep -c '^PASS')
failed=$(cat "$LOGS"/*.result | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
