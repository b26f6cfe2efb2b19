# Placement stage: global placement, scan stitching, repair and legalization
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]
source [file join [file dirname [info script]] lib scan.tcl]

open_stage $env(STAGE_INPUT)
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Global placement
# A first pass by wire length places the cells for the pins, which then
# follow their cells along their edges, and for the scan chains and the
# scan enable tree, which are built by location. The timing-driven pass
# then places everything again against them. Without the tree, its
# resizer spends hours on the scan enable.
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -corner_avoidance 0

# Scan chains and the scan enable tree
set scan_masters [lsort -unique [dict values $scan_twins]]
stitch_scan_chains $scan_masters $scan_chains scan_in scan_out $lockup_latch {sky130_fd_sc_hd__buf_2 A X} \
    $synchronizer_first_stage
buffer_tree scan_en 24 {sky130_fd_sc_hd__buf_4 A X}

# The routability-driven pass inflates cells where the placer's own global
# route finds congestion, at the central channel's mouths and edges.
global_placement -timing_driven -routability_driven -density $place_density

# The density limits serve global placement only. The legalizer would take
# them for full blockages.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# Electrical repair at both corners
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement -max_displacement {1000 200}

# Timing repair at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 10
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage $env(STAGE_OUTPUT)
