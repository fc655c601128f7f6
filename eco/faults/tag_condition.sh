#!/bin/sh
# Tag condition mutants of the metal-only change

set -e

# Pick the mutant condition
case "$1" in
one_track)
    mutant="count != 5'd0"
    ;;
bit1_lost)
    mutant="count[4:2] != 3'd0"
    ;;
bit4_lost)
    mutant="count[3:1] != 3'd0"
    ;;
*)
    echo "tag_condition: unknown mutant '$1'" >&2
    exit 2
    ;;
esac

# Build the patched copy
make eco-source
file=build/btag_top_eco/src/rtl/eval_slice.v

# Replace the two-track condition, which must appear exactly once
found=$(grep -c -F "count[4:1] != 4'd0" "$file" || true)
if [ "$found" != 1 ]; then
    echo "tag_condition: $found two-track conditions in $file, expected 1" >&2
    exit 1
fi
sed -i "s/count\[4:1\] != 4'd0/$mutant/" "$file"
grep -q -F "$mutant" "$file"
echo "tag_condition: $1, tag condition now $mutant in $file"
