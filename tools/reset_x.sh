#!/bin/bash
set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: tools/reset_x.sh OUT_DIR NETLIST RTL_FILES..."; exit 2
fi
out=$1
netlist=$2
shift 2
rtl=("$@")
repo=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON:-python3}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=4
seed=1
time_limit_s=600
macros=("$repo"/tb/models/{fakeram_256x128,fakeram_256x64,fakeram7_256x32}.v)

fail() {
    echo "FAIL $1"; echo "check: reset X FAIL"; exit 1
}

# CELL MODELS AND COPIES
# The cell models give the netlist its flops and the RTL its clock gate cell.
rm -rf "$out"
mkdir -p "$out/rtl"
[ -s "$netlist" ] || fail "no netlist $netlist"
cp "$netlist" "$out/netlist.v"
cp "${rtl[@]}" "$out/rtl/" || fail "cannot copy the RTL"
$python "$repo/scripts/cell_models.py" --kit "$platform/verilog/stdcell" --out "$out/cells.v" \
    || fail "no cell models"

# Simulates one design from an unknown state through both resets and keeps its report in OUT/NAME.txt.
simulate() {
    local name=$1
    shift
    local started=$SECONDS
    timeout $time_limit_s poppy sim "$repo/tests/reset_x/reset_x_tb.sv" "$@" "$out/cells.v" "${macros[@]}" \
        --top reset_x_tb -nospecify --seed $seed --threads $threads --build-threads $threads \
        > "$out/$name.log" 2>&1
    local status=$?
    sed -n '/^ *output clock/,/^check:/p' "$out/$name.log" > "$out/$name.txt"
    if [ $status -ne 0 ]; then
        echo "FAIL simulation ended with status $status, see $out/$name.log" >> "$out/$name.txt"
    fi
    echo "$name: $((SECONDS - started)) s" >> "$out/$name.txt"
    [ $status -eq 0 ] && grep -q "^check: reset X PASS" "$out/$name.txt"
}

# RTL AND NETLIST
status=0
for design in rtl netlist; do
    if [ $design = rtl ]; then
        simulate rtl "$out"/rtl/*.sv
    else
        simulate netlist "$out/netlist.v"
    fi
    [ $? -eq 0 ] || status=1
    echo "== $design"
    cat "$out/$design.txt"
done
[ $status -eq 0 ] || { echo "check: reset X FAIL"; exit 1; }

# PLANTED FAULTS
# Copies of the RTL with one register's reset removed must fail with exactly the expected
# findings. Without its reset apb_slverr stays unknown while APB is idle, and the port readies
# are unknown in reset and recover after release.
plant() {
    local name=$1 file=$2 assignment=$3
    mkdir -p "$out/faults/$name"
    cp "$out"/rtl/*.sv "$out/faults/$name/"
    sed -i "0,/$assignment/{//d}" "$out/faults/$name/$file"
    [ "$(diff "$out/rtl/$file" "$out/faults/$name/$file" | grep -c '^<')" -eq 1 ] \
        || fail "cannot plant $name: '$assignment' not found once in $file"
    if simulate "fault_$name" "$out/faults/$name"/*.sv; then
        fail "the reset check passed the planted fault $name"
    fi
    grep "^FAIL" "$out/fault_$name.txt" | cut -d, -f1 > "$out/faults/$name/findings.txt"
    if ! diff "$out/faults/$name/findings.txt" "$repo/tests/reset_x/$name.expected" > /dev/null; then
        cat "$out/fault_$name.txt"
        fail "the planted fault $name gave other findings"
    fi
    echo "planted fault $name rejected: $(grep -c "^FAIL" "$out/faults/$name/findings.txt") expected findings"
}

plant slverr_reset txs_apb.sv "apb_slverr <= 1'b0;"
plant ready_reset txs_skid.sv "ready_q *<= 1'b0;"
echo "check: reset X PASS"
