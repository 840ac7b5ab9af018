#!/bin/bash
# usage: tests/access/faults.sh WORK_DIR
# Each case breaks the design or the operating condition, and the monitor must fail on it.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?work folder}
rtl_list=rtl/region_stabilizer_ihp.f
passed=0
failed=0

[ -n "${ACCESS_SIM:-}" ] || { echo "FAIL access_fault  ACCESS_SIM names no simulator command"; exit 2; }
rm -rf "$work"
mkdir -p "$work" || { echo "FAIL access_fault  $work can't be made"; exit 2; }
work=$(realpath "$work")

# expect NAME PATTERN PATCH|- [run.py options]
expect() {
    local name=$1 pattern=$2 patch_file=$3 status
    shift 3
    mkdir -p "$work/$name"
    cp -r "$root/rtl" "$work/$name/"
    if [ "$patch_file" != - ] && ! patch -s -d "$work/$name" -p1 < "$root/tests/access/$patch_file"; then
        echo "FAIL $name: $patch_file does not apply to rtl/"
        failed=$((failed + 1))
        return
    fi
    python3 "$root/tests/access/run.py" --rtl-list "$work/$name/$rtl_list" --root "$work/$name" \
        --out "$work/$name/counts" "$@" > "$work/$name/check.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -qE "$pattern" "$work/$name/check.log"; then
        echo "PASS $name: exit $status, $(grep -m 1 -E "$pattern" "$work/$name/check.log")"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status without '$pattern', log in $work/$name/check.log"
        failed=$((failed + 1))
    fi
}

# the fetch reads the buffer that the packer writes
expect wrong_buffer '^FAIL zero_count frame 2 ' wrong_buffer.patch

# the macro wrapper raises A_REN with every write
expect read_with_write '^FAIL two_accesses ' read_with_write.patch

# frames back to back, so the readout runs into the next update
expect readout_overlap '^FAIL readout_overlap ' - --test early_tuser

echo "access_fault: $passed passed, $failed failed"
[ $failed -eq 0 ]
