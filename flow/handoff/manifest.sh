#!/bin/sh
# Usage: manifest.sh MANIFEST ROOT NAME...
manifest=$1
root=$2
shift 2

status=0
listing=$manifest.tmp
mkdir -p "$(dirname "$manifest")"
: > "$listing"
for name in "$@"; do
  file=$root/$name
  if [ ! -e "$file" ]; then
    echo "missing: $name" >&2
    status=1
  elif [ ! -s "$file" ]; then
    echo "empty: $name" >&2
    status=1
  else
    printf '%s %s %s\n' "$name" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d ' ' -f 1)" >> "$listing"
  fi
done

if [ $status -ne 0 ]; then
  rm -f "$listing"
  exit 1
fi
mv "$listing" "$manifest"
cat "$manifest"
