#!/bin/sh
stamp=$1
settings=$2
shift 2
mkdir -p "$(dirname "$stamp")"

# digest of the settings and files
{ printf '%s\n' "$settings"; sha256sum "$@"; } > "$stamp.new" || { rm -f "$stamp.new"; exit 1; }

# stamp replaced only on change
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
