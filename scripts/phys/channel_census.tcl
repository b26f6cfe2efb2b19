# Nets across the central channel's north-south cuts and the channel mouths, by unit
source [file join [file dirname [info script]] phys.tcl]

set cut_step 100.0
set shown_pairs 4

set layout_path [input_file channel-census PHYS_DB]
set block [read_layout channel-census $layout_path]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc is_buffer {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch -- [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
            default { return 0 }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Units
# A kept module's cells carry its instance path. The remaining cells are
# the top level's own, or buffers that placement and repair added, and the
# census looks through those buffers to the units that they connect.
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(g_\w+\[\d+\])\.\w+/} $name -> unit] || [regexp {^(u_\w+)/} $name -> unit]} {
        return $unit
    }
    return ""
}

# Macros, rows and columns
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
set south_top ""
set north_bottom ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} {
        give_up channel-census "macro [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 < $core_middle ? "south" : "north"}]
    dict set macros [$inst getId] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row [unit_of [$inst getName]]]
    if {$row eq "south"} {
        set south_top [expr {$south_top eq "" ? [$box yMax] : max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {$north_bottom eq "" ? [$box yMin] : min($north_bottom, [$box yMin])}]
    }
}
if {![dict size $macros]} {
    give_up channel-census "$layout_path holds no macros"
}
if {$south_top eq "" || $north_bottom eq "" || $north_bottom <= $south_top} {
    give_up channel-census "no central channel between a south and a north row of macros in $layout_path"
}

# A column is a set of macros that overlap in x, named after its units.
set columns {}
foreach macro [lsort -integer -index 0 [dict values $macros]] {
    lassign $macro x0 y0 x1 y1 row unit
    if {[llength $columns] && $x0 < [lindex $columns end 1]} {
        set units [lindex $columns end 2]
        dict set units $row $unit
        lset columns end [list [lindex $columns end 0] [expr {max($x1, [lindex $columns end 1])}] $units]
    } else {
        lappend columns [list $x0 $x1 [dict create $row $unit]]
    }
}

# Vertical channels, from the core edge to the first column, between
# columns, and from the last column to the core edge
set channels {}
for {set index 0} {$index <= [llength $columns]} {incr index} {
    set x0 [expr {$index == 0 ? [$core xMin] : [lindex $columns [expr {$index - 1}] 1]}]
    set x1 [expr {$index == [llength $columns] ? [$core xMax] : [lindex $columns $index 0]}]
    lappend channels [list $x0 $x1]
}

proc column_unit {index row} {
    global columns
    if {$index < 0 || $index >= [llength $columns]} {
        return "core edge"
    }
    set units [lindex $columns $index 2]
    return [expr {[dict exists $units $row] ? [dict get $units $row] : "none"}]
}

proc column_at {x} {
    global columns
    for {set index 0} {$index < [llength $columns]} {incr index} {
        lassign [lindex $columns $index] x0 x1
        if {$x > $x0 && $x < $x1} {
            return $index
        }
    }
    return -1
}

# Channel of a point outside the central channel. A point over a column
# (a port under a macro) goes to the nearer side of that column.
proc channel_at {x} {
    global channels columns
    for {set index 0} {$index < [llength $channels]} {incr index} {
        lassign [lindex $channels $index] x0 x1
        if {$x >= $x0 && $x <= $x1} {
            return $index
        }
    }
    set index [column_at $x]
    if {$index >= 0} {
        lassign [lindex $columns $index] x0 x1
        return [expr {2 * $x < $x0 + $x1 ? $index : $index + 1}]
    }
    return [expr {$x < [lindex $channels 0 0] ? 0 : [llength $channels] - 1}]
}

# Region of a pin: C for the central channel, or the row and channel.
# A macro pin belongs to the side of the macro that it lies on. Pins on
# the far side, which face the die edge, are given to the channel on
# their half of the macro.
proc region_of {x y macro} {
    global south_top north_bottom
    if {$macro eq ""} {
        if {$y >= $south_top && $y <= $north_bottom} {
            return C
        }
        return [list [expr {$y < $south_top ? "south" : "north"}] [channel_at $x]]
    }
    lassign $macro x0 y0 x1 y1 row
    set distances [list [expr {$x - $x0}] west [expr {$x1 - $x}] east [expr {$y - $y0}] low [expr {$y1 - $y}] high]
    set side [lindex [lsort -stride 2 -index 0 -real $distances] 1]
    if {($row eq "south" && $side eq "high") || ($row eq "north" && $side eq "low")} {
        return C
    }
    set column [column_at [expr {($x0 + $x1) / 2}]]
    if {$side eq "west" || ($side in {low high} && 2 * $x < $x0 + $x1)} {
        return [list $row $column]
    }
    return [list $row [expr {$column + 1}]]
}

