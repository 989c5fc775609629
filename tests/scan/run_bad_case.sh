#!/usr/bin/env bash
# Inputs that the scan check must reject, each with the finding that it must report.
set -u
cd "$(dirname "$0")/../.."

level=taa_bank_tile
work=build/checks/scan/bad
chains=build/$level/scan_chains.txt
missed=0

expect_failure() {
  local label=$1 code=$2 pattern=$3
  shift 3
  python3 tests/scan/check_scan.py $level --build-dir "$work/$label" "$@" >"$work/$label.log" 2>&1
  local status=$?
  if [ "$status" -eq "$code" ] && grep -Eq "$pattern" "$work/$label.log"; then
    echo "ok: $label (exit $status)"
    grep -E "$pattern" "$work/$label.log" | head -3 | sed 's/^/  /'
  else
    echo "MISSED: $label (exit $status, want $code and a line matching '$pattern')"
    tail -20 "$work/$label.log" | sed 's/^/  /'
    missed=1
  fi
}

rm -rf "$work"
mkdir -p "$work"
if [ ! -f "$chains" ] || [ ! -f "build/$level/place.odb" ]; then
  echo "MISSED: build/$level has no place.odb or scan_chains.txt"
  exit 1
fi

# placed netlist, and copies with one scan connection changed in the middle of a chain
SCAN_DB=build/$level/place.odb SCAN_NETLIST=$work/$level.v \
  openroad -exit -no_init -no_splash -threads 1 tests/scan/write_netlist.tcl >"$work/netlist.log" 2>&1
if [ ! -f "$work/$level.v" ]; then
  echo "MISSED: no netlist of $level, see $work/netlist.log"
  exit 1
fi
middle=$(( $(awk -F'\t' '$1 == "1"' "$chains" | wc -l) / 2 ))
python3 tests/cases/scan/break_chain.py "$work/$level.v" "$chains" 1 "$middle" "$work/open_chain.v" --tie || exit 1
python3 tests/cases/scan/break_chain.py "$work/$level.v" "$chains" 2 "$middle" "$work/short_chain.v" --skip || exit 1

expect_failure open_chain 1 '^ +1 +chain 1 +[0-9]+ +none +- +FAIL$' --netlist "$work/open_chain.v"

# the flop left out shortens the chain by one and turns its parity
flops=$(awk -F'\t' '$1 == "2"' "$chains" | wc -l)
expect_failure short_chain 1 "^ +2 +chain 2 +$flops +$((flops - 1)) +$(( (flops - 1) % 2 )) +FAIL\$" \
  --netlist "$work/short_chain.v"

# chain file with a damaged line
sed '5s/\t/ /g' "$chains" >"$work/damaged_chains.txt"
expect_failure damaged_chain_file 2 '^SCAN FAIL .*damaged_chains.txt:5: unparsed line' --chains "$work/damaged_chains.txt"

expect_failure missing_netlist 2 '^SCAN FAIL missing netlist' --netlist "$work/no_such_netlist.v"

# a build cut short, which must also end the compilers that it started
expect_failure time_out 2 '^SCAN FAIL (openroad|yosys|verilator) ran longer than 8 s' --netlist "$work/$level.v" --seconds 8

exit $missed
