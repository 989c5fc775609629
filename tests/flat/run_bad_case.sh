#!/usr/bin/env bash
# Runs the flat timing check on inputs that it must reject, and fails unless each run
# exits non-zero with the expected finding. The bad inputs are made from the sign-off
# outputs (or from the FLAT_OUT_* directories given in the environment) under build/flat/bad.
set -u
cd "$(dirname "$0")/../.."

tile=${FLAT_OUT_taa_bank_tile:-build/signoff/taa_bank_tile}
extract=${FLAT_OUT_taa_extract:-build/signoff/taa_extract}
top=${FLAT_OUT_duisburg_taa:-build/signoff/duisburg_taa}
spef=${FLAT_CORNER_SPEF_slow:-SS.spef}
bad=build/flat/bad
missed=0

for path in "$tile/layout/final.v" "$tile/parasitics/$spef" "$extract/layout/final.v" \
  "$extract/parasitics/$spef" "$top/layout/final.v" "$top/parasitics/$spef"; do
  if [ ! -r "$path" ]; then
    echo "MISSED: no input to make the bad cases from ($path)"
    exit 1
  fi
done
rm -rf "$bad"
mkdir -p "$bad/cut_net" "$bad/cut_file"

# half of the tile's nets, ending on a whole net
nets=$(grep -c '^\*D_NET' "$tile/parasitics/$spef")
awk -v keep=$((nets / 2)) '/^\*D_NET/ { count++ } count > keep { exit } { print }' \
  "$tile/parasitics/$spef" > "$bad/cut_net/$spef"

# the tile's SPEF broken off inside a net
lines=$(wc -l < "$tile/parasitics/$spef")
awk -v stop=$((lines / 2)) 'NR > stop && /^\*CONN/ { print; exit } { print }' \
  "$tile/parasitics/$spef" > "$bad/cut_file/$spef"

sed 's/-period 943 /-period 400 /' constraints/duisburg_taa.func.sdc > "$bad/short_period.func.sdc"
if cmp -s constraints/duisburg_taa.func.sdc "$bad/short_period.func.sdc"; then
  echo "MISSED: the clk period in constraints/duisburg_taa.func.sdc is no longer 943"
  exit 1
fi

expect_failure() {
  local label=$1 pattern=$2 name=$3
  shift 3
  make --no-print-directory -f flow/flat.mk flat-timing-func-slow FLAT_DIR="$bad/$name" \
    FLAT_OUT_taa_bank_tile="$tile" FLAT_OUT_taa_extract="$extract" FLAT_OUT_duisburg_taa="$top" \
    FLAT_CORNER_SPEF_slow="$spef" "$@" > "$bad/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$bad/$name/func-slow.summary"; then
    echo "ok: $label"
  else
    echo "MISSED: $label (exit $status, no verdict matching '$pattern')"
    tail -n 20 "$bad/$name.log" | sed 's/^/  /'
    missed=1
  fi
}

expect_failure "missing SPEF of the extract" 'FAIL, missing .*no_parasitics/' missing_spef \
  FLAT_PARASITICS_taa_extract="$bad/no_parasitics"

expect_failure "tile netlist not read" 'FAIL, duisburg_taa does not link' unlinked \
  FLAT_NETLIST_taa_bank_tile="$extract/layout/final.v"

expect_failure "SPEF of the extract read for the tiles" 'FAIL, [0-9]+ warnings reading' wrong_spef \
  FLAT_PARASITICS_taa_bank_tile="$extract/parasitics"

expect_failure "tile SPEF broken off inside a net" 'FAIL, reading .*syntax error' cut_file \
  FLAT_PARASITICS_taa_bank_tile="$bad/cut_file"

expect_failure "tile SPEF with half of its nets" 'FAIL, [0-9]+ drivers without parasitics' cut_net \
  FLAT_PARASITICS_taa_bank_tile="$bad/cut_net"

expect_failure "clk period of 400 ps" 'FAIL.* setup slack -' short_period \
  FLAT_SDC_func="$bad/short_period.func.sdc"

expect_failure "time-out" 'FAIL, no verdict \(exit status 124\)' timeout \
  FLAT_TIMEOUT=20

exit $missed
