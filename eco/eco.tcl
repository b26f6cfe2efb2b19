# Functional ECO on the routed database of the previous revision
source [file join [file dirname [info script]] .. flow ophelia setup.tcl]
source [file join $project_root flow lib flow.tcl]
source [file join $project_root flow lib scan.tcl]
source [file join $project_root flow route_lib.tcl]

# ECO runs repeat exactly only at this thread count.
set threads 4
set route_passes 16
set start_db $env(ECO_START)
set netlist_script [file normalize $env(ECO_NETLIST)]
set output_dir $env(ECO_OUTPUT)
# A rehearsal on an unrouted database stops after the repair.
set stop_after [expr {[info exists env(ECO_STOP_AFTER)] ? $env(ECO_STOP_AFTER) : ""}]
file mkdir $output_dir

# Names
# Synthesis names each flop after its RTL register and appends the kind of
# flop ($_DFFE_PN0P_ and the like). The database escapes the brackets.
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
    global register_index
    if {![info exists register_index]} {
        set register_index [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            set plain [plain_name [$inst getName]]
            set cut [string first {$} $plain]
            if {$cut > 0} {
                dict lappend register_index [string range $plain 0 [expr {$cut - 1}]] $inst
            }
        }
    }
    if {![dict exists $register_index $name] || [llength [dict get $register_index $name]] != 1} {
        error "eco: no single register $name"
    }
    return [lindex [dict get $register_index $name] 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc q_net {name} {
    return [pin_net [register $name] Q]
}

# A register's output as another unit takes it, behind the buffers that
# repair put on the way (any buffer or delay cell, clkbuf included: repair
# at placement buffers with clkbuf_16), so that new loads join the wire near
# that unit
proc q_net_in {name unit} {
    set nets [list [q_net $name]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string first "$unit/" [plain_name [$inst getName]]] == 0} {
                return $net
            }
            if {[regexp {__(buf|clkbuf|bufbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
                lappend nets [pin_net $inst X]
            }
        }
    }
    error "eco: register $name does not reach $unit"
}

# A net between two units, by the name that the top level gives it
proc boundary_net {name} {
    set net [[ord::get_db_block] findNet [escaped $name]]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# A new cell with its inputs given as pin and net pairs. Its output net is
# named after the cell unless another name is given. The two names differ,
# since Yosys reads a netlist with a cell and a wire of one name as an error.
proc gate {master name inputs {output_name ""}} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: cell $name exists"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    if {$output_name eq ""} {
        set output_name ${name}_out
    }
    set output [odb::dbNet_create $block $output_name]
    if {$output eq "NULL"} {
        error "eco: net $output_name exists"
    }
    foreach mterm [$cell getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
            [$inst findITerm [$mterm getName]] connect $output
        }
    }
    return $output
}

proc redrive {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Start database and its parasitics
open_stage $start_db
set_wire_models rules
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set spef_files {}
foreach corner $corners {
    set spef "[file rootname $start_db]_$corner.spef"
    if {[file exists $spef]} {
        read_spef -corner $corner $spef
        lappend spef_files $spef
    }
}
if {$stop_after eq "" && [llength $spef_files] != [llength $corners]} {
    error "eco: the start database has no parasitics for every corner"
}
puts "eco: start $start_db, parasitics [expr {[llength $spef_files] ? $spef_files : "estimated"}]"
report_worst_slack -max
report_worst_slack -min

# Cells and nets as they stand
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}
set routed [expr {$stop_after eq ""}]
if {$routed} {
    global_route -start_incremental -allow_congestion
}

# Netlist change
source $netlist_script

global_connect
set new_cells {}
set added [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![is_filler $inst]} {
        lappend new_cells $inst
        dict incr added [[$inst getMaster] getName]
    }
}
puts "eco: netlist change adds [llength $new_cells] cells"
dict for {master count} $added {
    puts [format "eco:   %5d %s" $count $master]
}
set removed 0
dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco: netlist change removes $removed cells"

