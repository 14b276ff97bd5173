#!/bin/bash
set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: tools/reset_cross.sh OUT_DIR RTL_FILES..."; exit 2
fi
out=$1
shift
rtl=("$@")
repo=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON:-python3}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=4
seed=1
time_limit_s=900
macros=("$repo"/tb/models/{fakeram_256x128,fakeram_256x64,fakeram7_256x32}.v)
scenarios=(access_read access_write overlap_release overlap_assert)

fail() {
    echo "FAIL $1"; echo "check: reset crossing FAIL"; exit 1
}

# RTL COPY, CELL MODELS AND REGISTER LIST
# The RTL is copied first, because it may change while the check runs. The cell models give
# the RTL its clock gate cell.
rm -rf "$out"
mkdir -p "$out/rtl"
cp "${rtl[@]}" "$out/rtl/" || fail "cannot copy the RTL"
$python "$repo/scripts/cell_models.py" --kit "$platform/verilog/stdcell" --out "$out/cells.v" > "$out/cells.log" \
    || { cat "$out/cells.log"; fail "no cell models"; }
$python "$repo/scripts/reset_cross.py" registers --top mirepoix_txs --out "$out/registers" --rtl "$out"/rtl/*.sv \
    --models "${macros[@]}" --cell-models "$out/cells.v" || fail "no register list"

# SIMULATION
started=$SECONDS
timeout $time_limit_s poppy sim "$repo/tests/reset_cross/reset_cross_tb.sv" "$out"/rtl/*.sv "$out/cells.v" "${macros[@]}" \
    +incdir+"$out/registers" --top reset_cross_tb -nospecify --timescale 1ns/1ps --seed $seed \
    --threads $threads --build-threads $threads > "$out/simulation.log" 2>&1
status=$?
echo "simulation: $((SECONDS - started)) s"

# The simulator's own notes on the testbench's deposits are set apart: force and release of a
# part of a variable, and the type() casts on hierarchical names. Every other line goes to the
# report check, which fails on any line it does not know.
notes='^(.*: warning: a part of a variable, or an aggregate, is held \[row 359\]|.*: warning: a hierarchical name or a property by handle inside type\(\) \[6\.23\]|poppy: warning: [0-9]+ more like \[(row 359|6\.23)\])$'
grep -E "$notes" "$out/simulation.log" > "$out/simulator_notes.txt"
grep -v -E "$notes" "$out/simulation.log" > "$out/report.txt"
$python "$repo/scripts/reset_cross.py" report "$out/report.txt" $(printf -- "--scenario %s " "${scenarios[@]}") \
    --simulation-status $status
