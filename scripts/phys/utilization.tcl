# Utilization by region and the outline's aspect ratio
source [file join [file dirname [info script]] phys.tcl]

set synthesized [read_synthesized utilization [input_file utilization PHYS_SYNTH]]
set layout_path [input_file utilization PHYS_DB]
set block [read_layout utilization $layout_path]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {dx dy} {
    global dbu
    return [expr {double($dx) * $dy / $dbu / $dbu}]
}

# Macros, columns and rows
set core [$block getCoreArea]
set die [$block getDieArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macro_boxes {}
set south_top ""
set north_bottom ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![$inst isPlaced]} {
        give_up utilization "macro [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {([$box yMin] + [$box yMax]) / 2 < $core_middle} {
        set south_top [expr {$south_top eq "" ? [$box yMax] : max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {$north_bottom eq "" ? [$box yMin] : min($north_bottom, [$box yMin])}]
    }
}
if {$south_top eq "" || $north_bottom eq "" || $north_bottom <= $south_top} {
    give_up utilization "no central channel between a south and a north row of $sram_master in $layout_path"
}

set columns {}
foreach box [lsort -integer -index 0 $macro_boxes] {
    lassign $box x0 y0 x1 y1
    if {[llength $columns] && $x0 < [lindex $columns end 1]} {
        lset columns end 1 [expr {max($x1, [lindex $columns end 1])}]
    } else {
        lappend columns [list $x0 $x1]
    }
}

# Regions
# A vertical channel runs from the core edge to the central channel in
# both rows, and its two halves are reported apart as well.
set regions [list central [list [list [$core xMin] $south_top [$core xMax] $north_bottom]]]
set channel_count [expr {[llength $columns] + 1}]
set widths {}
for {set index 0} {$index < $channel_count} {incr index} {
    set x0 [expr {$index == 0 ? [$core xMin] : [lindex $columns [expr {$index - 1}] 1]}]
    set x1 [expr {$index == $channel_count - 1 ? [$core xMax] : [lindex $columns $index 0]}]
    lappend widths [expr {$x1 - $x0}]
    dict set regions "channel $index" [list [list $x0 [$core yMin] $x1 $south_top] [list $x0 $north_bottom $x1 [$core yMax]]]
}

# The macros stand on the routing-tile grid, up to a row inside the core's
# edges, so the slivers between them and the core edges are a region too.
set south_bottom [$core yMax]
set north_top [$core yMin]
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {($y0 + $y1) / 2 < $core_middle} {
        set south_bottom [expr {min($south_bottom, $y0)}]
    } else {
        set north_top [expr {max($north_top, $y1)}]
    }
}
set slivers {}
foreach column $columns {
    lassign $column x0 x1
    if {$south_bottom > [$core yMin]} {
        lappend slivers [list $x0 [$core yMin] $x1 $south_bottom]
    }
    if {$north_top < [$core yMax]} {
        lappend slivers [list $x0 $north_top $x1 [$core yMax]]
    }
}
if {[llength $slivers]} {
    dict set regions "core edges" $slivers
}
set interior [lrange $widths 1 end-1]
set register_index [expr {[llength $interior] ? 1 + [lsearch -exact $interior [tcl::mathfunc::max {*}$interior]] : -1}]

set rectangles {}
dict for {name boxes} $regions {
    set half 0
    foreach box $boxes {
        lappend rectangles [list $name $half {*}$box]
        incr half
    }
}

# Free area of each rectangle
set free {}
foreach rectangle $rectangles {
    lassign $rectangle name half x0 y0 x1 y1
    set area [area_um2 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    foreach box $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        set dx [expr {min($x1, $mx1) - max($x0, $mx0)}]
        set dy [expr {min($y1, $my1) - max($y0, $my0)}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area - [area_um2 $dx $dy]}]
        }
    }
    dict set free [list $name $half] $area
}
set core_area [area_um2 [$core dx] [$core dy]]
set macro_area 0.0
foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    set dx [expr {min([$core xMax], $mx1) - max([$core xMin], $mx0)}]
    set dy [expr {min([$core yMax], $my1) - max([$core yMin], $my0)}]
    if {$dx > 0 && $dy > 0} {
        set macro_area [expr {$macro_area + [area_um2 $dx $dy]}]
    }
}
set core_free [expr {$core_area - $macro_area}]

# The regions are derived from the macros, so they must tile the core
# exactly. A macro that is not flush with a core edge leaves a gap here.
set tiled [tcl::mathop::+ {*}[dict values $free]]
if {abs($tiled - $core_free) > 1.0} {
    give_up utilization [format "the regions cover %.1f um2 of the %.1f um2 free core" $tiled $core_free]
}

