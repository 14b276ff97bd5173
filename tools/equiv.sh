#!/bin/bash
# Proves the last netlist of the flow equal to the RTL with eqcheck.
#   tools/equiv.sh OUT_DIR NETLIST STAGES_DIR RTL_FILES...
# The scan chains are compared in functional mode: scan_en is held at 0, and the scan outputs,
# which the RTL ties low, leave both designs.
set -euo pipefail

top=mirepoix_txs
threads=8
budget_s=1500
out=$1
netlist=$2
stages=$3
shift 3
rtl=("$@")
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
libs=(${platform}/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_SS_*.lib*)
macros=(${platform}/lib/NLDM/{fakeram_256x128,fakeram_256x64,fakeram7_256x32}.lib)

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
lib_args=()
for lib in "${libs[@]}" "${macros[@]}"; do
    lib_args+=(--lib "$lib")
done

gatesyn ref --top $top "${lib_args[@]}" --remove-port scan_out --threads $threads \
    -o "$work/in/ref.v" --findings "$work/findings.txt" "${rtl[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# The netlist without its scan outputs: the port becomes a plain wire.
sed -e 's/^ *output \[16:0\] scan_out;/ wire [16:0] scan_out;/' -e '/^ *scan_out,$/d' \
    -e 's/^\( *\)scan_out);$/\1);/' "$netlist" > "$work/in/netlist.v"
if grep -q "output \[16:0\] scan_out" "$work/in/netlist.v"; then
    echo "equiv: scan_out is still a port of the netlist"; exit 1
fi

# An x or an undriven net in the RTL may take any value only where the findings name one.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case)\b" "$work/findings.txt"; then
    golden_x=dont_care
fi

liberty_list=$(printf "'%s', " "${libs[@]}" "${macros[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget_s
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
    0) echo "equiv: the netlist is equal to the RTL" ;;
    1) echo "equiv: the netlist differs from the RTL (see $work/eqcheck.log)" ;;
    *) echo "equiv: no answer, exit $status (see $work/run.log)" ;;
esac
exit $status
