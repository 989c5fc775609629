#!/usr/bin/env bash
# the threshold-voltage ECO's check must count a flavour swap and stop on a size swap
set -uo pipefail
cd "$(dirname "$0")/../.."
db=${1:-build/taa_bank_tile/place.odb}
[ -f "$db" ] || { echo "vt eco bad case: missing $db"; exit 1; }
output=$(CHECK_DB=$db VT_ECO_STEP=check PLATFORM_DIR=$PLATFORM_DIR ASAP7_USE_VT="$ASAP7_USE_VT" \
  openroad -no_init -no_splash -exit -threads 1 tests/vteco/flavour_check.tcl 2>&1)
status=$?
grep "vt eco check" <<<"$output"
if [ $status -eq 0 ] && grep -q "a size swap fails as expected.*not a flavour of it" <<<"$output" && ! grep -q "^Error" <<<"$output"; then
  echo "vt eco bad case: failed as expected"
else
  echo "$output" | tail -5
  echo "vt eco bad case: the check did not stop on a size swap"
  exit 1
fi
