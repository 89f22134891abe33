#!/bin/bash
# Proves that each fill group gate's enable register equals the decode of the port registers: prove.sh [OUT] [SOURCE]
set -euo pipefail
cd "$(dirname "$0")/../.."
out=$(realpath -m "${1:-build/fill_enable_proof}")
source=$(realpath "${2:-rtl/fill_unit.sv}")
here=$(realpath tests/fill_enable)
rm -rf "$out"
mkdir -p "$out"

# DESIGN UNDER PROOF
# A copy of the fill unit with the property put in ahead of its end.
if [ "$(grep -c '^endmodule' "$source")" != 1 ]; then
  echo "PROOF FAIL: $source does not hold exactly one module"
  exit 1
fi
sed -e "/^endmodule/{r $here/property.sv" -e 'd}' "$source" > "$out/fill_unit.sv"
echo endmodule >> "$out/fill_unit.sv"

# SBY CONFIGURATION
{
  echo "[options]"
  echo "mode prove"
  echo "multiclock on"
  echo
  echo "[engines]"
  echo "abc pdr"
  echo
  echo "[script]"
  echo "read_slang mlp_pkg.sv clock_gate.sv fill_unit.sv icg_model.sv"
  echo "read_verilog -formal harness.v"
  echo "prep -top fill_enable_harness"
  echo "flatten"
  echo "setundef -zero -init"
  echo "opt -full"
  echo
  echo "[files]"
  echo "$(realpath rtl/mlp_pkg.sv)"
  echo "$(realpath rtl/clock_gate.sv)"
  echo "$out/fill_unit.sv"
  echo "$(realpath tests/equivalent_mutants/icg_model.sv)"
  echo "$here/harness.v"
} > "$out/proof.sby"

timeout 1800 sby -f "$out/proof.sby" > "$out/proof.log" 2>&1 || true
verdict=$(grep -o "DONE ([A-Z]*" "$out/proof.log" | tail -1 | cut -c7- || true)
echo "fill group enables: ${verdict:-no verdict} ($out/proof.log)"
grep "failed assertion" "$out/proof.log" || true
if [ "$verdict" = PASS ]; then
  echo "PROOF PASS: every group_enable equals the decode of port_valid and port_bank in every step"
  exit 0
fi
echo "PROOF FAIL: group_enable is not proved equal to the decode of port_valid and port_bank"
exit 1
