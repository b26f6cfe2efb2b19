# Ophelia-RFIT supply vias beside the ports
#
# The channel strap pattern puts a met4 supply strap 0.12 um inside the
# die's east edge, over the met3 result ports, and its via stacks down to
# the rails land met3 bars 1.6 um wide at every rail of its net. A port
# beside such a bar breaks the met3 spacing (26 router markers and 16 m3.2
# in the lifted route's sign-off). The stacks that come within reach of a
# port are taken out before detailed routing. Each rail that loses one is
# still fed by the straps of its net every 27.14 um.
proc clear_port_vias {layer_name clearance} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set reach [ord::microns_to_dbu $clearance]

    # Port shapes on the layer
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend ports [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
                }
            }
        }
    }

    # Via stacks whose shapes on the layer reach a port, by position
    set removed 0
    set gone {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            set hit {}
            set vias {}
            set patches {}
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    # the stack's own short pieces of met2 and met3
                    if {[[$box getTechLayer] getName] in {met2 met3}
                        && [$box getDX] < [ord::microns_to_dbu 5] && [$box getDY] < [ord::microns_to_dbu 5]} {
                        lappend patches $box
                    }
                    continue
                }
                lassign [$box getViaXY] x y
                dict lappend vias "$x $y" $box
                set via [$box getBlockVia]
                if {$via eq "NULL"} continue
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] ne $layer} continue
                    set x0 [expr {$x + [$shape xMin]}]
                    set y0 [expr {$y + [$shape yMin]}]
                    set x1 [expr {$x + [$shape xMax]}]
                    set y1 [expr {$y + [$shape yMax]}]
                    foreach port $ports {
                        lassign $port px0 py0 px1 py1
                        if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
                            dict set hit "$x $y" 1
                        }
                    }
                }
            }
            foreach position [dict keys $hit] {
                lassign $position x y
                foreach box [dict get $vias $position] {
                    odb::dbSBox_destroy $box
                    incr removed
                }
                foreach box $patches {
                    if {[dict exists $gone $box]} continue
                    if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y} {
                        dict set gone $box 1
                        odb::dbSBox_destroy $box
                    }
                }
            }
        }
    }
    puts "pin clearance: $removed supply vias taken out beside $layer_name ports"
    return $removed
}
