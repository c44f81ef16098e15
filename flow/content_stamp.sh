#!/bin/sh
# Rewrites STAMP only when the content of the listed files (or the given settings) changes,
# so make redoes a stage on new content and never on a new date alone.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(mktemp)
for item in "$@"; do
  if [ -f "$item" ]; then
    sha256sum "$item"
  else
    printf 'setting %s\n' "$item"
  fi
done > "$new"
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
fi
