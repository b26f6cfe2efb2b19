# Detailed routing stage: detailed routing and antenna repair
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]

read_timing_libraries
read_db $env(STAGE_INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $env(REPORT_DIR)
file mkdir $report_dir

# Detailed routing
# With the global route's overflow, each pass over the whole die took about
# eight minutes, so the router stops after eight passes and one round of
# antenna repair, and the violations that it leaves are the stage's figure.
set route_passes 8
set antenna_rounds 1
detailed_route -output_drc [file join $report_dir route_drc.rpt] \
    -droute_end_iter $route_passes -save_guide_updates -verbose 1

# Antennas
# Diodes go on the nets that still break a rule after routing, and the
# router then mends the changed nets. Long nets can break a rule again
# once rerouted, so this can repeat.
set round 0
while {[check_antennas] > 0 && $round < $antenna_rounds} {
    repair_antennas $antenna_diode -iterations 3 -ratio_margin 10
    detailed_route -output_drc [file join $report_dir route_drc.rpt] \
        -droute_end_iter $route_passes -verbose 1
    incr round
}
check_antennas -report_file [file join $report_dir antenna.rpt]
save_stage $env(STAGE_OUTPUT)
