#!/usr/bin/env bash
# the SLVT check must fail on a tile whose cells are half SLVT
set -uo pipefail
cd "$(dirname "$0")/../.."
output=$(python3 scripts/check_vt_share.py --mix taa_bank_tile=tests/cases/vt_share_over.txt \
  --mix taa_extract=tests/cases/vt_share_over.txt --mix duisburg_taa=tests/cases/vt_share_over.txt)
status=$?
echo "$output"
if [ $status -ne 0 ] && grep -q "taa_bank_tile .* FAIL" <<<"$output"; then
  echo "vt share bad case: failed as expected"
else
  echo "vt share bad case: the check passed a tile at 50% SLVT"
  exit 1
fi