# Start locations
# A new cell starts at the mean of the cells of its own unit that drive its
# inputs or take its outputs, or else of the new cells already placed that
# it is wired to. Nets of more than 40 pins (clocks, resets, scan enable)
# place nothing.
proc unit_of {inst} {
    return [lindex [split [plain_name [$inst getName]] /] 0]
}

proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
            if {[$iterm isOutputSignal] && ![$other isInputSignal]} continue
            lappend found [$other getInst]
        }
    }
    return $found
}

proc mean_point {points} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    return [list $x $y]
}

proc start_locations {cells} {
    set new [dict create]
    foreach inst $cells {
        dict set new $inst 1
    }
    set location [dict create]
    foreach inst $cells {
        set points {}
        foreach other [neighbours $inst] {
            if {![dict exists $new $other] && [unit_of $other] eq [unit_of $inst]} {
                lappend points [inst_center $other]
            }
        }
        if {[llength $points]} {
            dict set location $inst [mean_point $points]
        }
    }
    # Placed new neighbours of the same unit count first, so that a register
    # stays with its unit and not between the units that read it.
    foreach same_unit {1 0} {
        set progress 1
        while {$progress} {
            set progress 0
            set found [dict create]
            foreach inst $cells {
                if {[dict exists $location $inst]} continue
                set points {}
                foreach other [neighbours $inst] {
                    if {[dict exists $location $other] && (!$same_unit || [unit_of $other] eq [unit_of $inst])} {
                        lappend points [dict get $location $other]
                    }
                }
                if {[llength $points]} {
                    dict set found $inst [mean_point $points]
                }
            }
            set location [dict merge $location $found]
            set progress [dict size $found]
        }
    }
    foreach inst $cells {
        if {![dict exists $location $inst]} {
            error "eco: [$inst getName] is wired to no placed cell"
        }
        lassign [dict get $location $inst] x y
        set master [$inst getMaster]
        $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

# Fill near the new cells goes, so that they find free sites, and the rest
# of the fill stays where it is. The boxes are binned by their size, so each
# fill cell is tested against the few boxes of its own bin.
proc clear_fill {cells margin} {
    set bins [dict create]
    set size [expr {4 * $margin}]
    foreach inst $cells {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $margin}]
        set y1 [expr {[$box yMin] - $margin}]
        set x2 [expr {[$box xMax] + $margin}]
        set y2 [expr {[$box yMax] + $margin}]
        for {set column [expr {$x1 / $size}]} {$column <= $x2 / $size} {incr column} {
            for {set row [expr {$y1 / $size}]} {$row <= $y2 / $size} {incr row} {
                dict lappend bins "$column $row" [list $x1 $y1 $x2 $y2]
            }
        }
    }
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_filler $inst]} continue
        lassign [inst_center $inst] x y
        set key "[expr {$x / $size}] [expr {$y / $size}]"
        if {![dict exists $bins $key]} continue
        foreach box [dict get $bins $key] {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                odb::dbInst_destroy $inst
                incr count
                break
            }
        }
    }
    return $count
}

# Cells off the macros
# Repair puts its buffers along a net's Steiner tree, which can cross a
# macro, and the legalizer finds no row within its reach there. Such a cell
# moves to the nearest point 3 um outside the macro's halo first.
proc off_macros {cells} {
    set boxes {}
    set halo [ord::microns_to_dbu 5]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set clear [ord::microns_to_dbu 3]
    set moved 0
    foreach inst $cells {
        lassign [inst_center $inst] x y
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
            set options [list [list [expr {$x - $x1}] [expr {$x1 - $clear}] $y] \
                [list [expr {$x2 - $x}] [expr {$x2 + $clear}] $y] \
                [list [expr {$y - $y1}] $x [expr {$y1 - $clear}]] \
                [list [expr {$y2 - $y}] $x [expr {$y2 + $clear}]]]
            lassign [lindex [lsort -integer -index 0 $options] 0] gap x y
            set master [$inst getMaster]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            incr moved
            break
        }
    }
    return $moved
}

