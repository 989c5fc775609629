#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
threads=2
limit=300
mkdir -p "$build"

for tool in rumur cc timeout stdbuf sed grep cut; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done

failed=0

# run NAME MODEL DEADLOCK EXPECT [sed expressions]
# EXPECT is pass, or the text of the error that the variant must report
run() {
  local name=$1 model=$2 deadlock=$3 expect=$4
  shift 4
  local source=$build/$name.m log=$build/$name.log
  cp "$here/$model" "$source"
  if [ $# -gt 0 ]; then
    sed -i "$@" "$source"
  fi
  for expression in "$@"; do
    [ "$expression" = -e ] && continue
    if ! grep -qxF "$(echo "$expression" | cut -d/ -f3)" "$source"; then
      echo "$name: constant not set by $expression"
      failed=1
      return
    fi
  done

  if ! rumur --quiet --threads $threads --value-type int16_t --deadlock-detection "$deadlock" \
       --output "$build/$name.c" "$source"; then
    echo "$name: rumur failed"
    failed=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "$name: cc failed"
    failed=1
    return
  fi

  local start=$SECONDS status=0
  timeout $limit stdbuf -oL "$build/$name" > "$log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  if [ $status -eq 124 ]; then
    echo "$name: FAIL, past $limit s"
    failed=1
    return
  fi

  local states errors uncovered verdict
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -1)
  errors=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) error(s) found.*/\1/p' "$log" | tail -1)
  errors=${errors:-0}
  uncovered=$(grep -c 'not hit' "$log" || true)
  if [ -z "$states" ]; then
    verdict="FAIL, no result (exit $status)"
  elif [ "$expect" = pass ]; then
    if grep -q 'error trace' "$log" || [ "$errors" -ne "$uncovered" ]; then
      verdict="FAIL, $(grep -m1 -A1 'error trace' "$log" | tail -1 | sed 's/^[[:space:]]*//')"
    else
      verdict=pass
    fi
  elif grep -q "$expect" "$log"; then
    verdict="pass (reports: $expect)"
  else
    verdict="FAIL, expected error not reported: $expect"
  fi

  local wait
  wait=$(sed -n 's/^[[:space:]]*cover "worst wait \([0-9]*\)" hit.*/\1/p' "$log" | tail -1)
  echo "$name: states $states, $seconds s, ${wait:+worst wait $wait cycles, }$verdict"
  case $verdict in
    pass*) ;;
    *) failed=1 ;;
  esac
}

# message model; the aged run keeps both readers at window start 0 to stay under the limit
run messages taa_messages.m stuck pass
run messages_aging taa_messages.m stuck pass \
  -e 's/^  AGING: false;/  AGING: true;/' -e 's/^  START_STEP: 3;/  START_STEP: 8;/'
run messages_count_pointer taa_messages.m stuck 'invariant "pointer passes only written words" failed' \
  -e 's/^  POINTER_BY_COUNT: false;/  POINTER_BY_COUNT: true;/'

# tile pipeline
run pipeline taa_tile_pipeline.m stuttering pass
run pipeline_aging taa_tile_pipeline.m stuttering pass \
  -e 's/^  AGING: false;/  AGING: true;/'

if [ $failed -ne 0 ]; then
  echo "murphi models: FAIL"
  exit 1
fi
echo "murphi models: pass"
