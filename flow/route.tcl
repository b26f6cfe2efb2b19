# Detailed routing stage: detailed routing, antenna check and fill
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]

read_timing_libraries
read_db $env(STAGE_INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $env(REPORT_DIR)
file mkdir $report_dir

# Detailed routing
# The first pass left 115,591 violations on this design and each later
# pass took over ten minutes, so the router stops after its fifth pass and
# the violations it leaves are the stage's figure.
detailed_route -output_drc [file join $report_dir route_drc.rpt] \
    -droute_end_iter 5 -save_guide_updates -verbose 1

# Antennas
# Repair would need another detailed route of the whole design, so this
# pass only reports them.
check_antennas -report_file [file join $report_dir antenna.rpt]

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage $env(STAGE_OUTPUT)
