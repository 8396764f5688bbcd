#!/usr/bin/env bash
# Stage input hash

set -euo pipefail

hash_file=$1
values=$2
shift 2

# Hash the given values and the content of every input file
new=$({
  printf 'values %s\n' "$values"
  for file in "$@"; do
    if [ -f "$file" ]; then
      printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    else
      printf '%s missing\n' "$file"
    fi
  done
} | sha256sum | cut -d' ' -f1)

# Rewrite the hash file only on a change, so that make follows content and not dates
if [ -f "$hash_file" ] && [ "$(cat "$hash_file")" = "$new" ]; then
  exit 0
fi
mkdir -p "$(dirname "$hash_file")"
echo "$new" > "$hash_file"
echo "inputs changed: $hash_file"
