#!/usr/bin/env bash
# Inputs that the reset path check must reject, each with the finding that it must report.
set -u
cd "$(dirname "$0")/../.."

work=build/checks/reset_paths/bad
case=tests/cases/reset_paths/bad_netlist.v
missed=0

expect() {
  local label=$1 code=$2 pattern=$3
  shift 3
  python3 tests/resets/check_reset_paths.py "$@" >"$work/$label.log" 2>&1
  local status=$?
  if [ "$status" -eq "$code" ] && grep -Eq "$pattern" "$work/$label.log"; then
    echo "ok: $label (exit $status)"
    grep -E "$pattern" "$work/$label.log" | head -3 | sed 's/^/  /'
  else
    echo "MISSED: $label (exit $status, want $code and a line matching '$pattern')"
    tail -20 "$work/$label.log" | sed 's/^/  /'
    missed=1
  fi
}

rm -rf "$work"
mkdir -p "$work"

# the core figure gate on the synchronizer output, as before the mend
expect figure_gate 1 '^  OFFENDING  u_reg_block\.rdata_q\[0\]\$_DFF_P_/D \(data' --netlist "$case"
if [ "$(grep -c OFFENDING "$work/figure_gate.log")" -ne 1 ] || \
   ! grep -q 'net u_reg_block\.core_active = core_sync_n$' "$work/figure_gate.log"; then
  echo "MISSED: figure_gate must name exactly one pin, through u_reg_block.core_active"
  missed=1
fi

# the same netlist with the gate on the reset station's register must pass
sed 's/assign \\u_reg_block\.core_active  = core_sync_n;/assign \\u_reg_block.core_active  = top_rst_n;/' \
  "$case" >"$work/mended.v"
if cmp -s "$case" "$work/mended.v"; then
  echo "MISSED: the edit left $case unchanged"
  exit 1
fi
expect mended 0 '^RESET PATHS PASS ' --netlist "$work/mended.v"

# inputs on which the check cannot run
expect missing_netlist 2 '^RESET PATHS FAIL missing netlist' --netlist "$work/no_such_netlist.v"
expect missing_liberty 2 '^RESET PATHS FAIL missing Liberty' --netlist "$case" --liberty "$work/no_such_dir/*.lib"

sed 's/\bu_core_sync\./u_core_stage./g' "$case" >"$work/no_synchronizer.v"
expect no_synchronizer 2 '^RESET PATHS FAIL no synchronizer u_core_sync ' --netlist "$work/no_synchronizer.v"

sed 's/^  NAND2x1_ASAP7_75t_R _17_/  NAND2x7_ASAP7_75t_R _17_/' "$case" >"$work/unknown_cell.v"
expect unknown_cell 2 '^RESET PATHS FAIL unknown cells.*NAND2x7_ASAP7_75t_R' --netlist "$work/unknown_cell.v"

sed 's/^endmodule$/  always @(posedge clk) _13_ <= figure[0];\nendmodule/' "$case" >"$work/unparsed.v"
expect unparsed_statement 2 "^RESET PATHS FAIL .*unparsed.v:[0-9]+: unparsed statement starting with 'always'" \
  --netlist "$work/unparsed.v"

exit $missed
