#!/bin/sh
# ------------------------------------------------------------------
# stamp.sh
# Rewrites a stamp only when its inputs' content changes
# ------------------------------------------------------------------

stamp=$1
shift
sha256sum "$@" > "$stamp.new" || { rm -f "$stamp.new"; exit 1; }
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
