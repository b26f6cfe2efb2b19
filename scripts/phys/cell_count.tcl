# Logic cells of the synthesized netlist and of a database against the plan
source [file join [file dirname [info script]] phys.tcl]

# The synthesized count of the netlist frozen at fa54295, two lanes
set planned 52477
set ceiling [expr {int($planned * 1.1)}]

set synthesized [read_synthesized cell-count [input_file cell-count PHYS_SYNTH]]
set layout_path [input_file cell-count PHYS_DB]
set block [read_layout cell-count $layout_path]

# One signal input and one output: a buffer, an inverter or a delay cell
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

proc is_tie {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] ne "OUTPUT"} {
            return 0
        }
    }
    return 1
}

# Synthesized netlist
set synthesized_names {}
set synthesized_macros 0
set synthesized_buffers 0
set synthesized_ties 0
foreach inst [$synthesized getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr synthesized_macros
        continue
    }
    if {[physical_kind $master] ne ""} continue
    dict set synthesized_names [$inst getName] [is_buffer $master]
    if {[is_buffer $master]} {
        incr synthesized_buffers
    } elseif {[is_tie $master]} {
        incr synthesized_ties
    }
}
set synthesized_cells [dict size $synthesized_names]

# Clock network
# Walk back from every clock pin through buffers, inverters and clock
# gates to the ports. The SRAM LEF does not mark clk0 and clk1 as clock
# pins, so they are named here.
set clock_cells {}
set visited {}
set pending {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getSigType] eq "CLOCK" || ([$master getName] eq $sram_master && [$mterm getName] in {clk0 clk1})} {
            if {[$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
}
for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] $net
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        set master [$driver getMaster]
        set through {}
        if {[is_buffer $master]} {
            dict set clock_cells [$driver getName] 1
            foreach input [$driver getITerms] {
                if {[[$input getMTerm] getIoType] eq "INPUT" && [[$input getMTerm] getSigType] ni {POWER GROUND}} {
                    lappend through $input
                }
            }
        } else {
            foreach input [$driver getITerms] {
                if {[[$input getMTerm] getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "CLOCK"} {
                    lappend through $input
                }
            }
        }
        foreach input $through {
            if {[$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
}

# Dummy loads of the tree drive nothing, so they are found by their input.
foreach net [dict values $visited] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [is_buffer [[$iterm getInst] getMaster]]} {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}

# Database by kind
set found_names {}
set physical {}
set macros 0
set from_synthesis 0
set clock_tree {}
set repair {}
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set master_name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set kind [physical_kind $master]
    if {$kind ne ""} {
        dict incr physical $kind
    } elseif {[dict exists $synthesized_names $name]} {
        incr from_synthesis
        dict set found_names $name 1
    } elseif {[dict exists $clock_cells $name]} {
        dict incr clock_tree $master_name
    } elseif {[is_buffer $master]} {
        dict incr repair $master_name
    } else {
        dict incr other $master_name
    }
}

proc total {counts} {
    return [tcl::mathop::+ 0 {*}[dict values $counts]]
}

# The six commonest masters, then the rest in one sum
proc by_master {counts} {
    set parts {}
    set rest 0
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        if {[llength $parts] < 6} {
            lappend parts "$count [string map {sky130_fd_sc_hd__ ""} $name]"
        } else {
            incr rest $count
        }
    }
    if {$rest} {
        lappend parts "$rest of [expr {[dict size $counts] - 6}] other masters"
    }
    return [expr {[llength $parts] ? ": [join $parts {, }]" : ""}]
}

set removed 0
set removed_buffers 0
dict for {name buffer} $synthesized_names {
    if {![dict exists $found_names $name]} {
        incr removed
        incr removed_buffers $buffer
    }
}

set final_cells [expr {$from_synthesis + [total $clock_tree] + [total $repair] + [total $other]}]

# Report
puts "Synthesized netlist: $env(PHYS_SYNTH)"
puts [format "  %6d logic cells, %d macros" $synthesized_cells $synthesized_macros]
puts [format "  %6d of them buffers and inverters, %d tie cells" $synthesized_buffers $synthesized_ties]
puts ""
puts "Database: $layout_path"
puts [format "  %6d logic cells, %d macros" $final_cells $macros]
puts [format "  %6d from the synthesized netlist (by instance name)" $from_synthesis]
puts [format "  %6d clock-tree buffers and inverters%s" [total $clock_tree] [by_master $clock_tree]]
puts [format "  %6d repair buffers and inverters%s" [total $repair] [by_master $repair]]
puts [format "  %6d other added cells%s" [total $other] [by_master $other]]
set kinds [join [lmap {kind count} $physical {format "%d %s" $count $kind}] ", "]
puts [format "  %6d synthesized cells are not in the database, %d of them buffers and inverters" $removed $removed_buffers]
puts "  without fill, tap, decap and diode cells ([expr {$kinds eq "" ? "none found" : "$kinds cells"}])"
puts ""

set failed 0
foreach {label count} [list "synthesized netlist" $synthesized_cells "database" $final_cells] {
    set verdict [expr {$count <= $ceiling ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "%s: %d logic cells, planned %d, accepted at most %d (%+.0f%%): %s" \
        $label $count $planned $ceiling [expr {100.0 * $count / $planned - 100}] $verdict]
}
puts "cell-count: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
