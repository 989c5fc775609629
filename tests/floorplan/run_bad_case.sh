#!/usr/bin/env bash
# Runs the floorplan check on inputs that it must reject, and fails unless each run
# exits non-zero with the expected finding.
set -u
cd "$(dirname "$0")/../.."

cases=tests/cases/floorplan
log=$(mktemp)
trap 'rm -f "$log"' EXIT
missed=0

expect_failure() {
  local label=$1 pattern=$2
  shift 2
  env "$@" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl >"$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$log"; then
    echo "ok: $label"
  else
    echo "MISSED: $label (exit $status, no line matching '$pattern')"
    sed 's/^/  /' "$log" | tail -20
    missed=1
  fi
}

expect_failure "pin on the wrong edge" '^FAIL pins/sides: .*wr_valid on south \(want north\)' \
  CHECK_LEVEL=taa_bank_tile CHECK_DB=$cases/tile_pin_wrong_edge.def CHECK_SETTINGS=$cases/tile_settings_m7.mk

expect_failure "partition routed up to M7" '^FAIL routing/MAX_ROUTING_LAYER: M7 .*\(want M6\)' \
  CHECK_LEVEL=taa_bank_tile CHECK_DB=$cases/tile_pin_wrong_edge.def CHECK_SETTINGS=$cases/tile_settings_m7.mk

expect_failure "missing database" '^FAIL check: no database at' \
  CHECK_LEVEL=taa_bank_tile CHECK_DB=$cases/no_such.odb CHECK_SETTINGS=$cases/tile_settings_m7.mk

expect_failure "unknown level" '^FAIL check: unknown level' \
  CHECK_LEVEL=taa_tile CHECK_DB=$cases/tile_pin_wrong_edge.def

exit $missed
