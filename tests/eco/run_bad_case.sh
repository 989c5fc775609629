#!/usr/bin/env bash
# The equivalence check must fail on the unpatched routed netlist, and on the changed netlist
# with the aging register's input moved onto a neighbour's.
set -uo pipefail
cd "$(dirname "$0")/../.."
tile=${ECO_TILE_DIR:-build/taa_bank_tile_eco}
scratch=$tile/checks/equivalence_bad
mkdir -p $scratch

python3 - "$tile/final.v" "$scratch/swapped.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
pattern = r"(SDFHx\d_ASAP7_75t_\w+ \\u_bank_arbiter\.{}\S* +\(.*?\.D\()([^)]*)(\))"
first = re.search(pattern.format("write_first_q"), text, re.S)
second = re.search(pattern.format(r"read_eligible_q\[0\]"), text, re.S)
if not first or not second:
    sys.exit("bad case: aging registers not found in " + sys.argv[1])
text = text[:first.start(2)] + second.group(2) + text[first.end(2):]
open(sys.argv[2], "w").write(text)
EOF
[ $? -eq 0 ] || exit 1

status=0
for netlist in "$tile/base.v" "$scratch/swapped.v"; do
  output=$(python3 tests/eco/check_equivalence.py "$netlist" "$tile/synth.v" --build-dir "$scratch/$(basename "$netlist" .v)")
  result=$?
  echo "$output" | tail -4
  if [ $result -ne 0 ] && grep -q "EQUIVALENCE FAIL" <<<"$output"; then
    echo "eco equivalence bad case $(basename "$netlist"): failed as expected"
  else
    echo "eco equivalence bad case $(basename "$netlist"): the check passed a wrong netlist"
    status=1
  fi
done
exit $status