# Cells
# Every logic cell must be placed, since an unplaced cell has no position
# to count.
set unplaced 0
set logic_cells 0
set channel_x {}
set trace_buffer {}
set unit {}
set centroid {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set id [$inst getId]
    set name [unit_of [$inst getName]]
    if {[$master isBlock]} {
        if {$name eq ""} {
            set name top
        }
        dict set unit $id $name
        lassign [dict get $macros $id] x0 y0 x1 y1
        dict lappend centroid $name [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        continue
    }
    if {[physical_kind $master] ne ""} continue
    incr logic_cells
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {$name eq ""} {
        if {[is_buffer $master]} {
            dict set trace_buffer $id 1
            set name buffer
        } else {
            set name top
        }
    }
    dict set unit $id $name
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    dict lappend centroid $name [list $x $y]
    if {$y >= $south_top && $y <= $north_bottom} {
        lappend channel_x $x
    }
}
if {$logic_cells == 0} {
    give_up channel-census "$layout_path holds no standard cells"
}
if {$unplaced} {
    give_up channel-census "$unplaced of the $logic_cells logic cells of $layout_path are not placed"
}

# Cuts
# Every cut needs cells of the central channel on both sides, otherwise
# the channel or the placement is not what the census assumes.
set cuts {}
for {set step 1} {$step * $cut_step * $dbu < [$core xMax]} {incr step} {
    set x [expr {round($step * $cut_step * $dbu)}]
    if {$x > [$core xMin]} {
        lappend cuts $x
    }
}
foreach x $cuts {
    set west 0
    foreach cell_x $channel_x {
        if {$cell_x < $x} {
            incr west
        }
    }
    set east [expr {[llength $channel_x] - $west}]
    if {$west == 0 || $east == 0} {
        give_up channel-census [format "cut at x = %.1f um has %d cells of the central channel to its west and %d to its east" \
            [microns $x] $west $east]
    }
}

# Routing tracks
# A cut is crossed on the horizontal layers of the signal routing, a mouth
# on the vertical ones, so the pitches are read for each.
lassign [split $signal_layers -] lowest highest
set levels {}
foreach name [list $lowest $highest] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        give_up channel-census "no layer $name in the technology"
    }
    lappend levels [$layer getRoutingLevel]
}
set horizontal {}
set vertical {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level < [lindex $levels 0] || $level > [lindex $levels 1]} continue
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend horizontal [$layer getName] [$layer getPitchY]
    } else {
        lappend vertical [$layer getName] [$layer getPitchX]
    }
}
if {![llength $horizontal] || ![llength $vertical]} {
    give_up channel-census "the signal layers $signal_layers have no horizontal or no vertical layer"
}

proc tracks {span layers} {
    set counts {}
    foreach {name pitch} $layers {
        lappend counts [expr {int($span / $pitch)}]
    }
    return $counts
}