# Sites under the clock wires
# The clock nets' wires are held through the detailed route, so a new cell
# placed under a clock wire on met1 leaves the router no access to its pins:
# in the rehearsal of ECO 1 with the clock wires held, all ten markers that
# the route kept were shorts or spacing between a clock wire and the pin of
# a new cell or repair buffer beneath it. While new cells are legalized, the
# sites under each clock wire's met1 shapes, 0.3 um to either side, are
# placement blockages; they go again before the database is written.
proc clock_wire_blockages {} {
    set block [ord::get_db_block]
    set met1 [[[ord::get_db] getTech] findLayer met1]
    set margin [ord::microns_to_dbu 0.3]
    set boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        foreach shape [wire_shapes [$net getWire]] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $met1} {
                        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            } elseif {[lindex $shape 0] eq $met1} {
                lappend boxes [lrange $shape 1 4]
            }
        }
    }
    set blockages {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend blockages [odb::dbBlockage_create $block [expr {$x1 - $margin}] $y1 [expr {$x2 + $margin}] $y2]
    }
    return $blockages
}

proc remove_blockages {blockages} {
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
}

# Legalization with the unchanged cells held
# Cells of the start database and the fill left in place are LOCKED, so
# that only new and resized cells move.
#
# The fill near the cells goes first. Where that leaves too few free sites
# (the twelve CLIP flops of ECO 2 among the register file's cells, on a
# filled database with the fill gone within 15 um), more fill goes and the
# legalizer tries again.
#
# With the clock wires' blockages, one repair buffer of ECO 2's rehearsal
# found no site within the legalizer's reach (200 um across, 40 um up or
# down) even with the fill cleared within 100 um, so a last try reaches
# three times as far. That try has not been rehearsed yet.
proc legalize {cells} {
    global before
    foreach {margin reach} {15 {200 40} 40 {200 40} 100 {200 40} 100 {600 120}} {
        puts "eco: [clear_fill $cells [ord::microns_to_dbu $margin]] fill cells cleared within $margin um, reach $reach um"
        set held {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            if {![is_filler $inst] && (![dict exists $before [$inst getName]]
                    || [lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName])} continue
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
        set blockages [clock_wire_blockages]
        set failed [catch {detailed_placement -max_displacement $reach} message]
        remove_blockages $blockages
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        if {!$failed} {
            return
        }
        puts "eco: legalization failed with the fill cleared within $margin um, reach $reach um"
    }
    error "eco: legalization failed: $message"
}

proc count_moved {} {
    global before
    set block [ord::get_db_block]
    set moved 0
    set resized 0
    dict for {name record} $before {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr moved
            continue
        }
        lassign $record master location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            incr moved
        } elseif {[[$inst getMaster] getName] ne $master} {
            incr resized
        }
    }
    return [list $moved $resized]
}

# Placement of the new cells
start_locations $new_cells
puts "eco: [off_macros $new_cells] new cells moved off the macros"
legalize $new_cells
lassign [count_moved] moved resized
puts "eco: placement moves $moved cells of the start database"

# Clock leaves
# A clock net's source is the port or clock gate output above it, through
# the tree's buffers and inverters. A leaf is a net of the same source and
# the same number of inversions that clocks registers.
proc clock_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__((clk)?inv|bufinv)} $master]} {
        return inverter
    }
    if {[regexp {__(clk)?(buf|dlybuf|dlygate|dlymetal)} $master]} {
        return buffer
    }
    return ""
}

proc clock_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list $net $inversions]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco: clock net [$net getName] has no driver"
        }
        set kind [clock_cell $driver]
        if {$kind eq ""} {
            return [list $net $inversions]
        }
        if {$kind eq "inverter"} {
            incr inversions
        }
        set net [pin_net $driver A]
    }
    error "eco: clock net [$net getName] has no source"
}

