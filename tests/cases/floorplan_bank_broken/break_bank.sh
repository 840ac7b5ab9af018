#!/bin/bash
# usage: break_bank.sh PLACED.def OUTPUT.def MACRO DX DY [ORIENT]
# DX and DY are in the layout's database units.
set -eu
awk -v name="$3" -v dx="$4" -v dy="$5" -v orient="${6:-}" '
    $1 == "-" && $2 == name && $5 == "FIXED" && $6 == "(" && $9 == ")" {
        $7 += dx
        $8 += dy
        if (orient != "") $10 = orient
        $0 = "    " $0
        found = 1
    }
    { print }
    END { exit !found }
' "$1" > "$2" || { echo "macro $3 was not found fixed in $1"; exit 1; }
