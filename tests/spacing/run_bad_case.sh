#!/usr/bin/env bash
# the metal spacing deck must mark each pair of the bad case, by its rule, and nothing in the good one
set -uo pipefail
cd "$(dirname "$0")/../.."
folder=$(pwd)/build/checks/spacing_cases
mkdir -p "$folder"
[ -n "${PYTHON_EXE:-}" ] || { echo "metal spacing bad case: PYTHON_EXE is not set"; exit 1; }
command -v klayout >/dev/null || { echo "metal spacing bad case: klayout is missing"; exit 1; }
expected=$("$PYTHON_EXE" tests/cases/spacing/make_cases.py "$folder") || { echo "metal spacing bad case: no cases written"; exit 1; }
for case in bad good; do
  QT_QPA_PLATFORM=offscreen klayout -b -r signoff/decks/metal_spacing.drc -rd input="$folder/$case.gds" \
    -rd top_cell=spacing_case -rd report="$folder/$case.lyrdb" > "$folder/$case.log" 2>&1 \
    || { tail -5 "$folder/$case.log"; echo "metal spacing bad case: the deck stopped on the $case case"; exit 1; }
done
python3 scripts/spacing_markers.py "$folder/good.lyrdb" > "$folder/good.txt"
[ $? -eq 0 ] || { cat "$folder/good.txt"; echo "metal spacing bad case: markers in the good case"; exit 1; }
python3 scripts/spacing_markers.py "$folder/bad.lyrdb" > "$folder/bad.txt"
[ $? -eq 1 ] || { cat "$folder/bad.txt"; echo "metal spacing bad case: the bad case was not failed"; exit 1; }
marked=$(awk '$2 > 0 && $1 != "metal" {print $1}' "$folder/bad.txt" | sort | tr '\n' ' ')
wanted=$(tr ' ' '\n' <<<"$expected" | sort | tr '\n' ' ')
if [ "$marked" != "$wanted" ]; then
  cat "$folder/bad.txt"
  echo "metal spacing bad case: marked '$marked', expected '$wanted'"
  exit 1
fi
echo "metal spacing bad case: $marked marked as expected, good case clean"
