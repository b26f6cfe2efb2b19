# Ophelia-RFIT macro lift after placement
# Sourced by the clock-tree stage on the placed database.
#
# The floorplan puts every SRAM's bottom edge on a line of the global
# router's 6.9 um tile grid. With the top edge there as well, the met3
# control pins of that edge lie in a tile row that the macro's met1 and
# met2 blockage closes towards the channel, and 91 of the wide floorplan's
# 116 overflow at early global routing lay in those rows. Moved up by
# 0.575 um, the top edge's blockage (0.62 um inside the outline) ends below
# the tile line and its pins' centres (0.53 um inside) lie above it, in a
# row open towards the channel, while the bottom edge's pins keep their
# row. On the wide placement that took the early global route from 116 to
# 26 overflow (run record *Bank channels*, Macro pin rows).
#
# The lift went into the floorplan first, and each placement made on a
# lifted floorplan routed far worse (305 to 914 overflow over banks 0 and
# 1), since the placement of the nets across those banks changes with any
# small change of its input. The lift is therefore made here, after the
# placement that the tile-aligned floorplan gave: the macros move up, their
# halo of 2.72 um above and below keeps them clear of every row, and the
# supply grid's met5 straps over their supply bars move with them.

set placed_macro_lift 0.575

set lift_block [ord::get_db_block]
set lift_dbu [ord::microns_to_dbu $placed_macro_lift]
set lift_macros [instances_of $sram_master]

# The bands of the met5 straps that the floorplan's grid lays over the
# macros' met4 supply bars (flow/ophelia/grid.tcl: 1.6 um wide, centred on
# each bar), taken before the move
set strap_width 1.6
set bar_bands {}
foreach inst $lift_macros {
    foreach pin {vccd1 vssd1} {
        foreach shape [pin_shapes $inst $pin met4] {
            lassign $shape x0 y0 x1 y1
            set center [expr {($y0 + $y1) / 2}]
            lappend bar_bands [ord::microns_to_dbu [expr {$center - $strap_width / 2 - 0.01}]] \
                [ord::microns_to_dbu [expr {$center + $strap_width / 2 + 0.01}]]
        }
    }
}
if {[llength $bar_bands] != 4 * 2 * [llength $lift_macros]} {
    error "macro lift: [expr {[llength $bar_bands] / 2}] supply bars found, expected four a macro"
}

foreach inst $lift_macros {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $lift_dbu}]
    $inst setPlacementStatus FIRM
}

# The macros must stay inside the core and off every cell.
set core [$lift_block getCoreArea]
foreach inst $lift_macros {
    set box [$inst getBBox]
    if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "macro lift: [$inst getName] leaves the core"
    }
}
foreach inst [$lift_block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach macro $lift_macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
            error "macro lift: [$inst getName] overlaps [$macro getName]"
        }
    }
}

# Supply wires of the macros' bars
# The met5 strap over each supply bar, its vias to met4 (on the bar and on
# the channel straps that it crosses) and its feed pins at the die's edges
# move up with the macros. Rails, met4 straps and the other met5 straps
# stay where the floorplan stage laid them, so the grid is the one that
# stage checked, moved only where the macros moved.
set met5 [[[ord::get_db] getTech] findLayer met5]
proc in_band {box} {
    global bar_bands
    foreach {low high} $bar_bands {
        if {[$box yMin] >= $low && [$box yMax] <= $high} {
            return 1
        }
    }
    return 0
}
set moved_shapes 0
set moved_pins 0
foreach net_name [list $power_net $ground_net] {
    set net [$lift_block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![in_band $box]} continue
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || [[$via getTopLayer] getName] ne "met5"} continue
                lassign [$box getViaXY] x y
                odb::dbSBox_create $swire $via $x [expr {$y + $lift_dbu}] [$box getWireShapeType]
            } else {
                if {[$box getTechLayer] ne $met5} continue
                odb::dbSBox_create $swire $met5 [$box xMin] [expr {[$box yMin] + $lift_dbu}] \
                    [$box xMax] [expr {[$box yMax] + $lift_dbu}] [$box getWireShapeType]
            }
            odb::dbSBox_destroy $box
            incr moved_shapes
        }
    }
    set bterm [$net get1stBTerm]
    foreach pin [$bterm getBPins] {
        set boxes [$pin getBoxes]
        if {[llength $boxes] != 1 || ![in_band [lindex $boxes 0]]} continue
        set box [lindex $boxes 0]
        set layer [$box getTechLayer]
        set new_pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $new_pin $layer [$box xMin] [expr {[$box yMin] + $lift_dbu}] \
            [$box xMax] [expr {[$box yMax] + $lift_dbu}]
        $new_pin setPlacementStatus FIRM
        odb::dbBPin_destroy $pin
        incr moved_pins
    }
}
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
puts "macro lift: [llength $lift_macros] macros moved up by $placed_macro_lift um, with $moved_shapes supply shapes and $moved_pins feed pins"
