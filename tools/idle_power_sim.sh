#!/bin/bash
set -euo pipefail

# tools/idle_power_sim.sh BUILD_DIR TOP SOURCE_LIST DUMP LOG PLUSARGS...
build=$1
top=$2
sources=$3
dump=$4
log=$5
shift 5
threads=${IDLE_POWER_SIM_THREADS:-4}

# BUILD
# Underscored names are traced too: the netlist names many cells and nets _NNNN_, and their pins
# would otherwise be missing from the dump.
rm -rf "$build/obj"
mkdir -p "$build"
poppy verilate --binary --timing -Wno-fatal --trace --trace-underscore --threads $threads \
    --top-module "$top" -Mdir "$build/obj" -f "$sources" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; echo "idle power: the simulator failed to build the bench"; exit 1; }

# RUN
"$build/obj/V$top" "$@" "+dump=$dump" > "$log" 2>&1 \
    || { tail -20 "$log"; echo "idle power: the simulation ended with an error"; exit 1; }
