# Detailed routing stage: detailed routing and antenna repair
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]

read_timing_libraries
read_db $env(STAGE_INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $env(REPORT_DIR)
file mkdir $report_dir

# Met4 tracks at the macros' pin edges (see flow/ophelia/tracks.tcl). The
# global route does not depend on them, so they are laid here, ahead of the
# detailed router, which places its pin accesses on them.
source [file join [file dirname [info script]] ophelia tracks.tcl]
macro_edge_tracks $sram_master
macro_band_blockages $sram_master

# Supply via stacks beside the met3 ports (see flow/ophelia/pin_clearance.tcl)
source [file join [file dirname [info script]] ophelia pin_clearance.tcl]
clear_port_vias met3 0.3

# Markers in the detailed router's DRC report
# (kept here rather than in flow/lib, whose change would rerun every stage)
proc drc_marker_count {path} {
    if {![file readable $path]} {
        error "no DRC report $path"
    }
    set file [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# Detailed routing
# On the closure run's overflowing route each pass took about eight minutes
# and the router stopped after eight. On the wide floorplan's route (197
# overflow) the first ten passes took 51 minutes and left 1,963 violations;
# passes 11 to 14 took 55 minutes and left 1,365; passes 15 to 23 took about
# two hours and left 1,351 (run record *Bank channels*). So it stops after
# 14 passes, and it ends early once clean.
set route_passes 14
set antenna_rounds 0
set round 0
detailed_route -output_drc [file join $report_dir route_drc.rpt] \
    -droute_end_iter $route_passes -save_guide_updates -verbose 1

set markers [drc_marker_count [file join $report_dir route_drc.rpt]]
odb::dbIntProperty_create [ord::get_db_block] route_markers $markers
puts "route: $markers markers in the router's report"

# Antennas
# Diode repair needs an incremental global route, which stopped on the
# closure run's congested route (GRT-0232, "Routing congestion too high",
# after 2,925 diodes for 1,024 violations) and took the detailed route with
# it, and on the wide floorplan's route (197 overflow) the repair on the
# guides ran for over 40 minutes in the router's congestion loop. So this
# stage saves the route first and only reports antennas while the global
# route ends with overflow.
save_stage $env(STAGE_OUTPUT)
check_antennas -report_file [file join $report_dir antenna.rpt]
while {$antenna_rounds > 0 && [check_antennas] > 0 && $round < $antenna_rounds} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
    detailed_route -output_drc [file join $report_dir route_drc.rpt] \
        -droute_end_iter $route_passes -verbose 1
    incr round
    set markers [drc_marker_count [file join $report_dir route_drc.rpt]]
    [odb::dbIntProperty_find [ord::get_db_block] route_markers] setValue $markers
    save_stage $env(STAGE_OUTPUT)
}
