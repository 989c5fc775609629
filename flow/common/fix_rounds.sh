#!/usr/bin/env bash
# fix_rounds.sh BUILD_DIR ROUNDS OPENROAD...
# The fix stage's routing rounds (fix_route.tcl), each in a session of its own, until one
# ends with no marker or ROUNDS have run; the round with the fewest markers, the earliest
# of equals, is kept as fix.odb. With FIX_FIRST_ROUND set above 1, the stage goes on from
# the rounds before it, whose reports and databases stand in BUILD_DIR.
set -euo pipefail
dir=$1
rounds=$2
shift 2
first=${FIX_FIRST_ROUND:-1}
best=""
best_count=""
if [ "$first" -eq 1 ]; then
  rm -f "$dir"/fix_drc_*.rpt "$dir"/fix_route_*.def "$dir"/fix_route_*.odb
fi
for round in $(seq 1 $((first - 1))); do
  count=$(grep -c "violation type" "$dir/fix_drc_$round.rpt" || true)
  [ -f "$dir/fix_route_$round.odb" ] || { echo "fix stage: round $round has no database" >&2; exit 1; }
  echo "fix stage: round $round ended with $count markers"
  if [ -z "$best" ] || [ "$count" -lt "$best_count" ]; then
    best=$round
    best_count=$count
  fi
done
for round in $(seq "$first" "$rounds"); do
  FIX_ROUND=$round "$@" -log "$dir/fix_route_$round.log" flow/common/fix_route.tcl
  if [ ! -f "$dir/fix_drc_$round.rpt" ] || [ ! -f "$dir/fix_route_$round.odb" ]; then
    echo "fix stage: round $round wrote no marker report or database" >&2
    exit 1
  fi
  count=$(grep -c "violation type" "$dir/fix_drc_$round.rpt" || true)
  echo "fix stage: round $round ends with $count markers"
  if [ -z "$best" ] || [ "$count" -lt "$best_count" ]; then
    best=$round
    best_count=$count
  fi
  [ "$count" -gt 0 ] || break
done
cp "$dir/fix_route_$best.odb" "$dir/fix.odb"
echo "fix stage: round $best kept, with $best_count markers"
