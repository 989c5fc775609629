#!/usr/bin/env bash
# Runs the placed-database check on inputs that it must reject, and fails unless each run
# exits non-zero with the expected finding.
set -u
cd "$(dirname "$0")/../.."

good_db=build/taa_bank_tile/place.odb
good_sdc=constraints/taa_bank_tile.func.sdc
work=build/checks/placed
mkdir -p $work
test -f $good_db || { echo "missing $good_db"; exit 2; }
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export ASAP7_USE_VT=${ASAP7_USE_VT:-LVT RVT SLVT}

sed -f tests/cases/placed/tile_bad_sdc.sed $good_sdc > $work/bad.sdc
GOOD_DB=$good_db BAD_DB=$work/bad.odb openroad -no_init -exit tests/cases/placed/damage_db.tcl > $work/damage.log 2>&1 \
  || { echo "could not make the damaged database"; exit 2; }

missed=0
expect_failure() {
  local label=$1 db=$2 sdc=$3
  shift 3
  CHECK_DB=$db CHECK_SDC=$sdc openroad -no_init -exit scripts/check_placed.tcl > $work/run.log 2>&1
  local status=$?
  for pattern in "$@"; do
    if [ "$status" -eq 0 ] || ! grep -Eq "$pattern" $work/run.log; then
      echo "MISSED: $label (exit $status, no line matching '$pattern')"
      missed=1
      return
    fi
  done
  echo "ok: $label"
}

expect_failure "unmatched name and unconstrained outputs" $good_db $work/bad.sdc \
  '^FAIL sdc/matches: .*no_such_port' '^FAIL sdc/constrained: .*unconstrained endpoints'
expect_failure "overlapping macros and an open supply pin" $work/bad.odb $good_sdc \
  '^FAIL placement/macros: .*overlaps' '^FAIL grid/supplies: 1 open'
exit $missed
