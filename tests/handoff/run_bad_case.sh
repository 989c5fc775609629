#!/usr/bin/env bash
# The SPEF copy must refuse a sign-off run that judged another database, one that does not
# name the database, and one that left no parasitics for the corner.
set -u
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/run/parasitics"
echo "routed database" > "$work/final.odb"
echo "*SPEF \"IEEE 1481-1998\"" > "$work/run/parasitics/SS.spef"
missed=0

write_report() {
  printf '{"inputs": {"%s": "%s"}}\n' "$1" "$2" > "$work/run/report.json"
}

expect_failure() {
  local label=$1 corner=$2 pattern=$3
  python3 scripts/handoff_spef.py --run "$work/run" --database "$work/final.odb" --corner "$corner" \
    "$work/out/level_$corner.spef" > "$work/log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$work/log" && [ ! -e "$work/out/level_$corner.spef" ]; then
    echo "ok: $label"
  else
    echo "MISSED: $label (exit $status, no line matching '$pattern', or a SPEF was written)"
    sed 's/^/  /' "$work/log"
    missed=1
  fi
}

digest=$(sha256sum "$work/final.odb" | cut -d' ' -f1)

write_report "$work/final.odb" "$(echo other | sha256sum | cut -d' ' -f1)"
expect_failure "run judged another database" SS 'has changed since the sign-off run'

write_report "$work/other.odb" "$digest"
expect_failure "run does not name the database" SS 'does not list .* among the files it judged'

write_report "$work/final.odb" "$digest"
expect_failure "run left no parasitics for the corner" FF 'left no FF.spef'

rm "$work/run/report.json"
expect_failure "no run at all" SS 'no sign-off report at'

exit $missed
