# Holds a placed database and the flow's settings to the floorplan and scan targets
source [file join [file dirname [info script]] ophelia setup.tcl]

read_db $env(CHECK_DB)
set block [ord::get_db_block]
set passed 0
set failed 0

proc expect {condition message} {
    global passed failed
    if {[uplevel 1 [list expr $condition]]} {
        incr passed
    } else {
        incr failed
        puts "FAIL: $message"
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Macros: ten, turned, flush with the core, five columns
# The clock-tree stage lifts them off the tile lines (flow/ophelia/lift.tcl),
# so a routed database holds them that far above.
set lift_file [open [file join [file dirname [info script]] ophelia lift.tcl]]
if {![regexp -line {^set placed_macro_lift ([0-9.]+)$} [read $lift_file] -> placed_macro_lift]} {
    error "no macro lift found in flow/ophelia/lift.tcl"
}
close $lift_file
set macro_lift [expr {[info exists env(CHECK_ROUTED)] && $env(CHECK_ROUTED) ? $placed_macro_lift : 0.0}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend macros $inst
    }
}
expect {[llength $macros] == 10} "[llength $macros] SRAM macros, expected 10"
set columns {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    # The macros stand within one row of the core's edges, where the tile
    # grid puts them.
    set north [expr {[$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] < [ord::microns_to_dbu 2.72]}]
    set south [expr {[$box yMin] >= [$core yMin] && [$box yMin] - [$core yMin] < [ord::microns_to_dbu 2.72]}]
    expect {$north || $south} "$name is within a row of neither the north nor the south core edge"
    set tiles [expr {([um [$box yMin]] - $macro_lift) / 6.9}]
    expect {abs($tiles - round($tiles)) < 1e-4} "$name stands at [um [$box yMin]] um, not $macro_lift um above the 6.9 um routing-tile grid"
    set want [expr {$north ? "R90" : "MYR90"}]
    expect {[$inst getOrient] eq $want} "$name is [$inst getOrient], expected $want in its row"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is not fixed"
    set row [expr {$north ? "north" : "south"}]
    if {[regexp {g_hitbuf\[(\d)\]} $name -> index]} {
        dict set columns $row 0 $inst
        expect {$row eq [expr {$index == 0 ? "north" : "south"}]} "$name is in the $row row"
    } elseif {[regexp {g_bank\[(\d)\]} $name -> index]} {
        dict set columns $row [expr {1 + $index % 4}] $inst
        expect {$row eq [expr {$index < 4 ? "north" : "south"}]} "$name is in the $row row"
    } else {
        expect 0 "$name belongs to no column"
    }

    # Port 0 faces the central channel, dout1 west and din0 east
    set csb [[$inst findITerm csb0] getBBox]
    set dout [[$inst findITerm dout1\[0\]] getBBox]
    set din [[$inst findITerm din0\[0\]] getBBox]
    set facing [expr {$north ? [$csb yMin] - [$box yMin] < 5000 : [$box yMax] - [$csb yMax] < 5000}]
    expect {$facing} "$name: port 0 does not face the central channel"
    expect {[$dout xMin] - [$box xMin] < 5000} "$name: dout1 does not face west"
    expect {[$box xMax] - [$din xMax] < 5000} "$name: din0 does not face east"
}
foreach row {north south} {
    set previous -1
    for {set column 0} {$column < 5} {incr column} {
        expect {[dict exists $columns $row $column]} "no macro in the $row row, column [expr {$column + 1}]"
        if {![dict exists $columns $row $column]} continue
        set box [[dict get $columns $row $column] getBBox]
        expect {[$box xMin] > $previous} "$row row: column [expr {$column + 1}] is not east of column $column"
        set previous [$box xMax]
    }
}

# Channels
set widths {}
if {[llength $macros] == 10} {
    set edges [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]]
    set right_edges [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMax}]]
    lappend widths [um [expr {[lindex $edges 0] - [$die xMin]}]]
    for {set index 1} {$index < 5} {incr index} {
        lappend widths [um [expr {[lindex $edges $index] - [lindex $right_edges [expr {$index - 1}]]}]]
    }
    lappend widths [um [expr {[$die xMax] - [lindex $right_edges 4]}]]
    set widest [tcl::mathfunc::max {*}$widths]
    set wide [lsearch -all [lmap width $widths {expr {$width > $widest - 5}}] 1]
    expect {[llength $wide] == 1 && $wide in {2 3} && $widest >= 95} "one channel beside the centre must be the widest, about 100 um: $widths"
    foreach width $widths {
        expect {$width >= 35 && $width <= 110} "channel of $width um, expected 35 to 110"
    }
    set north_box [[lindex [dict values [dict get $columns north]] 0] getBBox]
    set south_box [[lindex [dict values [dict get $columns south]] 0] getBBox]
    set central [um [expr {[$north_box yMin] - [$south_box yMax]}]]
    expect {$central >= 240} "central channel of $central um, expected at least 240"
}
foreach {side strip} [list south [um [expr {[$core yMin] - [$die yMin]}]] north [um [expr {[$die yMax] - [$core yMax]}]]] {
    expect {$strip >= 18 && $strip <= 25} "$side strip of $strip um, expected about 20"
}

