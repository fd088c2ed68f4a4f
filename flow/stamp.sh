#!/bin/sh
stamp=$1
settings=$2
shift 2
mkdir -p "$(dirname "$stamp")"

# digest of the settings and files, in a file of this process's own, since two make runs may stamp at once
new="$stamp.new.$$"
{ printf '%s\n' "$settings"; sha256sum "$@"; } > "$new" || { rm -f "$new"; exit 1; }

# stamp replaced only on change
if cmp -s "$new" "$stamp"; then
  rm "$new"
else
  mv "$new" "$stamp"
fi
