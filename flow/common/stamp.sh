#!/usr/bin/env bash
# stamp.sh STAMP FILE... [-- TEXT]
# Rewrites STAMP only when the content hash of the files and the text changes, so that make
# reruns a stage on a change of content and never on a change of date alone.
set -euo pipefail

stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift
text="$*"

for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done

hash=$( { sha256sum "${files[@]}"; printf '%s\n' "$text"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
  echo "stamp: $stamp changed"
fi
