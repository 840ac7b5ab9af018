#!/bin/bash
# usage: UNIT_SIM="SIMULATOR COMMAND" UNIT_MODELS="CELL AND SRAM MODELS" tests/cases/unit_mutants/run.sh WORK_DIR [CASE...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-}
[ -n "$work" ] || { echo "usage: $0 WORK_DIR [CASE...]"; exit 2; }
shift
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(capture_reset stage1_reset empty_a free_here even_word_out)
[ -n "${UNIT_SIM:-}" ] || { echo "FAIL unit_mutants no simulator command in UNIT_SIM"; exit 2; }

# testbench and RTL files of each case
declare -A bench=([capture_reset]=bank_pair_reset_tb [stage1_reset]=sync_cell_tb [empty_a]=buffer_control_tb
                  [free_here]=vector_buffer_tb [even_word_out]=fetch_reads_tb)
declare -A files=([capture_reset]="ihp/clock_gate.sv ihp/map_sram.sv bank_pair.sv"
                  [stage1_reset]="ihp/sync_cell.sv"
                  [empty_a]="buffer_control.sv"
                  [free_here]="ihp/clock_gate.sv vector_buffer.sv"
                  [even_word_out]="ihp/clock_gate.sv ihp/map_sram.sv warp_address.sv bank_pair.sv")

models=()
for model in ${UNIT_MODELS:-}; do
    [ -r "$model" ] || { echo "FAIL unit_mutants model $model can't be read"; exit 2; }
    models+=(-v "$model")
done

# the testbench on the RTL as it is, which must pass, and on a copy with the mutant, which must fail
failed=0
for name in "${cases[@]}"; do
    [ -n "${bench[$name]:-}" ] || { echo "FAIL $name unknown case"; failed=1; continue; }
    dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir/as_is" "$dir/mutant"
    cp -r "$root/rtl" "$dir/mutant/"
    if ! patch -s -d "$dir/mutant" -p1 < "$here/$name.patch"; then
        echo "FAIL $name $name.patch does not apply to the RTL"
        failed=1
        continue
    fi
    for variant in as_is mutant; do
        rtl=$root/rtl
        [ $variant = mutant ] && rtl=$dir/mutant/rtl
        sources=()
        for file in ${files[$name]}; do sources+=("$rtl/$file"); done
        (cd "$dir/$variant" && timeout 900 $UNIT_SIM --top "${bench[$name]}" "${models[@]}" "${sources[@]}" \
            "$root/tests/unit/${bench[$name]}.sv" +seed=1) > "$dir/$variant.log" 2>&1
        status=$?
        passed=0
        grep -qx 'UNIT PASS' "$dir/$variant.log" && passed=1
        if [ $variant = as_is ] && [ $status -eq 0 ] && [ $passed -eq 1 ]; then
            echo "PASS $name ${bench[$name]} passes on the RTL"
        elif [ $variant = mutant ] && [ $status -ne 0 ] && [ $passed -eq 0 ] \
                && grep -qE 'checks failed' "$dir/$variant.log"; then
            echo "PASS $name ${bench[$name]} fails on the mutant: $(grep -m1 -oE '[a-z_]+: [0-9]+ checks failed' "$dir/$variant.log")"
        else
            echo "FAIL $name $variant: exit $status"
            tail -n 15 "$dir/$variant.log"
            failed=1
        fi
    done
done
exit $failed
