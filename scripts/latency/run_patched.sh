#!/bin/bash
# usage: scripts/latency/run_patched.sh PATCH WORK_DIR
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=${1:-}
work=${2:-}
rtl_list=rtl/region_stabilizer_ihp.f
bench=(model/region_model.sv tb/region_stabilizer_tb.sv)
run=+test=workload
# the latency assertion by default, or the one that ASSERTION matches
fired=${ASSERTION:-'region_stabilizer: (write without a beat taken|beat taken) [0-9]+ edges before'}
check=${CHECK_NAME:-latency}

cannot() {
    echo "FAIL $check       $*"
    exit 2
}

[ -n "$patch_file" ] && [ -n "$work" ] || cannot "usage: $0 PATCH WORK_DIR"
[ -r "$patch_file" ] || cannot "$patch_file can't be read"
[ -n "${LATENCY_SIM:-}" ] || cannot "LATENCY_SIM names no simulator command"
[ -n "${PDK_ROOT:-}" ] || cannot "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
)
for path in "${libraries[@]}" "${bench[@]/#/$root/}" "$root/$rtl_list"; do
    [ -r "$path" ] || cannot "$path can't be read"
done
patch_file=$(realpath "$patch_file")
mkdir -p "$work" || cannot "$work can't be made"
work=$(realpath "$work")

# one bench run on the RTL as it is, then on a patched copy
for copy in as_is patched; do
    rm -rf "$work/$copy"
    mkdir -p "$work/$copy"
    cp -r "$root/rtl" "$work/$copy/"
    if [ $copy = patched ]; then
        patch -s -d "$work/$copy" -p1 < "$patch_file" || cannot "$patch_file does not apply to rtl/"
    fi
    {
        printf -- '-v %s\n' "${libraries[@]}"
        sed -e 's/#.*//' -e '/^[[:space:]]*$/d' -e "s|^|$work/$copy/|" "$root/$rtl_list"
        printf '%s\n' "${bench[@]/#/$root/}"
    } > "$work/$copy/sim.f"
    (cd "$work/$copy" && timeout 600 $LATENCY_SIM -f sim.f $run) > "$work/$copy/sim.log" 2>&1
    status=$?
    count=$(grep -cE "$fired" "$work/$copy/sim.log")
    first=$(grep -m1 -E "$fired" "$work/$copy/sim.log" | sed "s|$work/$copy/||")
    bench_result=$(grep -m1 -E '^BENCH (PASS|FAIL)' "$work/$copy/sim.log")
    if [ $copy = as_is ]; then
        if [ $status -eq 0 ] && [ "$count" -eq 0 ] && [ "$bench_result" = "BENCH PASS" ]; then
            echo "PASS as_is         $run passes on the RTL as it is, the $check assertion silent"
        else
            echo "FAIL as_is         $run on the RTL as it is: exit $status, $count $check errors, ${bench_result:-no bench result}"
            tail -n 10 "$work/$copy/sim.log"
            exit 1
        fi
    else
        if [ $status -ne 0 ] && [ "$count" -gt 0 ]; then
            echo "PASS patched       $(basename "$patch_file"): exit $status, $count $check errors, first: $first"
            echo "$check: the bench itself reports ${bench_result:-no result} on the patched copy"
        else
            echo "FAIL patched       $(basename "$patch_file"): exit $status and $count $check errors, the assertion did not fire"
            tail -n 10 "$work/$copy/sim.log"
            exit 1
        fi
    fi
done
