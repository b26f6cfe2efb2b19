# Clock tree stage: trees for clk and ahb_clk, then timing repair on them
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]

open_stage $env(STAGE_INPUT)
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock trees
# Each SRAM port's clock pin hangs alone on its clock gate's output, so it
# sits on the register tree one gate below the root, as the port's own
# registers do. The trees get no non-default rule, since their wider
# spacing would take tracks from the crowded central channel.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement -max_displacement {1000 200}

# Constraints on the built tree
# The port budgets are counted from the tree's mean arrival, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Timing repair at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 20
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage $env(STAGE_OUTPUT)
