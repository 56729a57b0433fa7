#!/bin/sh
set -e
stamp=$1
shift

# HASHES
# Files come first, then "--" and the settings that the stage depends on.
{
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    sha256sum "$1"
    shift
  done
  [ $# -gt 0 ] && shift
  for setting in "$@"; do
    printf 'setting %s\n' "$setting"
  done
} > "$stamp.new"

# The stamp is replaced only when its content changes, so make sees a new date only then.
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
