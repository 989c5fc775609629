#!/usr/bin/env bash
# Inputs that the four-state check must reject, each with the finding that it must report.
set -u
cd "$(dirname "$0")/../.."

work=build/checks/fourstate/bad
missed=0

expect_failure() {
  local label=$1 code=$2 pattern=$3 rtl=$4
  shift 4
  python3 tests/fourstate/check_fourstate.py --rtl-dir "$rtl" --build-dir "$work/$label" "$@" >"$work/$label.log" 2>&1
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

# copy with one reset removed
rm -rf "$work"
mkdir -p "$work/lost_reset_rtl"
cp rtl/*.sv "$work/lost_reset_rtl/"
sed -f tests/cases/fourstate/desc_queue_lost_reset.sed rtl/taa_desc_queue.sv >"$work/lost_reset_rtl/taa_desc_queue.sv"
removed=$(diff rtl/taa_desc_queue.sv "$work/lost_reset_rtl/taa_desc_queue.sv" | grep -c '^<')
if [ "$removed" -ne 1 ]; then
  echo "MISSED: the edit removed $removed lines from taa_desc_queue.sv, not 1"
  exit 1
fi
expect_failure lost_reset 1 '^  UNKNOWN s_desc_tready = .* at cycle' "$work/lost_reset_rtl"

# copy without the descriptor queue
mkdir -p "$work/missing_rtl"
cp rtl/*.sv "$work/missing_rtl/"
rm "$work/missing_rtl/taa_desc_queue.sv"
expect_failure missing_file 2 '^FOURSTATE FAIL missing source .*taa_desc_queue.sv' "$work/missing_rtl"

# run cut short
expect_failure time_out 2 '^FOURSTATE FAIL (iverilog|vvp) ran longer than 1 s' rtl --seconds 1

exit $missed