proc clock_leaves {source inversions} {
    set leaves {}
    set queue [list [list $source $inversions]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [clock_cell $inst]
            if {$kind ne "" && [[$iterm getMTerm] getName] eq "A"} {
                set output [[$inst findITerm [expr {$kind eq "inverter" ? "Y" : "X"}]] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$parity + ($kind eq "inverter")}]]
                }
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"
                && ![string match *dlclkp* [[$inst getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks && $parity % 2 == 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Each new flop moves from the clock net that the netlist change gave it
# to the nearest leaf buffer of the same source.
set new_flops [lmap inst $new_cells {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}]
foreach flop $new_flops {
    lassign [clock_source [pin_net $flop CLK]] source inversions
    set best ""
    foreach leaf [clock_leaves $source $inversions] {
        set driver [net_driver $leaf]
        if {$driver eq ""} continue
        set gap [distance [inst_center $driver] [inst_center $flop]]
        if {$best eq "" || $gap < $best_gap} {
            set best $leaf
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf for [$flop getName]"
    }
    redrive $flop CLK $best
    puts [format "eco: clock %s on %s, %.1f um from its buffer" [$flop getName] [$best getName] [ord::dbu_to_microns $best_gap]]
}

# Scan chains
# The chains are traced from their scan inputs through buffers and taken as
# one sequence. Each new flop goes in behind the flop of its own clock that
# is nearest to it and whose successor has that clock too, so no crossing is
# added. The chain ends then move along the sequence until the chains are
# within one flop of each other again. Every chain keeps its part of the die,
# and no scan wire grows long.
proc scan_pin {inst} {
    set pin [$inst findITerm SCD]
    return [expr {$pin ne "NULL" ? $pin : [$inst findITerm D]}]
}

proc is_latch {inst} {
    return [string match *dlxtn* [[$inst getMaster] getName]]
}

proc scan_successor {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [is_latch $inst])} {
                return $inst
            }
            if {[regexp {__(buf|dlygate|clkbuf)} $master] && $pin eq "A"} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return ""
}

proc scan_chain {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set elements {}
    while {[set inst [scan_successor $net]] ne ""} {
        lappend elements $inst
        set net [pin_net $inst Q]
        if {[llength $elements] > 100000} {
            error "eco: scan chain $index does not end"
        }
    }
    return $elements
}

# The pin that passes a chain's last value on towards its scan output. It is
# the input of the first buffer in front of the port that serves the scan
# path alone, since a buffer that also drives logic must stay where it is.
proc scan_tail {index last} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
    set pin ""
    set alone 1
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq $last && $pin ne ""} {
            return $pin
        }
        if {$driver eq "" || [clock_cell $driver] ne "buffer"} break
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        if {$loads > ($pin eq "" ? 0 : 1)} {
            set alone 0
        }
        if {$alone} {
            set pin [$driver findITerm A]
        }
        set net [pin_net $driver A]
    }
    error "eco: scan_out\[$index\] is not driven from the end of its chain"
}

proc flop_count {elements} {
    return [llength [lmap inst $elements {expr {[is_latch $inst] ? [continue] : $inst}}]]
}

proc scan_lengths {} {
    global scan_chains
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend lengths [flop_count [scan_chain $chain]]
    }
    return $lengths
}

set lengths_before [scan_lengths]
puts "eco: scan chains before, $lengths_before flops"

