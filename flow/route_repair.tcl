# Repair on the routed database: electrical and hold repair on
# extracted parasitics, then incremental routing of what changed
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]
source [file join [file dirname [info script]] ophelia shift_hold.tcl]

read_timing_libraries
read_db $env(STAGE_INPUT)
set_dont_use $dont_use
set_dont_use $::repair_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set ::clock_tree_built 1
read_constraints
set_wire_models rules
set report_dir $env(REPORT_DIR)
file mkdir $report_dir

# Markers in the detailed router's DRC report
# (kept here rather than in flow/lib, whose change would rerun every stage)
proc drc_marker_count {path} {
    if {![file readable $path]} {
        error "no DRC report $path"
    }
    set file [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# The route stage leaves its router's marker count in the database.
set count_property [odb::dbIntProperty_find [ord::get_db_block] route_markers]
if {$count_property eq "NULL"} {
    error "route repair: the routed database carries no marker count (route_markers)"
}
set markers_before [$count_property getValue]

# Extracted parasitics, written by flow/extract.tcl in a session of its own
# In this session extraction would drop the router's patches, and the
# detailed router then stops on the mangled wires (DRT-1010,
# "Unsupported non-orthogonal wire", on 107 wires in the closure run).
foreach corner $corners {
    read_spef -corner $corner [file join $env(SPEF_DIR) $corner.spef]
}
puts "route repair: before, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_worst_slack -max
report_worst_slack -min
report_tns

# Incremental routes; antennas after them only reported
set route_passes 16
set antenna_rounds 0

# Cells and nets as they stand
set block [ord::get_db_block]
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

# Nets in the routing stage's markers
# They are routed again with the repair's nets, on guides of their own.
# In a first route of the lifted global route with the flow's SRAM
# abstract, 26 of 45 markers named one net that the router had taken over
# the north end of a macro (run record *SRAM abstract at the pin edges*).
set file [open [file join $report_dir route_drc.rpt]]
set route_report [read $file]
close $file
set marker_nets [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} $route_report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route repair: no net $name of the routing stage's markers"
    }
    if {![$net isSpecial] && [llength [$net getITerms]] > 0} {
        dict set marker_nets $name $net
    }
}
puts "route repair: [dict size $marker_nets] signal nets in the routing stage's markers"

# Antenna diodes
# Read without a global route, repair_antennas checks the detailed wires
# and only puts in and legalizes its diodes: 55 s on the lifted route,
# 2,769 diodes for 882 violations. With the global route loaded it reroutes
# the diodes' nets in the router's congestion loop (see flow/route.tcl).
# The nets that gain a diode are routed again with the repair's. A round
# of its own after this stage's route, which the router's first passes
# must settle again, took 791 antenna nets to 100 and left 1,464 markers
# after six passes against 339.
set_routing_layers -signal $signal_layers -clock $clock_layers
set antennas_before [check_antennas]
repair_antennas $antenna_diode -iterations 1 -ratio_margin 10

# Repair
# The nets that the repair changes lose their extracted parasitics. With no
# parasitics source set, the resizer took them as wireless (wire load
# models, EST-0027): on the wide floorplan's route it estimated its result
# at -1.29 ns of setup, and sign-off read -4.05 ns on the extracted wires
# (run record *Macro pin-edge tracks*). Changed nets are therefore
# estimated from their Steiner trees with the flow's wire models; the
# others keep their extracted parasitics.
#
# The repair runs inside the global router's incremental mode, which
# records every net that it changes or creates and routes those alone at
# the end, on the guides of the others. A full global route after the
# repair (the stage of commit 9b51753) sent the changed nets round the
# crowded tiles again and doubled their detours (cone_sin[9] 3.37 to
# 6.99 mm, setup -3.33 to -13.26 ns at sign-off). Setup repair is left out:
# inside incremental mode repair_timing -setup stops after its first
# iteration (GRT-0703, "No segment was found in the routing that connects
# to the pin position"), with or without buffering, and outside it the new
# nets get no guides. Setup therefore rests on the earlier stages and on
# a global route without detours.
remove_fillers
source [file join [file dirname [info script]] ophelia routing.tcl]
# The incremental route runs without the layer reserves, which the global
# route keeps for the detailed router's access to a whole design. On the
# lifted route with the flow's SRAM abstract the stage's detailed route
# ended at 39 markers with them and at 1 without; setup by the finish
# stage's extraction moved from -4.88 to -4.13 ns, its total from -218.9
# to -294.6 ns, and 379 nets against 424 still took detours (run record
# *SRAM abstract at the pin edges*).
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0.0
}
global_route -start_incremental -congestion_iterations 40 -resistance_aware -allow_congestion
est::set_parasitics_src placement

# The diodes' nets and the marker nets join the router's changed nets,
# since they changed before its incremental mode began or not at all.
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
}
dict for {name net} $marker_nets {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
source [file join [file dirname [info script]] ophelia port_buffers.tcl]
buffer_input_ports sky130_fd_sc_hd__buf_2
repair_design -slew_margin 10 -cap_margin 10
shift_hold_checks
repair_hold -hold_margin 0.05
report_worst_slack -max
report_worst_slack -min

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

# Wires of every net whose pins changed or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
# Clones, split loads and pin swaps move pins between nets of cells that
# stay as they were, so a net also counts as changed when its pins differ.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
foreach name [dict keys $marker_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set changed $name $net
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route repair: [dict size $changed] nets to route again"

# Guides for the changed and new nets; the others keep theirs
global_route -end_incremental -congestion_iterations 40 -resistance_aware -allow_congestion

source [file join [file dirname [info script]] route_lib.tcl]
route_with_access_retries [file join $report_dir repair_drc.rpt] $route_passes

# Antennas on the rerouted nets
set round 0
while {$antenna_rounds > 0 && [check_antennas] > 0 && $round < $antenna_rounds} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
    route_with_access_retries [file join $report_dir repair_drc.rpt] $route_passes
    incr round
}
set antennas_after [check_antennas -report_file [file join $report_dir repair_antenna.rpt]]

# The repaired route is kept only if it leaves no more router markers and
# antenna nets together than the route that the stage started from. On the
# closure run's overflowing route the repair's incremental route ended
# with 14,835 markers against 5,185 (run record *Closure run*), and the
# stage then hands on its input. The diodes' nets add markers that the
# router's passes do not all settle, against the antenna nets that they
# remove, so both count.
set markers_after [drc_marker_count [file join $report_dir repair_drc.rpt]]
set summary "$markers_after markers and $antennas_after antenna nets after the repair against $markers_before and $antennas_before before"
if {$markers_after + $antennas_after > $markers_before + $antennas_before} {
    puts "route repair: $summary, the routed database goes on unrepaired"
    file copy -force $env(STAGE_INPUT) $env(STAGE_OUTPUT)
} else {
    puts "route repair: $summary"
    [odb::dbIntProperty_find [ord::get_db_block] route_markers] setValue $markers_after
    save_stage $env(STAGE_OUTPUT)
}
