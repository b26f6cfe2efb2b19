# Global routing stage
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]

open_stage $env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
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

# Repair on the routed wires is left out of this pass: repair_design on
# global-route parasitics had not finished its first 5,100 of 66,496 nets
# after 12 minutes inside the router's incremental mode, nor after 5
# minutes outside it. The clock tree stage's repair on placement
# parasitics stands.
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