if {[llength $new_flops]} {
    # Sequence, head nets and tail pins
    # Each element passes on the net that its successor's scan pin, or the
    # chain's tail pin, takes now. A new flop passes on its Q.
    set sequence {}
    set ends {}
    set heads {}
    set tails {}
    set passes [dict create]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set elements [scan_chain $chain]
        lappend heads [[scan_pin [lindex $elements 0]] getNet]
        lappend tails [scan_tail $chain [lindex $elements end]]
        foreach inst [lrange $elements 0 end-1] next [lrange $elements 1 end] {
            dict set passes $inst [[scan_pin $next] getNet]
        }
        dict set passes [lindex $elements end] [[lindex $tails end] getNet]
        lappend sequence {*}$elements
        lappend ends [llength $sequence]
    }
    set root_of [dict create]
    foreach inst $sequence {
        dict set root_of $inst [expr {[is_latch $inst] ? "" : [clock_root [$inst findITerm CLK]]}]
    }

    # New flops into the sequence
    foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
        set root [clock_root [$flop findITerm CLK]]
        set best ""
        set start 0
        foreach end $ends {
            for {set index $start} {$index < $end - 1} {incr index} {
                set this [lindex $sequence $index]
                if {[dict get $root_of $this] ne $root || [dict get $root_of [lindex $sequence [expr {$index + 1}]]] ne $root} continue
                set gap [distance [inst_center $this] [inst_center $flop]]
                if {$best eq "" || $gap < $best_gap} {
                    set best $index
                    set best_gap $gap
                }
            }
            set start $end
        }
        if {$best eq ""} {
            error "eco: no place in a scan chain for [$flop getName]"
        }
        set this [lindex $sequence $best]
        set sequence [linsert $sequence [expr {$best + 1}] $flop]
        set ends [lmap end $ends {expr {$end > $best ? $end + 1 : $end}}]
        dict set root_of $flop $root
        dict set passes $flop [pin_net $flop Q]
        [$flop findITerm SCE] connect [pin_net $this SCE]
        set chain [llength [lmap end $ends {expr {$end <= $best ? $end : [continue]}}]]
        puts [format "eco: scan %s in chain %d behind %s, %.1f um away" [$flop getName] $chain [$this getName] \
            [ord::dbu_to_microns $best_gap]]
    }

    # Chain ends
    # Chain by chain, the end moves to the nearer of the two counts that
    # keep the chains within one flop, and the last chain takes the rest.
    set total [flop_count $sequence]
    set floor [expr {$total / $scan_chains}]
    set longer [expr {$total - $floor * $scan_chains}]
    set cumulative {}
    set count 0
    foreach inst $sequence {
        if {![is_latch $inst]} {
            incr count
        }
        lappend cumulative $count
    }
    set new_ends {}
    set target 0
    for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
        set now [lindex $cumulative [expr {[lindex $ends $chain] - 1}]]
        set options {}
        if {$longer < $scan_chains - $chain} {
            lappend options 0
        }
        if {$longer > 0} {
            lappend options 1
        }
        set extra [lindex [lsort -command [list apply {{now base a b} {
            expr {abs($base + $a - $now) - abs($base + $b - $now)}
        }} $now [expr {$target + $floor}]] $options] 0]
        incr target [expr {$floor + $extra}]
        incr longer -$extra
        lappend new_ends [expr {[lsearch -exact $cumulative $target] + 1}]
    }
    lappend new_ends [llength $sequence]

    # Every chain must start and end on a flop of the largest clock, and never
    # end on a synchronizer's first stage.
    set main_root [dict get $root_of [lindex $sequence 0]]
    set start 0
    foreach end $new_ends {
        set first [lindex $sequence $start]
        set last [lindex $sequence [expr {$end - 1}]]
        if {[dict get $root_of $first] ne $main_root || [dict get $root_of $last] ne $main_root
                || [regexp $synchronizer_first_stage [$last getName]]} {
            error "eco: a scan chain would start at [$first getName] or end at [$last getName]"
        }
        set start $end
    }

    # Rewiring
    set wiring {}
    set start 0
    foreach end $new_ends head $heads tail $tails {
        set previous ""
        foreach inst [lrange $sequence $start [expr {$end - 1}]] {
            lappend wiring [scan_pin $inst] [expr {$previous eq "" ? $head : [dict get $passes $previous]}]
            set previous $inst
        }
        lappend wiring $tail [dict get $passes $previous]
        set start $end
    }
    set rewired 0
    foreach {pin net} $wiring {
        if {[$pin getNet] ne $net} {
            redrive [$pin getInst] [[$pin getMTerm] getName] $net
            incr rewired
        }
    }
    puts "eco: $rewired scan pins rewired, chain ends moved by [lmap old [lrange $ends 0 end-1] new [lrange $new_ends 0 end-1] {
        expr {[lindex $cumulative [expr {$new - 1}]] - [lindex $cumulative [expr {$old - 1}]]}
    }] flops"
}
set lengths_after [scan_lengths]
puts "eco: scan chains after, $lengths_after flops"
set spread_before [expr {[tcl::mathfunc::max {*}$lengths_before] - [tcl::mathfunc::min {*}$lengths_before]}]
set spread_after [expr {[tcl::mathfunc::max {*}$lengths_after] - [tcl::mathfunc::min {*}$lengths_after]}]
if {$spread_after > max(1, $spread_before)} {
    error "eco: scan chains differ by $spread_after flops"
}

