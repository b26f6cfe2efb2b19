# Placement stage: global placement, scan stitching, repair and legalization
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]
source [file join [file dirname [info script]] lib scan.tcl]

open_stage $env(STAGE_INPUT)
set_dont_use $dont_use
set_dont_use $::repair_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Global placement
# A first pass by wire length places the cells for the pins, which then
# follow their cells along their edges, and for the scan chains and the
# scan enable tree, which are built by location. The timing-driven pass
# then places everything again against them. Without the tree, its
# resizer spends hours on the scan enable.
# Bank regions
# The placer's own region mode fails on this floorplan: it counts 180,819
# um2 of fixed area into every bank region (GPL-0019, utilization -7%),
# and the regions' overflow then never falls. The floorplan's regions are
# therefore read as lists and removed, and each bank's cells are spread
# over its region in the order that the first pass gives them, then held
# there while the rest is placed again.
set block [ord::get_db_block]
set bank_regions {}
set region_names {}
foreach region [$block getRegions] {
    dict set region_names [$region getName] 1
    set box [lindex [$region getBoundaries] 0]
    set cells [region_cells $region]
    lappend bank_regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $cells
    odb::dbRegion_destroy $region
}

proc spread_in_box {cells box} {
    lassign $box left bottom right top
    set count [llength $cells]
    set by_x [lsort -integer -index 1 [lmap cell $cells {list $cell [lindex [$cell getLocation] 0]}]]
    set by_y [lsort -integer -index 1 [lmap cell $cells {list $cell [lindex [$cell getLocation] 1]}]]
    set rank 0
    foreach entry $by_x {
        set cell [lindex $entry 0]
        set width [[$cell getMaster] getWidth]
        set new_x($cell) [expr {$left + int(($rank + 0.5) / $count * ($right - $left - $width))}]
        incr rank
    }
    set rank 0
    foreach entry $by_y {
        set cell [lindex $entry 0]
        set height [[$cell getMaster] getHeight]
        $cell setLocation $new_x($cell) [expr {$bottom + int(($rank + 0.5) / $count * ($top - $bottom - $height))}]
        incr rank
    }
}

global_placement -skip_io -density $place_density
foreach {box cells} $bank_regions {
    spread_in_box $cells $box
    foreach cell $cells {
        $cell setPlacementStatus FIRM
    }
}
puts "place: [expr {[llength $bank_regions] / 2}] bank regions spread"

# Read flops at the channel mouths
# The read word leaves each bank's macro on its west edge (dout1) and is
# added on its east edge (din0). With the read flops at the dout1 pins, the
# words crossed the macro horizontally, where met1 and met3 have no
# capacity: in the early global route of the free placement, 2,377 of the
# net entries in the markers over the north macros of columns 1 and 2 were
# bank 0's, 1,948 of them nets of its SRAM wrapper, which holds the read
# flops (scripts/phys/marker_regions.py). Where the
# floorplan asks for it (read_flops_to_dout1 = 2), each bank's read flops
# are held at the central channel's edge below the mouth of the channel
# beside dout1, so the pin wires run down that channel on the vertical
# layers and the words then run along the central channel.
set mouth_flops {}
set read_flop_property [odb::dbIntProperty_find $block read_flops_to_dout1]
if {$read_flop_property ne "NULL" && [$read_flop_property getValue] == 2} {
    set rows_property [odb::dbStringProperty_find $block read_flop_rows]
    set rows [expr {$rows_property eq "NULL" ? {north south} : [$rows_property getValue]}]
    foreach macro [instances_of $sram_master] {
        if {![string match *g_bank* [$macro getName]]} continue
        set row [expr {[$macro getOrient] eq "R90" ? "north" : "south"}]
        if {$row ni $rows} continue
        set box [$macro getBBox]
        set x [expr {[$box xMin] - [ord::microns_to_dbu 30]}]
        if {[$macro getOrient] eq "R90"} {
            set y [expr {[$box yMin] - [ord::microns_to_dbu 12]}]
        } else {
            set y [expr {[$box yMax] + [ord::microns_to_dbu 8]}]
        }
        foreach iterm [$macro getITerms] {
            if {![string match {dout1*} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            # A flop with an enable takes the word through a multiplexer,
            # which goes with its flop.
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$cell eq $macro} continue
                set held [list $cell]
                if {![[$cell getMaster] isSequential]} {
                    foreach output [$cell getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                        foreach next [[$output getNet] getITerms] {
                            if {[[[$next getInst] getMaster] isSequential]} {
                                lappend held [$next getInst]
                            }
                        }
                    }
                }
                foreach cell $held {
                    if {[$cell getPlacementStatus] eq "FIRM"} continue
                    $cell setLocation $x $y
                    $cell setPlacementStatus FIRM
                    lappend mouth_flops $cell
                }
            }
        }
    }
}
puts "place: [llength $mouth_flops] read flops and their multiplexers held at the channel mouths"
set pin_distance [[odb::dbDoubleProperty_find [ord::get_db_block] pin_distance] getValue]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_distance -corner_avoidance 0

# Scan chains and the scan enable tree
set scan_masters [lsort -unique [dict values $scan_twins]]
stitch_scan_chains $scan_masters $scan_chains scan_in scan_out $lockup_latch {sky130_fd_sc_hd__buf_2 A X} \
    $synchronizer_first_stage
buffer_tree scan_en 24 {sky130_fd_sc_hd__buf_4 A X}

# The routability-driven pass inflates cells where the placer's own global
# route finds congestion, at the central channel's mouths and edges.
global_placement -timing_driven -routability_driven -density $place_density

foreach {box cells} $bank_regions {
    foreach cell $cells {
        $cell setPlacementStatus PLACED
    }
}
foreach cell $mouth_flops {
    $cell setPlacementStatus PLACED
}

# Read flops at the macros
# Each bank's logic is placed beside its macro's din0 pins, so the placer
# would pull the read flops across the macro to it. Where the floorplan
# asks for it (read_flops_to_dout1), they go beside the dout1 pins on the
# macro's west edge instead, and the word reaches the logic flop to flop.
set read_flop_moves 0
set read_flop_property [odb::dbIntProperty_find $block read_flops_to_dout1]
if {$read_flop_property ne "NULL" && [$read_flop_property getValue] == 1} {
    foreach region [dict keys $region_names] {
        if {[string match bank* $region]} {
            set read_flop_moves 1
        }
    }
}
foreach macro [expr {$read_flop_moves ? [instances_of $sram_master] : {}}] {
    set macro_left [ord::dbu_to_microns [[$macro getBBox] xMin]]
    foreach iterm [$macro getITerms] {
        if {![string match {dout1*} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin_y [ord::dbu_to_microns [[$iterm getBBox] yMin]]
        set moved {}
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {$cell eq $macro} continue
            lappend moved $cell
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach next [[$output getNet] getITerms] {
                    if {[[[$next getInst] getMaster] isSequential]} {
                        lappend moved [$next getInst]
                    }
                }
            }
        }
        foreach cell [lsort -unique $moved] {
            $cell setLocation [ord::microns_to_dbu [expr {max(0.0, $macro_left - 14)}]] [ord::microns_to_dbu $pin_y]
        }
    }
}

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
repair_hold -hold_margin 0.05
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage $env(STAGE_OUTPUT)
