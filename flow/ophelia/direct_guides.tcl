# Direct guides for detoured nets
# Where the global route ends with overflow, its congestion loop sends some
# nets far round the crowded tiles. In the rebuild from the floorplan, 285
# nets of the global route ran more than 300 um beyond 1.2 times their
# pins' half perimeter (net24144: 378 um of pins, 3,747 um of guides), and
# the repair stage's incremental route does the same to its new nets
# (u_refine/net28968: 122 um of pins, 6,008 um of wire, run record *SRAM
# abstract at the pin edges*). Nearly all of them have a way round the
# macros close to their half perimeter (run record *Rebuild from the
# floorplan*).
#
# So each net's pin tiles are joined by the shortest paths that avoid the
# tiles inside macros (a spanning tree, one pin after another), and where
# the global router's guides are more than 300 um and 20% longer than that
# tree, the net gets the tree's tiles, one tile wider on each side, as its
# guide on met1 to met4. The detailed router finds its own way inside.

# Tiles inside a macro
proc direct_guide_blocked {block tile columns rows} {
    set blocked [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set first_column [expr {([$box xMin] + $tile - 1) / $tile}]
        set last_column [expr {min($columns, [$box xMax] / $tile) - 1}]
        set first_row [expr {([$box yMin] + $tile - 1) / $tile}]
        set last_row [expr {min($rows, [$box yMax] / $tile) - 1}]
        for {set column $first_column} {$column <= $last_column} {incr column} {
            for {set row $first_row} {$row <= $last_row} {incr row} {
                dict set blocked $column,$row 1
            }
        }
    }
    return $blocked
}

# Spanning tree over a net's pin tiles: the tiles of its paths and its
# length in tiles, or nothing if a pin cannot be reached
proc direct_guide_tree {pins blocked columns rows} {
    set tree [dict create [lindex $pins 0] {}]
    set targets [dict create]
    foreach pin [lrange $pins 1 end] {
        dict set targets $pin 1
    }
    set length 0
    while {[dict size $targets] > 0} {
        # Breadth-first from every tile of the tree to the nearest pin
        set parent [dict create]
        set queue [dict keys $tree]
        foreach tile $queue {
            dict set parent $tile ""
        }
        set found ""
        for {set index 0} {$index < [llength $queue]} {incr index} {
            set tile [lindex $queue $index]
            if {[dict exists $targets $tile]} {
                set found $tile
                break
            }
            lassign [split $tile ,] column row
            foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
                set next_column [expr {$column + $dx}]
                set next_row [expr {$row + $dy}]
                if {$next_column < 0 || $next_row < 0 || $next_column >= $columns || $next_row >= $rows} continue
                set next $next_column,$next_row
                if {[dict exists $parent $next]} continue
                if {[dict exists $blocked $next] && ![dict exists $targets $next]} continue
                dict set parent $next $tile
                lappend queue $next
            }
        }
        if {$found eq ""} {
            return {}
        }
        dict unset targets $found
        for {set tile $found} {$tile ne "" && ![dict exists $tree $tile]} {set tile [dict get $parent $tile]} {
            dict set tree $tile {}
            incr length
        }
    }
    return [list [dict keys $tree] $length]
}

# Length of a net's wire guides, less one tile each (a one-tile guide is a
# point)
proc guide_length {net tile} {
    set length 0
    foreach guide [$net getGuides] {
        if {[$guide getViaLayer] ne [$guide getLayer]} continue
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy]) - $tile}]
    }
    return $length
}

