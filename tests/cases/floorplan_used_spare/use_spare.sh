#!/bin/bash
# usage: use_spare.sh PLACED.def OUTPUT.def
set -eu
sed -E 's/^( *- spare_00_low0 \( spare_00_tielo0 L_LO \))/\1 ( spare_00_flop Q )/' "$1" > "$2"
if cmp -s "$1" "$2"; then
    echo "no net spare_00_low0 in $1"
    exit 1
fi
