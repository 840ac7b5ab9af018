#!/bin/bash
# usage: tests/cases/mutant_proofs/run.sh WORK_DIR [CASE...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-}
[ -n "$work" ] || { echo "usage: $0 WORK_DIR [CASE...]"; exit 2; }
shift
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(frame_drop select_valid)
command -v sby > /dev/null || { echo "FAIL mutant_proofs sby not found"; exit 2; }

# module file of each case, and the assumption that states its input rule
declare -A source=([frame_drop]=rtl/mask_input.sv [select_valid]=rtl/map_readout.sv)
declare -A rule=([frame_drop]='assume (s_mask_tvalid' [select_valid]='assume (edge_in_reset)')

failed=0
for name in "${cases[@]}"; do
    [ -n "${source[$name]:-}" ] || { echo "FAIL $name unknown case"; failed=1; continue; }
    file=$(basename "${source[$name]}")
    module=${file%.sv}
    dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir/src"
    cp "$root/${source[$name]}" "$dir/src/$file"
    cp "$root/${source[$name]}" "$dir/src/mutant.sv"
    if ! patch -s "$dir/src/mutant.sv" < "$here/$name.patch"; then
        echo "FAIL $name $name.patch does not apply to ${source[$name]}"
        failed=1
        continue
    fi
    mv "$dir/src/mutant.sv" "$dir/src/${module}_mutant.sv"
    cp "$here/$name.sby" "$here/${name}"_*.sv "$dir/src/"

    # the proof, then the same proof without the input rule, which must fail
    for variant in proof free; do
        if [ $variant = free ]; then
            grep -qF "${rule[$name]}" "$dir/src/${name}_check.sv" || { echo "FAIL $name no input rule found"; failed=1; break; }
            grep -vF "${rule[$name]}" "$dir/src/${name}_check.sv" > "$dir/src/check.tmp"
            mv "$dir/src/check.tmp" "$dir/src/${name}_check.sv"
        fi
        (cd "$dir/src" && timeout 1200 sby -f -d "$dir/$variant" "$name.sby") > "$dir/$variant.log" 2>&1
        status=$?
        result=$(grep -m1 -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)[^)]*\)' "$dir/$variant.log")
        if [ $variant = proof ] && [ $status -eq 0 ] && [ "${result#DONE (PASS}" != "$result" ]; then
            echo "PASS $name the mutant equals the module: $result"
        elif [ $variant = free ] && [ "${result#DONE (FAIL}" != "$result" ]; then
            echo "PASS $name without its input rule the mutant differs: $result"
        else
            echo "FAIL $name $variant: exit $status, ${result:-no result}"
            tail -n 15 "$dir/$variant.log"
            failed=1
        fi
    done
done
exit $failed
