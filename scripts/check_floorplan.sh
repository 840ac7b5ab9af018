#!/bin/bash
# usage: scripts/check_floorplan.sh PLACED.def SCAN_CHAINS.txt [SETTINGS.mk]
# PLACED.def is the legalized placement, before any timing repair (3_place).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
def=${1:-}
chains=${2:-}
settings=${3:-$root/flow/config.mk}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

if [ -z "$def" ] || [ -z "$chains" ]; then
    echo "FAIL inputs             usage: $0 PLACED.def SCAN_CHAINS.txt [SETTINGS.mk]"
    exit 2
fi
for path in "$def" "$chains" "$settings" "$flow_home/Makefile"; do
    if [ ! -r "$path" ]; then
        echo "FAIL inputs             $path can't be read"
        exit 2
    fi
done

# settings as the flow sees them, platform defaults included
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
names="PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS MAX_ROUTING_LAYER MACRO_PLACE_HALO MACRO_BLOCKAGE_HALO FLOORPLAN_UTILIZATION FLOORPLAN_PAIR_EDGES FLOORPLAN_PAIR_CHANNELS FLOORPLAN_EDGE_TOLERANCE FLOORPLAN_DIE FLOORPLAN_NOTCH FLOORPLAN_BANK_ROWS"
if ! make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$(realpath "$settings")" \
        WORK_HOME="$scratch" $(printf 'print-%s ' $names) > "$scratch/settings.txt" 2>&1; then
    echo "FAIL inputs             the flow's settings can't be read from $settings"
    sed 's/^/    /' "$scratch/settings.txt"
    exit 2
fi
setting() {
    sed -n "s/^$1: *//p" "$scratch/settings.txt" | tail -n 1
}

export CHECK_DEF=$(realpath "$def")
export CHECK_CHAINS=$(realpath "$chains")
export CHECK_LEFS="$(setting TECH_LEF) $(setting SC_LEF) $(setting ADDITIONAL_LEFS)"
export CHECK_MAX_ROUTING_LAYER=$(setting MAX_ROUTING_LAYER)
export CHECK_MACRO_PLACE_HALO=$(setting MACRO_PLACE_HALO)
export CHECK_MACRO_BLOCKAGE_HALO=$(setting MACRO_BLOCKAGE_HALO)
export CHECK_UTILIZATION=$(setting FLOORPLAN_UTILIZATION)
export CHECK_PAIR_EDGES=$(setting FLOORPLAN_PAIR_EDGES)
export CHECK_PAIR_CHANNELS=$(setting FLOORPLAN_PAIR_CHANNELS)
export CHECK_EDGE_TOLERANCE=$(setting FLOORPLAN_EDGE_TOLERANCE)
export CHECK_DIE=$(setting FLOORPLAN_DIE)
export CHECK_NOTCH=$(setting FLOORPLAN_NOTCH)
export CHECK_BANK_ROWS=$(setting FLOORPLAN_BANK_ROWS)

openroad -no_init -no_splash -exit -threads 4 "$root/scripts/check_floorplan.tcl" > "$scratch/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$' "$scratch/check.log"
if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$scratch/check.log"; then
    echo "FAIL check              the check stopped early:"
    grep -vE '^(PASS|FAIL) ' "$scratch/check.log" | tail -n 15 | sed 's/^/    /'
    exit 2
fi
exit $status
