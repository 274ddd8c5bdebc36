#!/usr/bin/env bash
set -euo pipefail

name=$1
stamp=$2
output=$3
shift 3
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "usage: stage.sh NAME STAMP OUTPUT INPUT... -- COMMAND..." >&2
  exit 2
fi
shift

hash=$( { sha256sum "${inputs[@]}"; printf '%s\n' "${STAGE_SETTINGS:-}"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $name: inputs unchanged, $output kept"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
echo "stage $name: running"
"$@"
if [ ! -f "$output" ]; then
  echo "stage $name: $output was not written" >&2
  exit 1
fi
echo "$hash" > "$stamp"
