#!/usr/bin/env bash
# Inputs that the waiting check must reject, each with the finding that it must report.
set -u
cd "$(dirname "$0")/../.."

work=build/checks/waiting/bad
missed=0

# copy of the RTL with one sed script applied to one module
mutate() {
  local label=$1 module=$2 lines=$3
  mkdir -p "$work/${label}_rtl"
  cp rtl/*.sv "$work/${label}_rtl/"
  sed -f "tests/cases/waiting/$label.sed" "rtl/$module.sv" >"$work/${label}_rtl/$module.sv"
  local changed
  changed=$(diff "rtl/$module.sv" "$work/${label}_rtl/$module.sv" | grep -c '^<')
  if [ "$changed" -ne "$lines" ]; then
    echo "MISSED: $label changed $changed lines of $module.sv, not $lines" >"$work/$label.result"
    return 1
  fi
}

expect_failure() {
  local label=$1 code=$2 pattern=$3 rtl=$4
  shift 4
  python3 tests/waiting/check_waiting.py --rtl-dir "$rtl" --build-dir "$work/$label" "$@" >"$work/$label.log" 2>&1
  local status=$?
  if [ "$status" -eq "$code" ] && grep -Eq "$pattern" "$work/$label.log"; then
    echo "ok: $label (exit $status)"
    grep -E "$pattern" "$work/$label.log" | head -3 | sed 's/^/  /'
  else
    echo "MISSED: $label (exit $status, want $code and a line matching '$pattern')"
    tail -20 "$work/$label.log" | sed 's/^/  /'
  fi >"$work/$label.result"
}

rm -rf "$work"
mkdir -p "$work"

# mutated copies
mutate command_mark_cleared_by_any_push taa_command_fifo 1
mutate slot_due_never_set taa_desc_queue 2
mutate part_mark_not_scanned taa_desc_queue 1
mutate earliest_due_not_kept taa_desc_queue 1
mutate late_word_not_held taa_request_issue 1

# copy without the command FIFO
mkdir -p "$work/missing_rtl"
cp rtl/*.sv "$work/missing_rtl/"
rm "$work/missing_rtl/taa_command_fifo.sv"

# Each run is one Icarus process, so two run side by side.
cases=(
  "command_mark_cleared_by_any_push|1|WAITING FAIL group_reader: commands that waited past 2\\^30 words behind gave no overrun window"
  "slot_due_never_set|1|WAITING FAIL desc_queue: descriptors behind the far head were not released at once"
  "part_mark_not_scanned|1|WAITING FAIL desc_queue: part 4003 samples behind when taken, then more than 2\\^31 behind left unmarked"
  "earliest_due_not_kept|1|WAITING FAIL desc_queue: packet whose first start wrapped while it was open was not released at once"
  "late_word_not_held|1|WAITING FAIL group_reader: command that passed 2\\^30 words behind during its zero window gave no overrun window"
  "missing|2|^WAITING FAIL missing source .*taa_command_fifo.sv"
)
running=0
for entry in "${cases[@]}"; do
  IFS='|' read -r label code pattern <<<"$entry"
  [ -f "$work/$label.result" ] && continue
  expect_failure "$label" "$code" "$pattern" "$work/${label}_rtl" &
  running=$((running + 1))
  if [ "$running" -eq 2 ]; then
    wait -n
    running=$((running - 1))
  fi
done
expect_failure time_out 2 '^WAITING FAIL (iverilog|vvp) ran longer than 1(\.0)? s' rtl --seconds 1 &
wait

for label in command_mark_cleared_by_any_push slot_due_never_set part_mark_not_scanned earliest_due_not_kept \
  late_word_not_held missing time_out; do
  cat "$work/$label.result"
  grep -q '^ok: ' "$work/$label.result" || missed=1
done

exit $missed