# Repair in the changed region
# Repair may buffer the new nets and the nets of the start database whose
# pins changed, less the clock, reset and scan enable nets. Every other net
# is dont_touch, and so is every cell of the start database that none of
# those nets drives into, so that the drivers of the start database keep
# their sizes and repair buffers the new loads instead.
set changed_nets [dict create]
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set global_net 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GATE_N SET_B RESET_B SCE}} {
            set global_net 1
            break
        }
    }
    if {!$global_net && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
        dict set changed_nets $net 1
    } elseif {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend touched $net
    }
}
set joined [dict create]
dict for {net flag} $changed_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict set joined [$iterm getInst] 1
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![dict exists $joined $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touched $inst
    }
}
puts "eco: repair on [dict size $changed_nets] new and changed nets"

# Repair estimates every net from placement, since the extracted values of
# the changed nets no longer fit their pins.
estimate_parasitics -placement
# No buffer of the start database is removed and no gate cloned, since
# either would count as a moved cell. The margins are those of the repair
# on the routed base, so that nets within their limits stay as they are.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
foreach object $touched {
    $object setDoNotTouch 0
}

# A cell of the start database on a clock net (a flop, a clock gate, a
# buffer of the tree) keeps its size: a resized cell is legalized again, and
# a flop that moves changes its clock leaf's wires, which stay as they are
# (in the rehearsal of ECO 1 with the clock wires held, repair resized 16
# cells, a flop among them moved, and its leaf was routed again). Such cells
# cannot simply be dont_touch during the repair, since the repair then stops
# where it buffers a net in front of one (RSZ-3006), so they get their own
# size back after it.
proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
set restored 0
dict for {name record} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [lindex $record 0]
    if {[[$inst getMaster] getName] ne $master && [on_clock_net $inst]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
}
puts "eco: $restored resized cells on clock nets given their own size back"

set new [dict create]
foreach inst $new_cells {
    dict set new $inst 1
}
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![dict exists $new $inst] && ![is_filler $inst]} {
        lappend repair_cells $inst
    }
}
puts "eco: repair adds [llength $repair_cells] cells"
puts "eco: [off_macros $repair_cells] repair cells moved off the macros"
legalize $repair_cells
global_connect
check_placement -verbose
lassign [count_moved] moved resized
puts "eco: [expr {[llength $new_cells] + [llength $repair_cells]}] cells added, $moved cells of the start database moved or removed, $resized resized"
if {$moved > 300} {
    error "eco: $moved cells moved, more than 300"
}

# Slack where the change ends
set endpoints {}
dict for {net flag} $changed_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lappend endpoints [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
estimate_parasitics -placement
puts [format "eco: %d endpoints in the change, worst setup slack %.3f ns, worst hold slack %.3f ns" [llength $endpoints] \
    [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_max}]] \
    [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_min}]]]
report_worst_slack -max
report_worst_slack -min
report_tns

if {$stop_after eq "repair"} {
    save_stage [file join $output_dir eco_repair.odb]
    write_verilog [file join $output_dir eco_repair.v]
    exit
}

# Wires of every net whose pins changed or moved
set rerouted [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set rerouted $net 1
    }
}
dict for {name record} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] eq [lindex $record 1]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted $net 1
        }
    }
}
dict for {net flag} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $rerouted] nets to route again"