# Keep-outs: no cell in the strips or on a macro
set strip_cells 0
set macro_overlaps 0
set cell_area 0.0
set unplaced 0
set macro_boxes [lmap inst $macros {$inst getBBox}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        incr strip_cells
    }
    foreach macro $macro_boxes {
        if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
            incr macro_overlaps
        }
    }
    # Fill (CORE_SPACER, on the final databases) is not logic.
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
expect {$unplaced == 0} "$unplaced cells are not placed"
expect {$strip_cells == 0} "$strip_cells cells in the north or south strip"
expect {$macro_overlaps == 0} "$macro_overlaps cells overlap a macro"

# Utilization by the plan's measure: cell area over the core less the macros
set macro_area [expr {10 * 416.54 * 683.1}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "utilization: %.1f%% of the core less the macros (%.0f um2 of cells)" [expr {100 * $utilization}] $cell_area]
expect {$utilization <= 0.62} [format "utilization %.1f%%, above 62%%" [expr {100 * $utilization}]]

# Regions: cells over free row area, at most 85% where the ECOs add logic
proc region_utilization {x0 y0 x1 y1} {
    global block macro_boxes
    set area 0.0
    set region [expr {($x1 - $x0) * double($y1 - $y0)}]
    foreach macro $macro_boxes {
        set dx [expr {min($x1, [$macro xMax]) - max($x0, [$macro xMin])}]
        set dy [expr {min($y1, [$macro yMax]) - max($y0, [$macro yMin])}]
        if {$dx > 0 && $dy > 0} {
            set region [expr {$region - $dx * double($dy)}]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + $dx * double($dy)}]
        }
    }
    return [expr {$region > 0 ? $area / $region : 0}]
}

if {[llength $macros] == 10} {
    set south_top [[lindex [dict values [dict get $columns south]] 0] getBBox]
    set north_bottom [[lindex [dict values [dict get $columns north]] 0] getBBox]
    set central_bottom [$south_top yMax]
    set central_top [$north_bottom yMin]
    set regions [list central [list [$core xMin] $central_bottom [$core xMax] $central_top] 0.80]
    set left [$die xMin]
    for {set index 0} {$index < 6} {incr index} {
        if {$index < 5} {
            set right [[dict get $columns north $index] getBBox]
            set right [$right xMin]
        } else {
            set right [$die xMax]
        }
        lappend regions "channel $index south" [list $left [$core yMin] $right $central_bottom] 0.85
        lappend regions "channel $index north" [list $left $central_top $right [$core yMax]] 0.85
        if {$index < 5} {
            set left [[[dict get $columns north $index] getBBox] xMax]
        }
    }
    foreach {name box limit} $regions {
        set value [region_utilization {*}$box]
        puts [format "region %-16s %5.1f%% (limit %.0f%%)" $name [expr {100 * $value}] [expr {100 * $limit}]]
        expect {$value <= $limit} [format "region %s at %.1f%%, above %.0f%%" $name [expr {100 * $value}] [expr {100 * $limit}]]
    }
}

