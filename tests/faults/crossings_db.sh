#!/bin/bash
# Synthesized and linked netlist, no layout, as FOLDER/6_final.odb for the crossings check.
# It overwrites the netlist and database there, so it is run only in sign-off's copy of the project.
set -euo pipefail
cd "$(dirname "$0")/../.."
folder=${1:?usage: crossings_db.sh FOLDER}
mkdir -p "$folder/logs" "$folder/synth"

# Synthesis
export FLOW_THREADS=4
RTL_FILES="$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')" \
LANES=${LANES:-2} SYNTH_NETLIST="$folder/1_synth.v" SYNTH_REPORTS="$folder/synth" \
    yosys -q -l "$folder/logs/fault_synth.log" -c flow/synth.tcl

# Linked netlist
cat > "$folder/fault_link.tcl" <<EOF
source flow/ophelia/setup.tcl
source flow/lib/flow.tcl
read_kit
read_verilog $folder/1_synth.v
link_design \$design
write_db $folder/6_final.odb
EOF
openroad -no_init -no_splash -exit -log "$folder/logs/fault_link.log" "$folder/fault_link.tcl"