# Incremental routing
# The clock nets' wires are held: a pin without access point on one of them
# stops the ECO rather than letting the retry reroute a clock net.
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $rerouted $net]} {
        lappend held_nets [$net getName]
    }
}
puts "eco: [llength $held_nets] clock nets held"
# The global router's incremental mode drops the detailed wires of the nets
# that it routes again, and a net counts as changed there when a cell on it
# was resized, even if it got its own size back: in the rehearsal of ECO 1
# three clock leaves lost their wires this way and were routed from scratch.
# The held nets' wires are therefore detached while it ends.
set detached {}
foreach name $held_nets {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        error "eco: clock net $name has no wire before the incremental route"
    }
    set wire [$net getWire]
    $wire detach
    lappend detached $net $wire
}
global_route -end_incremental -allow_congestion
foreach {net wire} $detached {
    if {[$net getWire] ne "NULL"} {
        error "eco: clock net [$net getName] got a wire from the global router"
    }
    $wire attach $net
}
set report_dir [file join $output_dir reports]
file mkdir $report_dir
route_with_access_retries [file join $report_dir eco_drc.rpt] $route_passes $held_nets

# Antennas
# Only the nets that this ECO routed are repaired, each with a diode beside
# every sink, and only those nets are routed again. repair_antennas would
# also take the start database's own antenna nets and send its diodes' nets
# back through the global router: in the first rehearsal on a database
# without router violations it rerouted 281 nets from scratch, and the
# detailed route still had 7,903 markers after six passes (run record *ECO
# rehearsals*). Diodes need free sites, so the fill goes first and comes
# back at the end.
proc eco_antenna_nets {names} {
    set block [ord::get_db_block]
    set found {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [check_antennas -net $name] > 0} {
            lappend found $net
        }
    }
    return $found
}

proc add_sink_diodes {nets} {
    global antenna_diode before
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_diode]
    set tech [[ord::get_db] getTech]
    set grid_x [[$block getGCellGrid] getGridX]
    set tile [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set diodes {}
    set sinks {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[[$sink getMaster] isBlock]} continue
            # The start database may hold an earlier ECO's diodes.
            while {[$block findInst "eco_diode_[incr ::eco_diode_count]"] ne "NULL"} {}
            set diode [odb::dbInst_create $block $master "eco_diode_$::eco_diode_count"]
            $diode setLocation {*}[$sink getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            lappend diodes $diode
            lappend sinks $sink
        }
    }
    clear_fill $sinks [ord::microns_to_dbu 10]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set blockages [clock_wire_blockages]
    set failed [catch {detailed_placement -max_displacement {200 40}} message]
    remove_blockages $blockages
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        error "eco: legalization of the diodes failed: $message"
    }
    foreach diode $diodes {
        set net [[$diode findITerm DIODE] getNet]
        lassign [inst_center $diode] x y
        set column [expr {$x / $tile}]
        set row [expr {$y / $tile}]
        set box [odb::new_Rect [expr {$column * $tile}] [expr {$row * $tile}] [expr {($column + 1) * $tile}] [expr {($row + 1) * $tile}]]
        [odb::dbGuide_create $net [$tech findLayer li1] [$tech findLayer met1] $box 0] setIsConnectedToTerm 1
        foreach layer {met1 met2} {
            odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $box 0
        }
    }
    return [llength $diodes]
}

set eco_diode_count 0
set round 0
set rerouted_names [lmap net [dict keys $rerouted] {$net getName}]
set antenna_nets [eco_antenna_nets $rerouted_names]
while {[llength $antenna_nets] > 0 && $round < 3} {
    if {$round == 0} {
        remove_fillers
    }
    puts "eco: antenna round [expr {$round + 1}], [llength $antenna_nets] nets, [add_sink_diodes $antenna_nets] diodes"
    foreach net $antenna_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_with_access_retries [file join $report_dir eco_drc.rpt] $route_passes $held_nets
    set antenna_nets [eco_antenna_nets $rerouted_names]
    incr round
}
puts "eco: [llength $antenna_nets] of the rerouted nets break an antenna rule"
check_antennas -report_file [file join $report_dir eco_antenna.rpt]

# Fill and views
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage [file join $output_dir 6_final.odb]
write_def [file join $output_dir 6_final.def]
write_verilog [file join $output_dir 6_final.v]
foreach corner $corners {
    define_process_corner -ext_model_index 0 $corner_rules($corner)
    extract_parasitics -ext_model_file $corner_rules($corner)
    write_spef [file join $output_dir 6_final_$corner.spef]
}