# Pins on their edges
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    expect {[llength $pins] > 0} "port $name has no pin"
    foreach pin $pins {
        set box [$pin getBBox]
        if {[$box xMin] == [$die xMin]} {
            set side west
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
        } elseif {[$box yMax] == [$die yMax]} {
            set side north
        } elseif {[$box yMin] == [$die yMin]} {
            set side south
        } else {
            set side inside
        }
        if {[string match hit_* $name]} {
            set want west
        } elseif {[string match res_* $name]} {
            set want east
        } elseif {[string match ahb_* $name] && $name ni {ahb_clk ahb_resetn}} {
            set want north
        } else {
            set want south
        }
        expect {$side eq $want} "port $name is on the $side edge, expected $want"
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            expect {$layer in {met1 met2 met3 met4}} "port $name is on $layer"
        }
    }
}

# Routing layers and supplies
expect {$signal_layers eq "met1-met4"} "the flow routes signals on $signal_layers"
expect {$supply_layer eq "met5"} "the flow's top supply layer is $supply_layer"
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    expect {$net ne "NULL" && [$net isSpecial]} "no special net $net_name"
    if {$net eq "NULL"} continue
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
    }
    expect {[dict exists $layers met5]} "$net_name has no met5 straps"
    expect {[dict exists $layers met4]} "$net_name has no met4 straps"
    set feeds 0
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                expect {[[$box getTechLayer] getName] eq "met5"} "$net_name pin on [[$box getTechLayer] getName]"
                expect {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} "$net_name pin away from the west and east edges"
                incr feeds
            }
        }
    }
    expect {$feeds >= 4} "$net_name has $feeds feed points"
}
# Signal wires: none on a placed database; on a routed one (CHECK_ROUTED=1,
# the final databases of make signoff) every net with a driver and a load
# has its wires.
set routed_expected [expr {[info exists env(CHECK_ROUTED)] && $env(CHECK_ROUTED)}]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wired [expr {[$net getWire] ne "NULL"}]
    if {$routed_expected} {
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins >= 2} {
            expect {$wired} "signal net [$net getName] has no wires on the routed database"
        }
    } elseif {$wired} {
        expect 0 "signal net [$net getName] is routed at the floorplan check"
    }
}

# Scan: every flop a scan flop, chains from scan_in to scan_out
set scan_masters [lsort -unique [dict values $scan_twins]]
set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
        incr plain_flops
    } elseif {$master in $scan_masters} {
        dict set scan_flops [$inst getName] 0
    }
}
expect {$plain_flops == 0} "$plain_flops flops without scan"
expect {[dict size $scan_flops] > 0} "no scan flops"

# The scan cell that a net feeds, through repair buffers
proc next_scan_cell {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        if {[lindex $nets $index] eq "NULL"} continue
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} {
                return $inst
            }
            if {[regexp {__(buf|dlygate|clkbuf)} $master] && $pin eq "A"} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return ""
}

# Whether a net reaches a port through repair buffers
proc reaches_port {net bterm} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        set current [lindex $nets $index]
        if {$current eq "NULL"} continue
        if {$current eq [$bterm getNet]} {
            return 1
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {__(buf|dlygate|clkbuf)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return 0
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    expect {$in_term ne "NULL" && $out_term ne "NULL"} "no scan_in\[$chain\] or scan_out\[$chain\]"
    if {$in_term eq "NULL" || $out_term eq "NULL"} continue
    set net [$in_term getNet]
    set length 0
    set last ""
    set steps 0
    while {$net ne "NULL" && [set cell [next_scan_cell $net]] ne "" && $steps < 100000} {
        incr steps
        if {[dict exists $scan_flops [$cell getName]]} {
            expect {[dict get $scan_flops [$cell getName]] == 0} "[$cell getName] is in two chains"
            dict set scan_flops [$cell getName] 1
            incr length
            set last [$cell getName]
        }
        set net [[$cell findITerm Q] getNet]
    }
    set reaches [expr {$net ne "NULL" && [reaches_port $net $out_term]}]
    expect {$reaches} "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
    expect {![regexp $synchronizer_first_stage $last]} "chain $chain ends on a synchronizer's first stage ($last)"
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
expect {$unchained == 0} "$unchained scan flops are in no chain"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    puts "scan chains: $lengths"
    expect {$spread <= 2} "chain lengths differ by $spread: $lengths"
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
