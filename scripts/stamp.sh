#!/bin/sh
# Rewrite a stage stamp only when the hash of its inputs changes, so that make reruns a stage on content.
# Usage: stamp.sh STAMP INPUT... where an input is a file or a setting string.
set -eu
stamp=$1
shift
hash=$(for input in "$@"; do
  if [ -f "$input" ]; then
    printf '%s ' "$input"
    sha256sum < "$input"
  else
    printf '%s\n' "$input"
  fi
done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi
