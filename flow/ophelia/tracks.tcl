# Ophelia-RFIT met4 tracks at the macros' pin edges
#
# Turned R90, each SRAM's met4 data and address pins are stubs 1.06 um deep
# and 0.38 um tall on its west and east edges. The router reaches them along
# a met4 track that crosses the stub. With one track pattern across the die,
# the macro's width (416.54 um, 0.70 um past a whole number of 0.92 um
# pitches) put that track 0.35 or 0.81 um inside the edge, and 1,292 of the
# wide floorplan's 1,356 router markers lay there (run record *Bank
# channels*, Router violations at the macros' met4 pin edges).
#
# So met4 gets one track pattern for each stretch between the middles of
# two neighbouring macro columns, phased so that a track lies within the
# window below inside both macro edges that the stretch holds, each edge
# taking half of what the channel leaves. A track nearer the edge leaves
# the wire too little of the stub (NS Metal at 0.03 and 0.07 um), and a
# deeper one took the wire against the kit's met4 blockage, 0.62 um in,
# which the flow's abstract now cuts back to 2 um (flow/sram_abstract.py,
# run record *SRAM abstract at the pin edges*). A channel that leaves a
# depth outside the window stops the procedure. Over the macros' middles,
# where the macro blocks met4, two patterns meet at least one pitch apart.
# The non-preferred (y) pattern stays as make_tracks made it. Global
# routing reads the first pattern's pitch, which is unchanged.
set macro_edge_track_window {0.05 0.17}

proc macro_edge_tracks {master_name} {
    global macro_edge_track_window
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer met4]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "tracks: no met4 track grid"
    }
    if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
        error "tracks: met4 has [$grid getNumGridPatternsX] x and [$grid getNumGridPatternsY] y patterns, expected one each"
    }
    lassign [$grid getGridPatternX 0] x_origin x_count pitch
    lassign [$grid getGridPatternY 0] y_origin y_count y_pitch
    set die [$block getDieArea]
    set die_left [$die xMin]
    set die_right [$die xMax]

    # Macro columns, west to east, as x ranges in database units
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
    }
    set columns [lsort -unique -index 0 -integer $columns]
    if {[llength $columns] == 0} {
        error "tracks: no instance of $master_name"
    }
    foreach column $columns {
        lassign $column left right
        foreach other $columns {
            if {$other ne $column && [lindex $other 0] < $right && [lindex $other 1] > $left} {
                error "tracks: macro columns $column and $other overlap in x"
            }
        }
    }

    # Stretches: die edge or macro middle to the next macro middle or die edge
    lassign $macro_edge_track_window low high
    set low [ord::microns_to_dbu $low]
    set high [ord::microns_to_dbu $high]
    set patterns {}
    set stretch_left $die_left
    for {set index 0} {$index <= [llength $columns]} {incr index} {
        set west_macro [expr {$index > 0 ? [lindex $columns [expr {$index - 1}]] : {}}]
        set east_macro [expr {$index < [llength $columns] ? [lindex $columns $index] : {}}]
        set stretch_right [expr {$east_macro eq {} ? $die_right : ([lindex $east_macro 0] + [lindex $east_macro 1]) / 2}]
        if {$west_macro ne {} && $east_macro ne {}} {
            # Both depths add up to the channel's shortfall from a whole
            # number of pitches; half each.
            set channel [expr {[lindex $east_macro 0] - [lindex $west_macro 1]}]
            set sum [expr {(-$channel) % $pitch}]
            set west_depth [expr {$sum / 2}]
            set east_depth [expr {$sum - $west_depth}]
            if {$west_depth < $low || $east_depth > $high} {
                error [format "tracks: the channel of %.3f um at x %.3f leaves edge depths %.3f and %.3f um, outside %s" \
                    [ord::dbu_to_microns $channel] [ord::dbu_to_microns [lindex $west_macro 1]] \
                    [ord::dbu_to_microns $west_depth] [ord::dbu_to_microns $east_depth] $macro_edge_track_window]
            }
            set anchor [expr {[lindex $west_macro 1] - $west_depth}]
        } elseif {$west_macro ne {}} {
            set anchor [expr {[lindex $west_macro 1] - ($low + $high) / 2}]
        } else {
            set anchor [expr {[lindex $east_macro 0] + ($low + $high) / 2}]
        }
        # Tracks from half a pitch inside the stretch's west end to half a
        # pitch inside its east end (the die's own ends: the first and last
        # track of make_tracks' pattern)
        set west_limit [expr {$index == 0 ? $x_origin : $stretch_left + $pitch / 2}]
        set east_limit [expr {$east_macro eq {} ? $x_origin + ($x_count - 1) * $pitch : $stretch_right - $pitch / 2}]
        set first [expr {$anchor - (($anchor - $west_limit) / $pitch) * $pitch}]
        set count [expr {($east_limit - $first) / $pitch + 1}]
        lappend patterns [list $first $count]
        set stretch_left $stretch_right
    }

    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    foreach pattern $patterns {
        lassign $pattern first count
        $grid addGridPatternX $first $count $pitch
    }
    $grid addGridPatternY $y_origin $y_count $y_pitch
    puts [format "tracks: met4 in %d patterns, first tracks at %s um" [llength $patterns] \
        [join [lmap pattern $patterns {format %.3f [ord::dbu_to_microns [lindex $pattern 0]]}] { }]]
    return $patterns
}

# Met4 blockages where the supply rings cross the pin-edge bands
# With the abstract cut back, the router also runs wires along a macro's
# 2 um pin-edge band, on the second track in. Where the band meets the
# met4 supply ring near a corner, such a wire ended 0.17 um from the ring
# (met4 spacing, 0.30 um), and sixteen passes and a reroute of the net left
# it there (g_bank[0], 545.1 1161.2 um, run record *SRAM abstract at the pin
# edges*). So the band is blocked across each ring, 0.5 um beyond it on
# either side, and wires leave the band before they reach the ring.
proc macro_band_blockages {master_name {band 2.0} {beyond 0.5}} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer met4]
    set band [ord::microns_to_dbu $band]
    set beyond [ord::microns_to_dbu $beyond]
    set spacing [$layer getSpacing]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        set supply {}
        set signal {}
        foreach iterm [$inst getITerms] {
            set kind [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? "supply" : "signal"}]
            foreach shape [$iterm getGeometries] {
                lassign $shape shape_layer rect
                if {$shape_layer ne $layer} continue
                lappend $kind [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        foreach edge [list [list [$box xMin] [expr {[$box xMin] + $band}]] [list [expr {[$box xMax] - $band}] [$box xMax]]] {
            lassign $edge left right
            foreach rect $supply {
                lassign $rect x0 y0 x1 y1
                if {$x1 <= $left || $x0 >= $right} continue
                set bottom [expr {max([$box yMin], $y0 - $beyond)}]
                set top [expr {min([$box yMax], $y1 + $beyond)}]
                foreach pin $signal {
                    lassign $pin px0 py0 px1 py1
                    if {$px1 + $spacing > $left && $px0 - $spacing < $right && $py1 + $spacing > $bottom && $py0 - $spacing < $top} {
                        error "tracks: blockage at [$inst getName] ([ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom]) comes within spacing of a signal pin"
                    }
                }
                odb::dbObstruction_create $block $layer $left $bottom $right $top
                incr count
            }
        }
    }
    puts "tracks: $count met4 blockages where the supply rings cross the pin-edge bands"
    return $count
}
