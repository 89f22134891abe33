#!/bin/bash
# Proves a tile mutant equivalent in the functional mode: prove.sh [REGISTER] [OUT]
set -euo pipefail
cd "$(dirname "$0")/../.."
register=${1:-partial_pass_first}
out=$(realpath -m "${2:-build/mutant_proof/$register}")
here=$(realpath tests/equivalent_mutants)
rm -rf "$out"
mkdir -p "$out"

# MUTANT
# The one reset-branch assignment of the register in rtl/mlp_tile.sv.
pattern="^      $register <= 1'b0;\$"
matches=$(grep -c "$pattern" rtl/mlp_tile.sv || true)
if [ "$matches" != 1 ]; then
  echo "PROOF FAIL: $matches reset assignments of $register in rtl/mlp_tile.sv, expected 1"
  exit 1
fi
sed -e 's/^module mlp_tile$/module mlp_tile_mutant/' -e "s/$pattern/      $register <= 1'b1;/" \
  rtl/mlp_tile.sv > "$out/mlp_tile_mutant.sv"
if [ "$(diff rtl/mlp_tile.sv "$out/mlp_tile_mutant.sv" | grep -c '^>')" != 2 ]; then
  echo "PROOF FAIL: the mutant differs from rtl/mlp_tile.sv in other than its name and one constant"
  exit 1
fi

# SBY CONFIGURATION
files=$(python3 -c "import json, os; print(' '.join(os.path.abspath(f) for f in json.load(open('designs/mlp_tile.json'))['files']))")
names=$(for file in $files; do basename "$file"; done | tr '\n' ' ')
{
  echo "[tasks]"
  echo "functional"
  echo "scan"
  echo
  echo "[options]"
  echo "functional: mode prove"
  echo "scan: mode bmc"
  echo "scan: depth 30"
  echo "multiclock on"
  echo
  echo "[engines]"
  echo "functional: abc pdr"
  echo "scan: abc bmc3"
  echo
  echo "[script]"
  echo "read_slang $names mlp_tile_mutant.sv icg_model.sv"
  echo "functional: read_verilog -formal -DFUNCTIONAL miter.v"
  echo "scan: read_verilog -formal miter.v"
  echo "prep -top mutant_miter"
  echo "flatten"
  echo "setundef -zero -init"
  echo "opt -full"
  echo "stat"
  echo
  echo "[files]"
  for file in $files; do echo "$file"; done
  echo "$out/mlp_tile_mutant.sv"
  echo "$here/icg_model.sv"
  echo "$here/miter.v"
} > "$out/proof.sby"

# PROOFS
# The functional mode decides, by PDR. The run with scan_en free looks for a
# trace of up to 15 clk cycles in which an output differs, as the sign-off's
# own proof sees the mutant.
status=0
for task in functional scan; do
  timeout 1800 sby -f "$out/proof.sby" "$task" > "$out/$task.log" 2>&1 || true
  verdict=$(grep -o "DONE ([A-Z]*" "$out/$task.log" | tail -1 | cut -c7- || true)
  echo "$register, $task: ${verdict:-no verdict} ($out/$task.log)"
  grep "failed assertion" "$out/$task.log" || true
  if [ "$task" = functional ] && [ "$verdict" != PASS ]; then
    status=1
  fi
done

if [ $status = 0 ]; then
  echo "PROOF PASS: $register set on reset and flush changes no output while scan_en is low"
else
  echo "PROOF FAIL: $register set on reset and flush is not proved equivalent while scan_en is low"
fi
exit $status
