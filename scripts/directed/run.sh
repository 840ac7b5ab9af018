#!/bin/bash
# usage: DIRECTED_SIM="SIMULATOR COMMAND" scripts/directed/run.sh bench|faults WORK_DIR
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-}
work=${2:-}
rtl_list=rtl/region_stabilizer_ihp.f
bench=(model/region_model.sv tests/directed/region_stabilizer_directed_tb.sv)
read -r -a periods <<< "${DIRECTED_PERIODS:-9.708 8.333}"

# each failing case: the bench run that must fail, and the first failure that it must report
cases=(wait_past_readout first_beat_tlast status_after_presetn vector_error_running)
declare -A case_patch=([wait_past_readout]=readout_active.patch [first_beat_tlast]=first_beat_unchecked.patch
                       [status_after_presetn]=first_request_loaded.patch [vector_error_running]=running_kept.patch)
declare -A case_test=([wait_past_readout]=wait_boundary [first_beat_tlast]=first_beat_tlast
                      [status_after_presetn]=status_presetn [vector_error_running]=vector_error)
declare -A case_message=(
    [wait_past_readout]='directed: wait_boundary after the last word: WAIT_COUNT reads 1, expected 0'
    [first_beat_tlast]='directed: first_beat_tlast: MASK_ERRORS reads 0, expected 1'
    [status_after_presetn]='directed: status_presetn offset 0: VECTOR_ERRORS reads 5 after presetn'
    [vector_error_running]='directed: vector_error mask waiting: frame 1'"'"'s mask input took 1 of its 3990 beats left')

cannot() {
    echo "FAIL unit_directed  $*"
    exit 2
}

[ "$mode" = bench ] || [ "$mode" = faults ] || cannot "usage: $0 bench|faults WORK_DIR"
[ -n "$work" ] || cannot "usage: $0 bench|faults WORK_DIR"
[ -n "${DIRECTED_SIM:-}" ] || cannot "DIRECTED_SIM names no simulator command"
[ -n "${PDK_ROOT:-}" ] || cannot "PDK_ROOT is not set"
[ ${#periods[@]} -gt 0 ] || cannot "no clk period given"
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
mkdir -p "$work" || cannot "$work can't be made"
work=$(realpath "$work")

# $1: folder that holds rtl/, $2: run folder
write_list() {
    {
        printf -- '-v %s\n' "${libraries[@]}"
        sed -e 's/#.*//' -e '/^[[:space:]]*$/d' -e "s|^|$1/|" "$root/$rtl_list"
        printf '%s\n' "${bench[@]/#/$root/}"
    } > "$2/sim.f"
}

# $1: run folder, $2: log name, then plusargs
simulate() {
    local dir=$1 log=$2
    shift 2
    (cd "$dir" && timeout 600 $DIRECTED_SIM -f sim.f "$@") > "$dir/$log" 2>&1
}

if [ "$mode" = bench ]; then
    dir=$work/as_is
    rm -rf "$dir"
    mkdir -p "$dir"
    write_list "$root" "$dir"
    failed=0
    for period in "${periods[@]}"; do
        log=period_$period.log
        simulate "$dir" "$log" +test=all +period_ns="$period"
        status=$?
        sections=$(grep -cE '^directed: .*: passed$' "$dir/$log")
        if [ $status -eq 0 ] && grep -qx 'DIRECTED PASS' "$dir/$log"; then
            echo "PASS unit_directed  clk at $period ns: $sections sections passed"
            grep -E '^directed: (wait_boundary|first_beat_tlast|vector_error).*(edge|edges) ' "$dir/$log" | sed 's/^/    /'
            grep -m 1 -E '^directed: status_presetn .* ns after the release$' "$dir/$log" | sed 's/^/    /'
        else
            echo "FAIL unit_directed  clk at $period ns: exit $status, $sections sections passed"
            grep -E '^directed: .*: [0-9]+ checks failed$' "$dir/$log" | sed 's/^/    /'
            grep -E '^(ERROR|FATAL): .* directed: ' "$dir/$log" \
                | sed -e 's/^[A-Z]*: [^ ]* //' -e 's/^/    /' | head -n 12
            tail -n 3 "$dir/$log"
            failed=1
        fi
    done
    exit $failed
fi

# each case on a copy of the RTL with its fault put back, at the first period
failed=0
for name in "${cases[@]}"; do
    dir=$work/$name
    patch_file=$root/tests/cases/$name/${case_patch[$name]}
    [ -r "$patch_file" ] || { echo "FAIL $name  $patch_file can't be read"; failed=1; continue; }
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r "$root/rtl" "$dir/"
    if ! patch -s -d "$dir" -p1 < "$patch_file"; then
        echo "FAIL $name  $(basename "$patch_file") does not apply to rtl/"
        failed=1
        continue
    fi
    write_list "$dir" "$dir"
    simulate "$dir" run.log +test="${case_test[$name]}" +period_ns="${periods[0]}"
    status=$?
    if [ $status -ne 0 ] && grep -qF "${case_message[$name]}" "$dir/run.log"; then
        echo "PASS $name  $(basename "$patch_file") fails +test=${case_test[$name]}: exit $status"
        grep -E '^ERROR: .* directed: ' "$dir/run.log" | sed -e 's/^ERROR: [^ ]* //' -e 's/^/    /' | head -n 6
        grep -E '^FATAL: .* directed: ' "$dir/run.log" | sed -e 's/^FATAL: [^ ]* //' -e 's/^/    /' | head -n 1
    else
        echo "FAIL $name  $(basename "$patch_file"): exit $status without '${case_message[$name]}'"
        tail -n 10 "$dir/run.log"
        failed=1
    fi
done
exit $failed
