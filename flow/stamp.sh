#!/bin/sh
# write a digest of the given settings and files, and touch the stamp only when the digest changes
stamp=$1
settings=$2
shift 2
mkdir -p "$(dirname "$stamp")"
{ printf '%s\n' "$settings"; sha256sum "$@"; } > "$stamp.new" || { rm -f "$stamp.new"; exit 1; }
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
