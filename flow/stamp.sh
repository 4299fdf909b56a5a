#!/bin/sh
# Rewrites a stage's stamp only when the content of its inputs has changed,
# so make reruns a stage by content and not by file dates.
# usage: stamp.sh STAMP SETTINGS FILE...
set -e
stamp=$1
settings=$2
shift 2
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
    test -f "$file" || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done
new=$( { echo "$settings"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    echo "$new" > "$stamp"
fi
