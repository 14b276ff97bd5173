#!/bin/bash
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: tools/scan_shift.sh OUT_DIR NETLIST"; exit 2
fi
out=$1
netlist=$2
repo=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON:-python3}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=4
seed=1
time_limit_s=900
macros=("$repo"/tb/models/{fakeram_256x128,fakeram_256x64,fakeram7_256x32}.v)

# CELL MODELS AND NETLIST COPY
# The netlist is copied first, because the flow may write a new one while the check runs.
mkdir -p "$out"
if [ ! -s "$netlist" ]; then
    echo "FAIL no netlist $netlist"; echo "check: scan shift FAIL"; exit 1
fi
cp "$netlist" "$out/netlist.v"
$python "$repo/scripts/cell_models.py" --kit "$platform/verilog/stdcell" --out "$out/cells.v" \
    || { echo "check: scan shift FAIL"; exit 1; }

# Traces the chains of one netlist, flushes them in four-state simulation and compares.
flush() {
    local name=$1 design=$2
    local dir=$out/$name
    local started=$SECONDS
    rm -rf "$dir"
    mkdir -p "$dir"
    $python "$repo/scripts/scan_chains.py" "$design" --models "$out/cells.v" "${macros[@]}" \
        --table "$dir/chains.tsv" --order "$dir/order.tsv" > "$dir/report.txt" || return 1
    $python "$repo/tests/scan_shift/flush.py" patterns --table "$dir/chains.tsv" --seed $seed \
        --out "$dir/patterns.txt" >> "$dir/report.txt" || return 1
    timeout $time_limit_s poppy sim "$repo/tests/scan_shift/scan_shift_tb.sv" "$design" "$out/cells.v" \
        "${macros[@]}" --top scan_shift_tb -nospecify --seed $seed --threads $threads --build-threads $threads \
        +patterns="$dir/patterns.txt" +outputs="$dir/outputs.txt" > "$dir/simulation.log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        echo "FAIL simulation ended with status $status, see $dir/simulation.log" >> "$dir/report.txt"
        return 1
    fi
    $python "$repo/tests/scan_shift/flush.py" compare --table "$dir/chains.tsv" --seed $seed \
        "$dir/outputs.txt" >> "$dir/report.txt"
    status=$?
    echo "$name: $((SECONDS - started)) s" >> "$dir/report.txt"
    return $status
}

# ROUTED NETLIST
flush netlist "$out/netlist.v"
status=$?
cat "$out/netlist/report.txt"
if [ $status -ne 0 ]; then
    echo "check: scan shift FAIL"; exit 1
fi

# PLANTED FAULTS
# A bypassed flop must fail the trace, and a flop with its scan enable tied low must fail the
# simulation, each with exactly its expected finding.
mkdir -p "$out/faults"
$python "$repo/tests/scan_shift/plant.py" "$out/netlist.v" --order "$out/netlist/order.tsv" --out "$out/faults" \
    || { echo "check: scan shift FAIL"; exit 1; }
for fault in bypass disable; do
    if flush "$fault" "$out/faults/$fault.v"; then
        echo "FAIL the scan check passed the planted fault $fault"; echo "check: scan shift FAIL"; exit 1
    fi
    grep "^FAIL" "$out/$fault/report.txt" | cut -d: -f1 > "$out/$fault/findings.txt"
    if ! diff "$out/$fault/findings.txt" <(cut -d: -f1 "$out/faults/$fault.expected") > /dev/null; then
        echo "FAIL the planted fault $fault gave other findings:"
        cat "$out/$fault/report.txt"; echo "check: scan shift FAIL"; exit 1
    fi
    echo "planted fault $fault rejected: $(grep "^FAIL" "$out/$fault/report.txt" | head -1)"
done
echo "check: scan shift PASS"
