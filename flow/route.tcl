# Routing stage: global routing, antenna repair, detailed routing and fill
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
set tile_origin [[odb::dbStringProperty_find [ord::get_db_block] routing_tile_origin] getValue]
# Resistance-aware layer assignment keeps the long channel nets off met1,
# whose minimum-width wire has about six times the resistance of met3.
# The route is allowed to end with congestion: about 2,900 overflow stays
# after 100 iterations, at the central channel's south edge and across the
# south macros beside it (runs/route.rst), and 40 iterations end close to
# that. Detailed routing then decides, and its violations are the figure.
global_route -grid_origin [lmap value $tile_origin {ord::microns_to_dbu $value}] \
    -congestion_iterations 40 -resistance_aware -allow_congestion \
    -congestion_report_file [file join $report_dir route_congestion.rpt] -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Electrical and timing repair on the routed wires
# The repairs change nets between the two incremental calls, so the router
# gives the new and resized cells' nets their routes.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 20
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement {1000 200}
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $report_dir route_congestion_eco.rpt]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage [file join [file dirname $env(STAGE_OUTPUT)] 5_1_grt.odb]

# Detailed routing starts only on a route that nearly meets timing in the
# functional mode, where the test pins are held.
set ::scan_free 0
read_sdc $sdc_func
estimate_parasitics -global_routing
set functional_wns [sta::worst_slack -max]
puts [format "functional worst slack at global route: %.3f ns" $functional_wns]
if {$functional_wns < $route_slack_floor} {
    error [format "worst slack %.3f ns at global route is below %.2f ns; detailed routing not started" $functional_wns $route_slack_floor]
}

# Detailed routing
detailed_route -output_drc [file join $report_dir route_drc.rpt] \
    -droute_end_iter 64 -save_guide_updates -verbose 1

# Antennas
# Each round of repair reroutes every net it touches, which took over five
# minutes a pass at the global route, so there is one round here.
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 30
    detailed_route -output_drc [file join $report_dir route_drc_antenna.rpt] \
        -droute_end_iter 64 -save_guide_updates -verbose 1
}
check_antennas -report_file [file join $report_dir antenna.rpt]

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage $env(STAGE_OUTPUT)
