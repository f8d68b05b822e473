#!/bin/sh
# Content stamp for make
# Rewrite the stamp only when the inputs' content changes, so a stage reruns on content, not dates.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(for f in "$@"; do printf '%s ' "$f"; if [ -f "$f" ]; then sha256sum < "$f"; else echo missing; fi; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
  echo "stamp: $stamp changed"
fi
