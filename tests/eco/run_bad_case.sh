#!/usr/bin/env bash
# The equivalence check must fail on the unpatched routed netlist, on the changed netlist
# with the aging register's input moved onto a neighbour's, and on the changed netlist with
# one cloned clock gate's enable taken from the next slot's gate.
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

python3 - "$tile/final.v" "$scratch/clone_enable.v" <<'EOF'
import sys

text = open(sys.argv[1]).read()
clone = r"\g_reader[0].u_return_queue.g_slot[0].u_gate.u_icg_clone1  (.ENA(\g_reader[0].u_return_queue.g_slot[0].u_gate.enable )"
if clone not in text:
    sys.exit("bad case: cloned gate of reader 0, slot 0 not found in " + sys.argv[1])
text = text.replace(clone, clone.replace("g_slot[0].u_gate.enable", "g_slot[1].u_gate.enable"), 1)
open(sys.argv[2], "w").write(text)
EOF
[ $? -eq 0 ] || exit 1

status=0
for netlist in "$tile/base.v" "$scratch/swapped.v" "$scratch/clone_enable.v"; do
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
