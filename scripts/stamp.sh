#!/bin/sh
# Keep a stage's stamp at the hash of its inputs, rewritten only when that
# hash changes, so that make redoes a stage for new content and not new dates.
# usage: scripts/stamp.sh STAMP FILE... [-- WORD...]
set -eu

stamp=$1
shift
digest=$(
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
      echo "stamp: missing input $1" >&2
      exit 1
    fi
    printf '%s ' "$1"
    sha256sum < "$1"
    shift
  done
  [ $# -gt 0 ] && shift
  printf '%s\n' "$*"
)
digest=$(printf '%s\n' "$digest" | sha256sum | cut -d' ' -f1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$digest" > "$stamp"
fi
