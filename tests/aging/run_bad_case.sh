#!/usr/bin/env bash
# The aging check must fail when the patched testbench meets the frozen arbiter in both runs.
set -u
cd "$(dirname "$0")/../.."

work=build/tb/aging-bad
rm -rf "$work"
mkdir -p "$work/eco"
cp -r rtl "$work/eco/rtl"
cp -r build/eco/tb "$work/eco/tb"

python3 tests/aging/check_aging.py --eco-dir "$work/eco" --build-dir "$work/build" >"$work/check.log" 2>&1
status=$?
pattern='^check_aging: patched arbiter: wait [0-9]+ cycles, at most 24 needed'
if [ "$status" -eq 1 ] && grep -Eq "$pattern" "$work/check.log"; then
  echo "ok: frozen arbiter in place of the patched one (exit $status)"
  grep -E "$pattern" "$work/check.log" | sed 's/^/  /'
  exit 0
fi
echo "MISSED: frozen arbiter in place of the patched one (exit $status, want 1 and a line matching '$pattern')"
tail -20 "$work/check.log" | sed 's/^/  /'
exit 1
