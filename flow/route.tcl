# Detailed routing stage: detailed routing and antenna repair
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]

read_timing_libraries
read_db $env(STAGE_INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $env(REPORT_DIR)
file mkdir $report_dir

# Detailed routing
detailed_route -output_drc [file join $report_dir route_drc.rpt] \
    -droute_end_iter $route_passes -save_guide_updates -verbose 1

# Antennas
# Diodes go on the nets that still break a rule after routing, and the
# router then mends the changed nets. Long nets can break a rule again
# once rerouted, so this repeats up to three times.
set round 0
while {[check_antennas] > 0 && $round < 3} {
    repair_antennas $antenna_diode -iterations 3 -ratio_margin 10
    detailed_route -output_drc [file join $report_dir route_drc.rpt] \
        -droute_end_iter $route_passes -verbose 1
    incr round
}
check_antennas -report_file [file join $report_dir antenna.rpt]
save_stage $env(STAGE_OUTPUT)
