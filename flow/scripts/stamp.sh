#!/usr/bin/env bash
# Usage: stamp.sh STAMP [FILE | -s TEXT]...
# Writes the content hash of the inputs to STAMP, and touches it only when the hash has changed,
# so that make redoes a stage only when the content of one of its inputs changed.
set -euo pipefail
stamp="$1"
shift
hash="$(
  while [ $# -gt 0 ]; do
    if [ "$1" = "-s" ]; then
      printf 'text %s\n' "$2"
      shift 2
      continue
    fi
    if [ ! -f "$1" ]; then
      echo "stamp: missing input $1" >&2
      exit 1
    fi
    printf 'file %s %s\n' "$1" "$(sha256sum < "$1" | cut -d' ' -f1)"
    shift
  done | sha256sum | cut -d' ' -f1
)"
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
  echo "stamp: $stamp changed"
fi