# Cell area by rectangle
set used [dict map {key value} $free {expr 0.0}]
set excluded {}
set logic_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set kind [physical_kind $master]
    if {$kind ne ""} {
        dict incr excluded $kind
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set logic_area [expr {$logic_area + [area_um2 [$box getDX] [$box getDY]]}]
    foreach rectangle $rectangles {
        lassign $rectangle name half x0 y0 x1 y1
        set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            dict set used [list $name $half] [expr {[dict get $used [list $name $half]] + [area_um2 $dx $dy]}]
        }
    }
}
if {$unplaced} {
    give_up utilization "$unplaced cells of $layout_path are not placed"
}
set core_used [tcl::mathop::+ {*}[dict values $used]]

# Starting figure
set synthesized_area 0.0
set synthesized_cells 0
foreach inst [$synthesized getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_kind $master] ne ""} continue
    incr synthesized_cells
    set synthesized_area [expr {$synthesized_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set starting [expr {100 * $synthesized_area / $core_free}]

# Report
puts "Utilization is the standard-cell area over the core less the macro footprints."
puts [format "core %.1f x %.1f um, %.4f mm2; %d macros %.4f mm2; %.4f mm2 left for cells" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {$core_area / 1e6}] \
    [llength $macro_boxes] [expr {$macro_area / 1e6}] [expr {$core_free / 1e6}]]
puts ""
puts "Starting figure: $env(PHYS_SYNTH), before scan, every flop at its own size"
puts [format "  %d cells, %.0f um2, %.1f%%" $synthesized_cells $synthesized_area $starting]
puts ""
set kinds [join [lmap {kind count} $excluded {format "%d %s" $count $kind}] ", "]
puts "Database: $layout_path, without fill, tap, decap and diode cells ([expr {$kinds eq "" ? "none found" : "$kinds cells"}])"
puts [format "%-26s %9s %11s %11s %7s %7s %7s" region channel_um free_um2 cells_um2 util% south% north%]

proc percent {used free} {
    return [expr {$free > 0 ? [format "%.1f" [expr {100 * $used / $free}]] : "-"}]
}

dict for {name boxes} $regions {
    set free_total 0.0
    set used_total 0.0
    set halves {}
    for {set half 0} {$half < [llength $boxes]} {incr half} {
        set free_total [expr {$free_total + [dict get $free [list $name $half]]}]
        set used_total [expr {$used_total + [dict get $used [list $name $half]]}]
        lappend halves [percent [dict get $used [list $name $half]] [dict get $free [list $name $half]]]
    }
    if {$name eq "central"} {
        set label "central channel"
        set width [expr {($north_bottom - $south_top) / double($dbu)}]
        set halves {- -}
    } elseif {$name eq "core edges"} {
        set label "under and over the macros"
        set width [expr {max($south_bottom - [$core yMin], [$core yMax] - $north_top) / double($dbu)}]
        set halves {- -}
    } else {
        set index [lindex $name 1]
        set width [expr {[lindex $widths $index] / double($dbu)}]
        if {$index == 0} {
            set label "west edge"
        } elseif {$index == $channel_count - 1} {
            set label "east edge"
        } elseif {$index == $register_index} {
            set label "register channel $index-[expr {$index + 1}]"
        } else {
            set label "bank channel $index-[expr {$index + 1}]"
        }
    }
    puts [format "%-26s %9.1f %11.0f %11.0f %7s %7s %7s" $label $width $free_total $used_total \
        [percent $used_total $free_total] {*}$halves]
}
puts [format "%-26s %9s %11.0f %11.0f %7s" "whole core" - $core_free $core_used \
    [percent $core_used $core_free]]
if {abs($core_used - $logic_area) > 1.0} {
    puts [format "note: %.0f um2 of cells lie outside the core" [expr {$logic_area - $core_used}]]
}

set aspect [expr {double([$die dx]) / [$die dy]}]
puts ""
puts [format "outline %.1f x %.1f um, aspect %.3f (width over height)" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]
puts ""

# Targets
set failed 0
set verdict [expr {$starting >= 42.0 && $starting <= 46.0 ? "PASS" : "FAIL"}]
puts [format "starting utilization %.1f%%, target 44%%, accepted 42 to 46%%: %s" $starting $verdict]
if {$verdict eq "FAIL"} {
    incr failed
}
set verdict [expr {$aspect >= 1.3 && $aspect <= 1.5 ? "PASS" : "FAIL"}]
puts [format "aspect ratio %.2f, target 1.4, accepted 1.3 to 1.5: %s" $aspect $verdict]
if {$verdict eq "FAIL"} {
    incr failed
}
puts "utilization: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
