#!/bin/bash
# usage: flip_macro.sh PLACED.def OUTPUT.def
set -eu
sed -E '/^ *- u_pair2[^ ]*u_bank_a[^ ]*u_macro /s/\) FS ;/) N ;/' "$1" > "$2"
if cmp -s "$1" "$2"; then
    echo "u_pair2 bank A was not found in FS in $1"
    exit 1
fi