# Pins
# Each net keeps its pins as x, y, region, role (D for the driver), kind
# and unit. A buffer keeps its input and output nets so that a net can be
# followed through it. Scan data inputs count as the unit scan, because
# the chains are stitched by location after placement and follow no unit.
set net_pins {}
set net_name {}
set buffer_input {}
set buffer_output {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net_id [$net getId]
    set pins {}
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set inst_id [[$iterm getInst] getId]
        if {![dict exists $unit $inst_id]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set macro [expr {[dict exists $macros $inst_id] ? [dict get $macros $inst_id] : ""}]
        set role [expr {[$mterm getIoType] eq "OUTPUT" ? "D" : "L"}]
        if {[dict exists $trace_buffer $inst_id]} {
            set kind buffer
            dict set [expr {$role eq "D" ? "buffer_output" : "buffer_input"}] $inst_id $net_id
        } elseif {[$mterm getName] eq "SCD"} {
            set kind scan
        } else {
            set kind cell
        }
        lappend pins [list $x $y [region_of $x $y $macro] $role $kind $inst_id [dict get $unit $inst_id]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set role [expr {[$bterm getIoType] eq "INPUT" ? "D" : "L"}]
        lappend pins [list $x $y [region_of $x $y ""] $role port "" ports]
    }
    if {[llength $pins] < 2} continue
    dict set net_pins $net_id $pins
    dict set net_name $net_id [$net getName]
}

# Logical ends
# The driver's unit is found by walking back through buffers, the loads'
# units by walking forward. Both are kept for every net they visit.
set driver_memo {}
set load_memo {}
proc driver_unit {net_id} {
    global driver_memo net_pins buffer_input
    if {[dict exists $driver_memo $net_id]} {
        return [dict get $driver_memo $net_id]
    }
    dict set driver_memo $net_id undriven
    set found undriven
    if {[dict exists $net_pins $net_id]} {
        foreach pin [dict get $net_pins $net_id] {
            lassign $pin x y region role kind inst_id pin_unit
            if {$role ne "D"} continue
            set found $pin_unit
            if {$kind eq "buffer" && [dict exists $buffer_input $inst_id]} {
                set found [driver_unit [dict get $buffer_input $inst_id]]
            }
            break
        }
    }
    dict set driver_memo $net_id $found
    return $found
}

proc load_units {net_id} {
    global load_memo net_pins buffer_output
    if {[dict exists $load_memo $net_id]} {
        return [dict get $load_memo $net_id]
    }
    dict set load_memo $net_id {}
    set counts {}
    if {[dict exists $net_pins $net_id]} {
        foreach pin [dict get $net_pins $net_id] {
            set counts [merge_counts $counts [pin_loads $pin]]
        }
    }
    dict set load_memo $net_id $counts
    return $counts
}

proc pin_loads {pin} {
    global buffer_output
    lassign $pin x y region role kind inst_id pin_unit
    if {$role eq "D"} {
        return {}
    }
    if {$kind eq "buffer"} {
        if {[dict exists $buffer_output $inst_id]} {
            return [load_units [dict get $buffer_output $inst_id]]
        }
        return {}
    }
    if {$kind eq "scan"} {
        return [dict create scan 1]
    }
    return [dict create $pin_unit 1]
}

proc merge_counts {into from} {
    dict for {key count} $from {
        dict incr into $key $count
    }
    return $into
}

proc commonest {counts} {
    if {![dict size $counts]} {
        return none
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0]
}

# A net that crosses is given one pair, so the pairs add up to the total.
# The driver's unit stands on its side, and on the other side stands the
# unit that takes most of the loads there.
proc pair_of {pins sides} {
    set driver ""
    set near {}
    set far {}
    foreach pin $pins near_side $sides {
        if {[lindex $pin 3] eq "D"} {
            set driver $pin
            set driver_near $near_side
        } elseif {$near_side} {
            set near [merge_counts $near [pin_loads $pin]]
        } else {
            set far [merge_counts $far [pin_loads $pin]]
        }
    }
    if {$driver eq ""} {
        return [list undriven [commonest [merge_counts $near $far]]]
    }
    set source [expr {[lindex $driver 4] eq "buffer" ? [driver_unit_of_pin $driver] : [lindex $driver 6]}]
    if {$driver_near} {
        return [list $source [commonest $far]]
    }
    return [list [commonest $near] $source]
}

proc driver_unit_of_pin {pin} {
    global buffer_input
    set inst_id [lindex $pin 5]
    if {[dict exists $buffer_input $inst_id]} {
        return [driver_unit [dict get $buffer_input $inst_id]]
    }
    return undriven
}

# Crossings
# A net crosses a cut when its pins lie on both sides of it and their box
# reaches into the central channel in y. A net whose pins all lie in one
# row and that spans a cut over a macro column must go round the column
# through the central channel or the strip at the die edge, and it is
# counted apart as a detour.
set column_of_cut {}
foreach x $cuts {
    set over 0
    foreach column $columns {
        if {$x > [lindex $column 0] && $x < [lindex $column 1]} {
            set over 1
        }
    }
    dict set column_of_cut $x $over
}
set crossing {}
set detour {}
set spanning {}
set mouth_nets {}
array set pairs {}
dict for {net_id pins} $net_pins {
    set xs [lmap pin $pins {lindex $pin 0}]
    set ys [lmap pin $pins {lindex $pin 1}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set reaches [expr {$y_max >= $south_top && $y_min <= $north_bottom}]
    foreach x $cuts {
        if {$x_min >= $x || $x_max < $x} continue
        dict incr spanning $x
        if {!$reaches} {
            if {[dict get $column_of_cut $x]} {
                dict incr detour $x
            }
            continue
        }
        dict incr crossing $x
        dict incr pairs($x) [pair_of $pins [lmap pin $pins {expr {[lindex $pin 0] < $x}}]]
    }

    # Mouths
    set regions {}
    foreach pin $pins {
        dict set regions [lindex $pin 2] 1
    }
    if {[dict size $regions] < 2} continue
    foreach region [dict keys $regions] {
        if {$region eq "C"} continue
        dict incr mouth_nets $region
        dict incr pairs($region) [pair_of $pins [lmap pin $pins {expr {[lindex $pin 2] eq $region}}]]
    }
}

proc count_of {counts key} {
    return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

# Pairs at a cut or mouth split into nets within one unit, scan nets and
# nets between units.
proc pair_split {place} {
    global pairs
    set same {}
    set scan 0
    set between {}
    if {[info exists pairs($place)]} {
        dict for {pair count} $pairs($place) {
            lassign $pair first second
            if {$first eq "scan" || $second eq "scan"} {
                incr scan $count
            } elseif {$first eq $second} {
                dict incr same $first $count
            } else {
                dict incr between "$first-$second" $count
            }
        }
    }
    return [list $same $scan $between]
}

proc ranked {counts {limit 0}} {
    set sorted [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]]
    if {$limit} {
        set sorted [lrange $sorted 0 [expr {2 * $limit - 1}]]
    }
    return [join [lmap {name count} $sorted {format "%s: %d" $name $count}] ", "]
}

proc total {counts} {
    return [tcl::mathop::+ 0 {*}[dict values $counts]]
}

proc ratio {demand span layers} {
    set supply [tcl::mathop::+ {*}[tracks $span $layers]]
    return [format "%.2f" [expr {double($demand) / $supply}]]
}

# Report
set lines {}
proc say {{text ""}} {
    global lines
    lappend lines $text
    puts $text
}

set channel_height [expr {$north_bottom - $south_top}]
set horizontal_names [dict keys $horizontal]
set vertical_names [dict keys $vertical]
say "Database: $layout_path"
say [format "central channel y = %.2f to %.2f um (%.2f um), %d macros in %d columns, %d cells in the channel" \
    [microns $south_top] [microns $north_bottom] [microns $channel_height] [dict size $macros] [llength $columns] [llength $channel_x]]
say [format "tracks across a cut: %s" [join [lmap {name pitch} $horizontal {format "%s at %.2f um" $name [microns $pitch]}] ", "]]
say [format "tracks across a mouth: %s" [join [lmap {name pitch} $vertical {format "%s at %.2f um" $name [microns $pitch]}] ", "]]
say "ratio: nets (with detours at a cut) over the tracks of those layers, before rails, straps and reserves"
say ""
say "North-south cuts of the central channel"
say [format "%8s %6s %6s %5s %7s %6s %6s %6s %6s %6s  %s" x_um nets within scan between detour die \
    {*}$horizontal_names ratio "largest within one unit"]
foreach x $cuts {
    lassign [pair_split $x] same scan between
    set nets [count_of $crossing $x]
    set around [count_of $detour $x]
    say [format "%8.1f %6d %6d %5d %7d %6d %6d %6d %6d %6s  %s" [microns $x] $nets [total $same] $scan [total $between] \
        $around [count_of $spanning $x] {*}[tracks $channel_height $horizontal] \
        [ratio [expr {$nets + $around}] $channel_height $horizontal] [ranked $same 2]]
}
say ""
say "Pairs between units at each cut, west-east"
foreach x $cuts {
    lassign [pair_split $x] same scan between
    say [format "%8.1f  %s" [microns $x] [ranked $between $shown_pairs]]
}
say ""
say "Channel mouths, with the units of the macros on either side"
set mouth_labels {}
foreach row {south north} {
    for {set index 0} {$index < [llength $channels]} {incr index} {
        dict set mouth_labels [list $row $index] "$row [column_unit [expr {$index - 1}] $row] | [column_unit $index $row]"
    }
}
say [format "%-32s %6s %5s %6s %5s %7s %6s %6s %6s  %s" mouth width nets within scan between \
    {*}$vertical_names ratio "largest within one unit"]
dict for {region label} $mouth_labels {
    lassign [lindex $channels [lindex $region 1]] x0 x1
    lassign [pair_split $region] same scan between
    set nets [count_of $mouth_nets $region]
    say [format "%-32s %6.2f %5d %6d %5d %7d %6d %6d %6s  %s" $label [microns [expr {$x1 - $x0}]] $nets \
        [total $same] $scan [total $between] {*}[tracks [expr {$x1 - $x0}] $vertical] \
        [ratio $nets [expr {$x1 - $x0}] $vertical] [ranked $same 2]]
}
say ""
say "Pairs between units at each mouth, inside-outside"
dict for {region label} $mouth_labels {
    lassign [pair_split $region] same scan between
    say [format "%-32s  %s" $label [ranked $between $shown_pairs]]
}

# Connections between units
# Each net counts once from its logical driver to every other unit among
# its loads. The bus name is the net's own name, or the first name in its
# buffer tree that placement did not make up.
set unit_nets {}
set unit_buses {}
set port_points {}
dict for {net_id pins} $net_pins {
    set driver ""
    foreach pin $pins {
        if {[lindex $pin 3] eq "D"} {
            set driver $pin
        }
    }
    if {$driver eq "" || [lindex $driver 4] eq "buffer"} continue
    set source [lindex $driver 6]

    # Buffer tree
    set tree {}
    set pending [list $net_id]
    while {[llength $pending]} {
        set pending [lassign $pending next]
        lappend tree $next
        foreach pin [dict get $net_pins $next] {
            if {[lindex $pin 4] eq "buffer" && [lindex $pin 3] eq "L" && [dict exists $buffer_output [lindex $pin 5]]} {
                lappend pending [dict get $buffer_output [lindex $pin 5]]
            }
        }
    }
    set name [dict get $net_name $net_id]
    foreach next $tree {
        if {![regexp {^net\d+$} $name]} break
        set name [dict get $net_name $next]
    }
    regsub {\[\d+\]\d*$} [string map {\\ ""} $name] {} bus
    if {[string first / $bus] >= 0} {
        set bus "(inside $source)"
    } elseif {[regexp {^net\d+$} $bus]} {
        set bus "(unnamed)"
    }

    foreach load [dict keys [load_units $net_id]] {
        if {$load eq $source || $load eq "scan"} continue
        dict incr unit_nets [list $source $load]
        dict incr unit_buses [list $source $load $bus]
        if {$source eq "ports"} {
            dict lappend port_points [list $source $load] [lrange $driver 0 1]
        }
        if {$load eq "ports"} {
            foreach next $tree {
                foreach pin [dict get $net_pins $next] {
                    if {[lindex $pin 4] eq "port" && [lindex $pin 3] eq "L"} {
                        dict lappend port_points [list $source $load] [lrange $pin 0 1]
                    }
                }
            }
        }
    }
}

proc centre {points} {
    set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
    set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

say ""
say "Connections between units, nets from the driving unit, at least 8"
say "distance is between the centroids of the units' cells (of the ports on the nets), x plus y"
say [format "%-24s %6s %11s  %s" "driver>load" nets distance_um buses]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $unit_nets]] {
    if {$count < 8} break
    lassign $key source load
    set ends {}
    foreach name $key {
        lappend ends [centre [expr {$name eq "ports" ? [dict get $port_points $key] : [dict get $centroid $name]}]]
    }
    lassign $ends a b
    set distance [format "%.0f" [microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]]
    set buses {}
    dict for {entry width} $unit_buses {
        if {[lrange $entry 0 1] eq $key} {
            lappend buses [lindex $entry 2] $width
        }
    }
    set parts {}
    foreach {bus width} [lrange [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $buses]] 0 7] {
        lappend parts "$bus $width"
    }
    say [format "%-24s %6d %11s  %s" "$source>$load" $count $distance [join $parts ", "]]
}

say ""
say "unit centroids, um"
foreach name [lsort [dict keys $centroid]] {
    lassign [centre [dict get $centroid $name]] x y
    say [format "  %-14s %8.1f %8.1f  %d cells" $name [microns $x] [microns $y] [llength [dict get $centroid $name]]]
}

if {[info exists env(PHYS_REPORTS)] && $env(PHYS_REPORTS) ne ""} {
    set file [open [file join $env(PHYS_REPORTS) channel_census.txt] w]
    puts $file [join $lines "\n"]
    close $file
}
