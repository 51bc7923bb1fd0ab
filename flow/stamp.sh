#!/bin/sh
# ============================================================================
# stamp.sh  Run a flow stage when its inputs change
# ============================================================================
# stamp.sh STAMP OUTPUT SETTINGS INPUT... -- COMMAND...

set -e
stamp=$1
output=$2
settings=$3
shift 3

inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  [ -f "$1" ] || { echo "stamp: input $1 is missing" >&2; exit 1; }
  inputs="$inputs $1"
  shift
done
shift

# The stamp holds a hash of the settings and of every input's content, so a
# rebuilt but identical input does not rerun the stage.
# Paths are left out, so that the same build reached through a link or
# another folder name is not rebuilt.
hash=$( { printf '%s\n' "$settings"; sha256sum $inputs | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1)
stage=$(basename "$stamp" .stamp)
if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$stage: inputs unchanged"
  exit 0
fi

rm -f "$stamp"
echo "$stage: running"
"$@"
[ -f "$output" ] || { echo "stamp: $stage wrote no $output" >&2; exit 1; }
echo "$hash" > "$stamp"
