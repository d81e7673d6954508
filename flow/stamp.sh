#!/bin/sh
# Writes a content hash of the named files to the stamp, touching it only when the hash changes,
# so that a stage reruns when its inputs' content changes and not their dates.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$( (for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done; env | grep -E '^(PHV_|STAGE_)' | sort) | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
