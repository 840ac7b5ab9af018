#!/bin/bash
# usage: tools/equiv/run.sh --netlist NET.v --stages DIR --rtl-list FILE.f --work DIR [--via NET.v] [--root DIR] [--budget SECONDS]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
top=region_stabilizer
budget=600
threads=4
netlist= stages= rtl_list= work= via=

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2 ;;
        --stages) stages=$2 ;;
        --rtl-list) rtl_list=$2 ;;
        --work) work=$2 ;;
        --via) via=$2 ;;
        --budget) budget=$2 ;;
        --root) root=$(cd "$2" && pwd) ;;
        *) echo "FAIL inputs   unknown argument $1"; exit 2 ;;
    esac
    shift 2
done

cannot() {
    echo "FAIL equiv    $*"
    exit 2
}

[ -n "$netlist" ] && [ -n "$stages" ] && [ -n "$rtl_list" ] && [ -n "$work" ] \
    || cannot "usage: $0 --netlist NET.v --stages DIR --rtl-list FILE.f --work DIR [--via NET.v] [--root DIR] [--budget SECONDS]"
for path in "$netlist" $via "$rtl_list"; do
    [ -r "$path" ] || cannot "$path can't be read"
done
[ -d "$stages" ] || cannot "$stages, the synthesis stages, not found"
[ -n "${SYNTH_LIBS:-}" ] || cannot "SYNTH_LIBS names no Liberty file"
for lib in $SYNTH_LIBS; do
    [ -r "$lib" ] || cannot "$lib can't be read"
done
command -v gatesyn > /dev/null || cannot "gatesyn not found"
command -v eqcheck > /dev/null || cannot "eqcheck not found"
netlist=$(realpath "$netlist")
[ -z "$via" ] || via=$(realpath "$via")
mkdir -p "$work" || cannot "$work can't be made"
work=$(realpath "$work")

# a copy of a netlist with scan_out turned into an internal bus
without_scan_out() {
    python3 - "$1" "$2" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
text, ports = re.subn(r",\s*scan_out\s*\)\s*;", ");", text, count=1)
if not ports:
    text, ports = re.subn(r"\(\s*scan_out\s*,", "(", text, count=1)
if not ports:
    text, ports = re.subn(r",\s*scan_out\s*,", ",", text, count=1)
text, declarations = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if ports != 1 or declarations != 1:
    sys.exit(f"{sys.argv[1]}: {ports} scan_out port entries and {declarations} declarations changed, not 1 and 1")
open(sys.argv[2], "w").write(text)
EOF
}

# One proof in a folder of its own. eqcheck refuses a path through a symbolic
# link and inputs in its own folder, so it runs in the real folder with its
# inputs one folder below.
prove() {
    local folder=$1 template=$2 golden_name=$3 candidate_name=$4 liberty start status seconds
    liberty=$(for lib in $SYNTH_LIBS; do printf "'%s', " "$lib"; done)
    sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
        "$here/$template" > "$folder/job.yaml"
    start=$(date +%s)
    (cd "$folder" && timeout $((budget + 300)) eqcheck --config job.yaml) > "$folder/run.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    grep -E 'diagnosis:|Verdict:' "$folder/run.log" | sed 's/^.*\[eqcheck\] /    /' | head -n 12
    case $status in
        0) echo "PASS equiv    $candidate_name equals $golden_name in functional mode, $seconds s" ;;
        1) echo "FAIL equiv    $candidate_name differs from $golden_name, $seconds s" ;;
        2) echo "FAIL equiv    no proof that $candidate_name equals $golden_name, $seconds s" ;;
        124) echo "FAIL equiv    eqcheck ran past $((budget + 300)) s on $candidate_name" ;;
        *) echo "FAIL equiv    eqcheck exit $status on $candidate_name, $seconds s, log in $folder/run.log" ;;
    esac
    return $status
}

# the RTL against the netlist, or against the one that the netlist came from
rtl_work=$work/rtl
rm -rf "$rtl_work"
mkdir -p "$rtl_work/in"
sources=()
while read -r line; do
    line=${line%%#*}
    line=${line%%//*}
    line=$(echo "$line" | xargs)
    [ -z "$line" ] && continue
    case $line in +*) continue ;; esac
    [ -r "$root/$line" ] || cannot "$root/$line, listed in $rtl_list, can't be read"
    sources+=("$root/$line")
done < "$rtl_list"
[ ${#sources[@]} -gt 0 ] || cannot "$rtl_list lists no source"
lib_options=()
for lib in $SYNTH_LIBS; do
    lib_options+=(--lib "$lib")
done
gatesyn ref --top $top "${lib_options[@]}" --remove-port scan_out --findings "$rtl_work/in/ref.findings" \
    -o "$rtl_work/in/ref.v" "${sources[@]}" > "$rtl_work/ref.log" 2>&1 \
    || { tail -n 20 "$rtl_work/ref.log"; cannot "the reference was not written, log in $rtl_work/ref.log"; }
first=${via:-$netlist}
without_scan_out "$first" "$rtl_work/in/net.v" || cannot "scan_out not taken off $first"
cp -r "$stages" "$rtl_work/in/stages"

echo "equiv: $(basename "$first") against the RTL in $rtl_list, budget $budget s"
prove "$rtl_work" job.yaml.in "the RTL" "$(basename "$first")" || exit 1

# the netlist against the one that it came from, cell for cell
if [ -n "$via" ]; then
    gates_work=$work/gates
    rm -rf "$gates_work"
    mkdir -p "$gates_work/in"
    cp "$rtl_work/in/net.v" "$gates_work/in/golden.v"
    without_scan_out "$netlist" "$gates_work/in/net.v" || cannot "scan_out not taken off $netlist"
    echo "equiv: $(basename "$netlist") against $(basename "$via"), budget $budget s"
    prove "$gates_work" job_gates.yaml.in "$(basename "$via")" "$(basename "$netlist")" || exit 1
fi

echo "note: clk and pclk listed with control_rule off, so glitches and crossings are not checked here;"
echo "note: scan_en and test_mode held at 0 and scan_out left out, so the scan paths are not compared;"
echo "note: an x of the RTL may take any value, and a flop without reset any start value after the reset"
