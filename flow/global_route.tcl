# Global routing stage
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]

open_stage $env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_dont_use $::repair_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set report_dir $env(REPORT_DIR)
file mkdir $report_dir

# Global routing
source [file join [file dirname [info script]] ophelia routing.tcl]
# Resistance-aware layer assignment keeps the long channel nets off met1,
# whose minimum-width wire has about six times the resistance of met3.
# The route is still allowed to end with congestion: the early global
# route of the tile-aligned floorplan leaves about 4,000 overflow, nine
# tenths of it on wires across the north macros (run record *Floorplan
# attempts at the specified outline*, Routed outline).
global_route -congestion_iterations 40 -resistance_aware -allow_congestion \
    -congestion_report_file [file join $report_dir route_congestion.rpt] -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Electrical repair on the routed wires
# repair_design reroutes every net that it changes, and on a route that
# ends with overflow each reroute reruns the router's congestion loop over
# the whole grid, about a second a net (run record *Electrical repair on
# global-route parasitics*). Changed nets are therefore estimated from
# their Steiner trees during the repair, and rerouted together at the end
# of each pass. A third pass lost slack and added overflow.
foreach pass {1 2} {
    global_route -start_incremental -allow_congestion -congestion_iterations 40 -resistance_aware
    est::set_parasitics_src placement
    repair_design -slew_margin 20 -cap_margin 20
    detailed_placement -max_displacement {1000 200}
    global_route -end_incremental -allow_congestion -congestion_iterations 40 -resistance_aware
    estimate_parasitics -global_routing
    puts "global route: electrical repair pass $pass done"
}
puts "global route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after repair"
report_worst_slack -max
report_worst_slack -min

# Setup repair waits for the extracted parasitics of the repair stage. On
# the routed wires of the wide floorplan, repair_timing in incremental mode
# ran for over 25 minutes without ending its first iteration (-2.47 ns,
# 87 endpoints).

# Antennas are repaired after detailed routing. On the guides the repair
# reroutes its diodes' nets in the router's congestion loop whenever the
# route ends with overflow: over 20 minutes in the closure run, and over
# 40 minutes without an end on the wide floorplan's route (197 overflow).

save_stage $env(STAGE_OUTPUT)

# Functional timing at the global route, for the record
set ::scan_free 0
read_sdc $sdc_func
estimate_parasitics -global_routing
puts [format "functional worst slack at global route: %.3f ns" [sta::worst_slack -max]]
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -format full -fields {fanout cap slew}

