#!/bin/sh
# Stage input stamp
set -eu

stamp=$1
shift
files=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files="$files $1"
  shift
done
[ $# -gt 0 ] && shift

# Hash every input, failing on a missing one
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "stamp: input $file is missing" >&2
    exit 1
  fi
done
hash=$( {
  for file in $files; do
    printf '%s ' "$file"
    sha256sum < "$file"
  done
  printf 'settings %s\n' "$*"
} | sha256sum | cut -d' ' -f1)

# Leave the stamp untouched when the hash is unchanged, so that make redoes
# a stage only when the content of its inputs changes
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
echo "$hash" > "$stamp"
echo "stamp: $(basename "$stamp") changed"
