#!/usr/bin/env bash
# Runs the pin table generator on tile floorplans that break the straight bus, and fails
# unless each run exits non-zero with the expected finding and leaves no table.
set -u
cd "$(dirname "$0")/../.."

tile_db=${TILE_DB:-build/taa_bank_tile/floorplan.odb}
top_db=${TOP_DB:-build/duisburg_taa/floorplan.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
missed=0

expect_failure() {
  local label=$1 ports=$2 pattern=$3
  GOOD_DB=$tile_db BAD_DB=$work/tile.odb MOVE_PORTS=$ports MOVE_BIT=100 \
    openroad -no_init -no_splash -exit -threads 1 tests/cases/pass_pins/move_tile_pins.tcl >"$work/damage.log" 2>&1
  TILE_DB=$work/tile.odb TOP_DB=$top_db PIN_TABLE=$work/table.csv \
    openroad -no_init -no_splash -exit -threads 1 scripts/pass_pin_table.tcl >"$work/table.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$work/table.log" && [ ! -e "$work/table.csv" ]; then
    echo "ok: $label"
  else
    echo "MISSED: $label (exit $status, no line matching '$pattern', or a table was written)"
    sed 's/^/  /' "$work/damage.log" "$work/table.log" | tail -20
    missed=1
  fi
}

expect_failure "pass_out one pitch above pass_in in the tile" pass_out \
  '^tile pass_in\[100\] is at .* pass_out\[100\] at '

expect_failure "tile pins moved after the top was built" "pass_in pass_out" \
  '^u_tile0/pass_in\[100\] is .* above the tile.s origin in the top'

exit $missed
