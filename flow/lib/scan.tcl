# Scan replacement and stitching on the database

# Swap every flop for its scan twin, keeping its name and connections. The
# scan enable goes to the port, and the scan data pin holds the flop's own
# output until the chains are stitched. Supplies join at the next
# global_connect.
proc scan_replace {twins enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twins $master_name]} continue
        set twin [$db findMaster [dict get $twins $master_name]]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SCE] connect $enable_net
        [$scan_flop findITerm SCD] connect [[$scan_flop findITerm Q] getNet]
        incr count
    }
    puts "scan_replace: $count flops swapped"
    return $count
}

# The port that a clock pin's net comes from, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A A_N} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in vertical bands, up one band and down the next, so that
# neighbours in a chain are neighbours on the die.
proc band_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [inst_center $inst] x y
        set column [expr {$x / $band}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Place a new cell on its neighbour; detailed placement legalizes it.
proc add_cell {master_name name near} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# Stitch the scan flops into balanced chains by location. A lockup latch on
# the launching clock sits where a chain passes from one domain to another. A flop whose name the
# expression avoid matches never ends a chain.
proc stitch_scan_chains {scan_masters chain_count in_prefix out_prefix lockup_master buffer_master avoid} {
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        set root [clock_root [$inst findITerm CLK]]
        if {$root eq ""} {
            error "scan flop [$inst getName] has no clock port"
        }
        dict lappend domains $root $inst
    }
    # The largest domain runs through every chain. The others sit in the
    # middle of the first chain, so that each chain starts and ends in the
    # largest domain and its scan ports never cross between clocks.
    set roots [lsort -command {apply {{a b} {upvar domains d; expr {[llength [dict get $d $b]] - [llength [dict get $d $a]]}}}} [dict keys $domains]]
    set order {}
    foreach inst [band_order [dict get $domains [lindex $roots 0]] 60000] {
        lappend order [list $inst [lindex $roots 0]]
    }
    set middle [expr {[llength $order] / $chain_count / 2}]
    foreach root [lrange $roots 1 end] {
        set inserted [lmap inst [band_order [dict get $domains $root] 60000] {list $inst $root}]
        set order [linsert $order $middle {*}$inserted]
        incr middle [llength $inserted]
    }

    set total [llength $order]
    set start 0
    set summary {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set end [expr {($chain + 1) * $total / $chain_count}]
        if {$chain < $chain_count - 1} {
            while {[regexp $avoid [[lindex $order [expr {$end - 1}] 0] getName]]} {
                incr end
            }
        }
        set members [lrange $order $start [expr {$end - 1}]]
        set start $end

        set previous_net [[$block findBTerm "${in_prefix}\[$chain\]"] getNet]
        set previous_root ""
        set previous_inst ""
        set latches 0
        foreach member $members {
            lassign $member inst root
            if {$previous_root ne "" && $root ne $previous_root} {
                set latch [add_cell $lockup_master "scan_lockup_${chain}_$latches" $previous_inst]
                [$latch findITerm D] connect $previous_net
                [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
                set previous_net [add_net "scan_lockup_${chain}_${latches}_q"]
                [$latch findITerm Q] connect $previous_net
                incr latches
            }
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $previous_net
            set previous_net [[$inst findITerm Q] getNet]
            set previous_root $root
            set previous_inst $inst
        }

        # Output buffer in place of the RTL's tie
        # The port gets a net of its own, since the tied outputs may share one.
        set out_term [$block findBTerm "${out_prefix}\[$chain\]"]
        $out_term disconnect
        set out_net [add_net "${out_prefix}_$chain"]
        $out_term connect $out_net
        set buffer [add_cell [lindex $buffer_master 0] "${out_prefix}_buffer_$chain" $previous_inst]
        [$buffer findITerm [lindex $buffer_master 1]] connect $previous_net
        [$buffer findITerm [lindex $buffer_master 2]] connect $out_net
        lappend summary [list $chain [llength $members] $latches [$previous_inst getName]]
    }

    remove_unloaded {sky130_fd_sc_hd__conb_* sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_*}
    global_connect
    foreach line $summary {
        puts [format "scan chain %d: %d flops, %d lockup latches, ends on %s" {*}$line]
    }
    return $summary
}

# Remove ties and buffers whose outputs load nothing, until none is left
proc remove_unloaded {patterns} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            set match 0
            foreach pattern $patterns {
                if {[string match $pattern $master]} {
                    set match 1
                }
            }
            if {!$match} continue
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    set loaded 1
                }
            }
            if {!$loaded} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
    }
}

# Split located items into groups of at most size, halving along the
# longer side of each group's box.
proc split_by_location {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_by_location [lrange $sorted $half end] $size]]
}

# Buffer tree by location for a net with thousands of loads. The resizer
# would take hours over the scan enable's 11,600 pins, so the tree is built
# here with a buffer for every group of loads, level by level, and the
# resizer only sizes it.
proc buffer_tree {net_name size buffer} {
    set block [ord::get_db_block]
    set root [$block findNet $net_name]
    lassign $buffer master input output
    set sinks {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [inst_center [$iterm getInst]] x y
            }
            lappend sinks [list $x $y $iterm]
        }
    }
    set level 0
    set count 0
    while {[llength $sinks] > $size} {
        set next {}
        foreach group [split_by_location $sinks $size] {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
            set name "${net_name}_tree_${level}_$count"
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set leaf [odb::dbNet_create $block $name]
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $leaf
            }
            [$cell findITerm $output] connect $leaf
            [$cell findITerm $input] connect $root
            lappend next [list $x $y [$cell findITerm $input]]
            incr count
        }
        set sinks $next
        incr level
    }
    global_connect
    puts "buffer_tree: $net_name has $count buffers in $level levels"
}