proc direct_guides {nets} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set tile [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    if {[lindex $grid_x 0] != 0 || [lindex $grid_y 0] != 0} {
        error "direct guides: the tile grid does not start at the die origin"
    }
    set columns [llength $grid_x]
    set rows [llength $grid_y]
    set die [$block getDieArea]
    set layers [lmap name {met1 met2 met3 met4} {$tech findLayer $name}]
    set pin_layer [$tech findLayer li1]
    set met1 [lindex $layers 0]
    set blocked [direct_guide_blocked $block $tile $columns $rows]
    set margin [expr {[ord::microns_to_dbu 300] / $tile}]

    set detoured 0
    set unreached 0
    foreach net $nets {
        set pin_boxes {}
        foreach iterm [$net getITerms] {
            lappend pin_boxes [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend pin_boxes [$bterm getBBox]
        }
        if {[llength $pin_boxes] < 2} continue
        set pins {}
        foreach box $pin_boxes {
            set column [expr {min($columns - 1, [$box xCenter] / $tile)}]
            set row [expr {min($rows - 1, [$box yCenter] / $tile)}]
            if {[lsearch -exact $pins $column,$row] < 0} {
                lappend pins $column,$row
            }
        }
        if {[llength $pins] < 2} continue

        # Only nets whose guides run well beyond their pins' box are traced
        set guide [expr {[guide_length $net $tile] / $tile}]
        set columns_used [lmap pin $pins {lindex [split $pin ,] 0}]
        set rows_used [lmap pin $pins {lindex [split $pin ,] 1}]
        set span [expr {[tcl::mathfunc::max {*}$columns_used] - [tcl::mathfunc::min {*}$columns_used] + [tcl::mathfunc::max {*}$rows_used] - [tcl::mathfunc::min {*}$rows_used]}]
        if {$guide <= 1.2 * $span + $margin} continue
        set result [direct_guide_tree $pins $blocked $columns $rows]
        if {$result eq ""} {
            incr unreached
            continue
        }
        lassign $result path length
        if {$guide <= 1.2 * $length + $margin} continue
        incr detoured

        # The path one tile wider, in runs along each row
        set corridor [dict create]
        foreach tile_name $path {
            lassign [split $tile_name ,] column row
            foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1} {
                set next_column [expr {$column + $dx}]
                set next_row [expr {$row + $dy}]
                if {$next_column < 0 || $next_row < 0 || $next_column >= $columns || $next_row >= $rows} continue
                if {($dx != 0 || $dy != 0) && [dict exists $blocked $next_column,$next_row]} continue
                dict set corridor $next_row $next_column 1
            }
        }
        $net clearGuides
        foreach row [dict keys $corridor] {
            set run_start ""
            set previous ""
            foreach column [lsort -integer [dict keys [dict get $corridor $row]]] {
                if {$run_start ne "" && $column == $previous + 1} {
                    set previous $column
                    continue
                }
                if {$run_start ne ""} {
                    foreach layer $layers {
                        odb::dbGuide_create $net $layer $layer [odb::new_Rect [expr {$run_start * $tile}] [expr {$row * $tile}] \
                            [expr {min([$die xMax], ($previous + 1) * $tile)}] [expr {min([$die yMax], ($row + 1) * $tile)}]] 0
                    }
                }
                set run_start $column
                set previous $column
            }
            foreach layer $layers {
                odb::dbGuide_create $net $layer $layer [odb::new_Rect [expr {$run_start * $tile}] [expr {$row * $tile}] \
                    [expr {min([$die xMax], ($previous + 1) * $tile)}] [expr {min([$die yMax], ($row + 1) * $tile)}]] 0
            }
        }
        # Pin access on li1 in each pin's tile
        foreach pin $pins {
            lassign [split $pin ,] column row
            set guide_box [odb::new_Rect [expr {$column * $tile}] [expr {$row * $tile}] \
                [expr {min([$die xMax], ($column + 1) * $tile)}] [expr {min([$die yMax], ($row + 1) * $tile)}]]
            [odb::dbGuide_create $net $pin_layer $met1 $guide_box 0] setIsConnectedToTerm 1
        }
    }
    puts "direct guides: $detoured detoured nets given their shortest paths round the macros, $unreached with a pin out of reach"
    return $detoured
}
