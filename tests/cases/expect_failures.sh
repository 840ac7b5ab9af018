#!/bin/bash
# usage: tests/cases/expect_failures.sh PLACED.def SCAN_CHAINS.txt STITCHED.v WORK_DIR [SETTINGS.mk]
# Each case breaks one target, and its check must fail on that target.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
def=${1:?placed layout}
chains=${2:?chain order file}
netlist=${3:?stitched netlist}
work=${4:?work folder}
settings=${5:-$root/flow/config.mk}
mkdir -p "$work"
passed=0
failed=0

expect() {
    local name=$1 pattern=$2 status
    shift 2
    "$@" > "$work/$name.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -qE "$pattern" "$work/$name.log"; then
        echo "PASS $name: exit $status, $(grep -E "$pattern" "$work/$name.log" | head -n 1)"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status without '$pattern', log in $work/$name.log"
        failed=$((failed + 1))
    fi
}

# The memory derivative's banks are two macros each, and its floorplan cases
# run with its own settings, which name each bank's channel rows.
banks=0
floorplan_settings=()
wide_halo=$root/tests/cases/floorplan_wide_halo/config.mk
if grep -qE '^(export +)?FLOORPLAN_BANK_ROWS *=' "$settings"; then
    banks=1
    floorplan_settings=("$settings")
    wide_halo=$root/tests/cases/floorplan_bank_broken/wide_halo.mk
fi

expect floorplan_wide_halo '^FAIL halo_setting ' \
    "$root/scripts/check_floorplan.sh" "$def" "$chains" "$wide_halo"

if [ $banks -eq 1 ]; then
    break_bank=$root/tests/cases/floorplan_bank_broken/break_bank.sh
    site_width=$(awk '$1 == "ROW" && $11 == "STEP" { print $12; exit }' "$def")
    row_height=$(awk '$1 == "ROW" { print $5 }' "$def" | sort -un | awk 'NR > 1 { print $1 - last; exit } { last = $1 }')
    bank_case() {
        local name=$1 pattern=$2
        shift 2
        if "$break_bank" "$def" "$work/$name.def" "$@"; then
            expect "$name" "$pattern" "$root/scripts/check_floorplan.sh" "$work/$name.def" "$chains" "$settings"
        else
            echo "FAIL $name: the layout could not be changed"
            failed=$((failed + 1))
        fi
    }
    bank_case floorplan_bank_turned '^FAIL bank_orient2A ' u_pair2.u_bank_a.u_macro_lower 0 0 N
    bank_case floorplan_bank_offset '^FAIL bank_place1A ' u_pair1.u_bank_a.u_macro_upper "$site_width" 0
    bank_case floorplan_bank_short '^FAIL bank_place0B .* channel [0-9.]+ um with' u_pair0.u_bank_b.u_macro_upper 0 "-$row_height"
elif "$root/tests/cases/floorplan_flipped_macro/flip_macro.sh" "$def" "$work/flipped.def"; then
    expect floorplan_flipped_macro '^FAIL macro_orient2 ' \
        "$root/scripts/check_floorplan.sh" "$work/flipped.def" "$chains"
else
    echo "FAIL floorplan_flipped_macro: the layout could not be changed"
    failed=$((failed + 1))
fi

if "$root/tests/cases/floorplan_used_spare/use_spare.sh" "$def" "$work/used_spare.def"; then
    expect floorplan_used_spare '^FAIL scan_chains .* 1 of [0-9]+ scan flops on no chain' \
        "$root/scripts/check_floorplan.sh" "$work/used_spare.def" "$chains" "${floorplan_settings[@]}"
else
    echo "FAIL floorplan_used_spare: the layout could not be changed"
    failed=$((failed + 1))
fi

if python3 "$root/tests/cases/scan_shift_broken_chain/rewire.py" --netlist "$netlist" --chains "$chains" \
        --output "$work/broken_chain.v"; then
    expect scan_shift_broken_chain '^scan shift: chain 3 on clk, .* [1-9][0-9]* mismatches$' \
        python3 "$root/scripts/scan_shift/run.py" --netlist "$work/broken_chain.v" --chains "$chains" \
        --work "$work/broken_chain"
else
    echo "FAIL scan_shift_broken_chain: the netlist could not be changed"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
