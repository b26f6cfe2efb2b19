#!/bin/bash
# Pin-access case: run.sh NAME LEF WEST_DEPTH EAST_DEPTH, into build/pin_access/NAME
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/pin_access/$1
mkdir -p "$out"
python3 scripts/phys/pin_access/netlist.py "$out/pin_access.v"
OUT_DIR=$out NETLIST=$out/pin_access.v SRAM_LEF=$2 WEST_DEPTH=$3 EAST_DEPTH=$4 \
    openroad -no_init -no_splash -exit scripts/phys/pin_access/pin_access.tcl > "$out/route.log" 2>&1
python3 scripts/phys/pin_access/markers.py "$out/route_drc.rpt" | tee "$out/markers.txt"
