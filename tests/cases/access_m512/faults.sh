#!/bin/bash
# usage: tests/cases/access_m512/faults.sh WORK_DIR
# Each case breaks the memory derivative's wrapper, and the monitor must fail on it.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:?work folder}
rtl_list=rtl/region_stabilizer_ihp_m512.f
passed=0
failed=0

[ -n "${ACCESS_SIM:-}" ] || { echo "FAIL access_m512_fault  ACCESS_SIM names no simulator command"; exit 2; }
rm -rf "$work"
mkdir -p "$work" || { echo "FAIL access_m512_fault  $work can't be made"; exit 2; }
work=$(realpath "$work")

# expect NAME PATTERN PATCH|- [run.py options]
expect() {
    local name=$1 pattern=$2 patch_file=$3 status
    shift 3
    mkdir -p "$work/$name"
    cp -r "$root/rtl" "$work/$name/"
    if [ "$patch_file" != - ] && ! patch -s -d "$work/$name" -p1 < "$root/tests/cases/access_m512/$patch_file"; then
        echo "FAIL $name: $patch_file does not apply to rtl/"
        failed=$((failed + 1))
        return
    fi
    python3 "$root/tests/access/run.py" --rtl-list "$work/$name/$rtl_list" --root "$work/$name" \
        --memory m512 --out "$work/$name/counts" "$@" > "$work/$name/check.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -qE "$pattern" "$work/$name/check.log"; then
        echo "PASS $name: exit $status, $(grep -m 1 -E "$pattern" "$work/$name/check.log")"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status without '$pattern', log in $work/$name/check.log"
        failed=$((failed + 1))
    fi
}

# the lower macro is enabled with every access of its bank
expect both_enabled '^FAIL both_macros ' both_enabled.patch

# the upper macro's A_REN follows every read of its bank
expect unselected_read '^FAIL unselected_access .*upper macro: A_MEN 0 with A_WEN 0 A_REN 1' unselected_read.patch

# the unchanged wrapper against bank counts with one write fewer in frame 3
python3 "$root/tests/access/run.py" --rtl-list "$root/$rtl_list" --root "$root" --memory m512 \
    --out "$work/reference" > "$work/reference.log" 2>&1 \
    || { echo "FAIL access_m512_fault  the unchanged wrapper fails, log in $work/reference.log"; exit 2; }
mkdir -p "$work/changed"
cp "$work/reference/access_window.csv" "$work/changed/"
awk -F, -v OFS=, '!done && $1 == 3 && $9 > 0 { $9 -= 1; done = 1 } { print }' \
    "$work/reference/access_counts.csv" > "$work/changed/access_counts.csv"
expect bank_counts '^FAIL bank_counts frame 3 bank [AB][0-3]: writes [0-9]+ against [0-9]+$' - --same-as "$work/changed"

echo "access_m512_fault: $passed passed, $failed failed"
[ $failed -eq 0 ]
