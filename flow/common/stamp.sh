#!/bin/sh
# Content stamp
set -eu

stamp=$1
shift

# Hash each file's content, and every other word as it stands
inputs=$(for item in "$@"; do
    if [ -f "$item" ]; then
        printf '%s %s\n' "$item" "$(sha256sum < "$item" | cut -c1-64)"
    else
        printf '%s\n' "$item"
    fi
done)
hash=$(printf '%s\n' "$inputs" | sha256sum | cut -c1-64)

# Rewrite the stamp only on a new hash, so make follows content, not dates
# The inputs list beside it shows, against the one before, what changed.
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    if [ -f "$stamp.inputs" ]; then
        mv "$stamp.inputs" "$stamp.inputs.before"
    fi
    printf '%s\n' "$inputs" > "$stamp.inputs"
    echo "$hash" > "$stamp"
    echo "[stamp] $stamp: new inputs"
fi
