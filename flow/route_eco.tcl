# ECO stage on the repaired, routed database: the last electrical,
# timing and antenna violations, read on extracted parasitics, then
# incremental routing of everything that changed.
#
# The repair stage (flow/route_repair.tcl) repairs slew and capacitance
# inside the global router's incremental mode, where setup repair stops
# after its first iteration (GRT-0703), and adds diodes only where the
# detailed wires of its input break the antenna rule. This stage repairs
# on the repaired route's own extracted parasitics, setup included, outside
# that mode, adds diodes where the rerouted nets break the rule, and then
# hands every changed net to the incremental global and detailed routers.
#
# It also reports the signal nets whose wires run far beyond their pins'
# half perimeter. On the lifted route the global router sent 276 of them
# more than 300 um beyond 1.2 times it, up to 3,948 um of wire for 359 um;
# the resizer buffers along Steiner trees and leaves their slew as it is
# (run record *ECO stage on the routed database*).
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]
source [file join [file dirname [info script]] ophelia shift_hold.tcl]
source [file join [file dirname [info script]] route_lib.tcl]

read_timing_libraries
read_db $env(STAGE_INPUT)
set_dont_use $dont_use
set_dont_use $::repair_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set ::clock_tree_built 1
read_constraints
set_wire_models rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]

proc drc_marker_count {path} {
    if {![file readable $path]} {
        error "no DRC report $path"
    }
    set file [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

set count_property [odb::dbIntProperty_find $block route_markers]
if {$count_property eq "NULL"} {
    error "route eco: the routed database carries no marker count (route_markers)"
}
set markers_before [$count_property getValue]

# Extracted parasitics, written by flow/extract.tcl in a session of its own
foreach corner $corners {
    read_spef -corner $corner [file join $env(SPEF_DIR) $corner.spef]
}
puts "route eco: before, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_worst_slack -max
report_worst_slack -min
report_tns

# Routed length of a net's wire, in database units
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {[llength $last]} {
                lassign $last px py
                incr length [expr {abs($x - $px) + abs($y - $py)}]
            }
            set last [list $x $y]
        } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                  || $op == $odb::dbWireDecoder_SHORT} {
            set last {}
        }
    }
    return $length
}

# Half perimeter of a net's pins, in database units
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Detoured signal nets: more than detour_excess beyond detour_ratio times
# the pins' half perimeter (reported only)
set detour_ratio 1.2
set detour_excess [ord::microns_to_dbu 300]
set detoured [dict create]
set detour_total 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set length [wire_length $net]
    set span [pin_span $net]
    if {$length - $detour_ratio * $span > $detour_excess} {
        dict set detoured [$net getName] $net
        set detour_total [expr {$detour_total + $length - $span}]
    }
}
puts [format "route eco: %d detoured nets, %.0f um beyond their half perimeters" \
    [dict size $detoured] [ord::dbu_to_microns $detour_total]]

# Supply via stacks beside the met3 ports, for a route that predates their
# removal in the routing stage (see flow/ophelia/pin_clearance.tcl)
source [file join [file dirname [info script]] ophelia pin_clearance.tcl]
clear_port_vias met3 0.3

# Cells and nets as they stand
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Antenna diodes on the detailed wires, as in the repair stage, for the
# nets that are not routed again
set antennas_before [check_antennas]
repair_antennas $antenna_diode -iterations 1 -ratio_margin 10

# Parasitics: every unchanged net from extraction, changed and new nets
# from their Steiner trees (see flow/route_repair.tcl)
remove_fillers
est::set_parasitics_src placement
proc touch_net {net} {
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}

# Repair
source [file join [file dirname [info script]] ophelia port_buffers.tcl]
buffer_input_ports sky130_fd_sc_hd__buf_2
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
shift_hold_checks
repair_hold -hold_margin 0.05
puts "route eco: after repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_worst_slack -max
report_worst_slack -min
report_tns

# Legalization with the unchanged cells held
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Changed nets, by name: those of new, resized or moved cells, those whose
# pins differ, and those that the repair created
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
}
set created {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name]} {
        lappend created $name
        dict set changed $name 1
    } elseif {[dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name 1
    }
}

# Guides for the changed nets
# The global router's incremental mode routes a net that is created while
# it is on, and a net whose pins change then (a net whose pins stay where
# they were keeps its guides). The repair ran before the mode began, since
# setup repair stops inside it (GRT-0703), so each net that the repair
# created is made again inside the mode, with the same name and pins, and
# every other changed net has its pins taken off and put back. The first
# run of this stage had neither for the created nets: 26 of them got no
# guides and stayed open.
# Nets on a port are made again too: with their pins reconnected, the
# router left 11 changed result-port nets without guides.
dict for {name flag} $changed {
    if {[lsearch -exact $created $name] < 0 && [llength [[$block findNet $name] getBTerms]]} {
        lappend created $name
    }
}
source [file join [file dirname [info script]] ophelia routing.tcl]
global_route -start_incremental -congestion_iterations 40 -resistance_aware -allow_congestion
foreach name $created {
    set net [$block findNet $name]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set sig_type [$net getSigType]
    foreach iterm $iterms {
        $iterm disconnect
    }
    foreach bterm $bterms {
        $bterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $sig_type
    foreach bterm $bterms {
        $bterm connect $net
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
}
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {[lsearch -exact $created $name] < 0} {
        touch_net $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route eco: [dict size $changed] nets to route again, [llength $created] of them made again"
global_route -end_incremental -congestion_iterations 40 -resistance_aware -allow_congestion

# Every changed net with two or more pins must now have guides, or the
# detailed router leaves it open.
set unguided {}
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    error "route eco: [llength $unguided] nets to route have no guides: [lrange $unguided 0 9]"
}

set route_passes 16
route_with_access_retries [file join $report_dir eco_drc.rpt] $route_passes
set antennas_after [check_antennas -report_file [file join $report_dir eco_antenna.rpt]]

# Kept only if router markers and antenna nets together do not rise, as in
# the repair stage
set markers_after [drc_marker_count [file join $report_dir eco_drc.rpt]]
set summary "$markers_after markers and $antennas_after antenna nets after the ECO against $markers_before and $antennas_before before"
if {$markers_after + $antennas_after > $markers_before + $antennas_before} {
    puts "route eco: $summary, the repaired database goes on unchanged"
    file copy -force $env(STAGE_INPUT) $env(STAGE_OUTPUT)
} else {
    puts "route eco: $summary"
    [odb::dbIntProperty_find $block route_markers] setValue $markers_after
    save_stage $env(STAGE_OUTPUT)
}
