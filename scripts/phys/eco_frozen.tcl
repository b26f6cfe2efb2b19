# Clock wires, supply wires and macros of an ECO database against its start
source [file join [file dirname [info script]] phys.tcl]

set start [read_layout eco-frozen [input_file eco-frozen PHYS_START]]
set eco [read_layout eco-frozen [input_file eco-frozen PHYS_DB]]
set clock_ports [expr {[info exists env(PHYS_CLOCKS)] ? $env(PHYS_CLOCKS) : {clk ahb_clk}}]

set failures 0
proc fail {message} {
    global failures
    incr failures
    if {$failures <= 20} {
        puts "eco-frozen: changed: $message"
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
}

proc placement {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# A wire as the list of its encoded entries (opcode and data), which holds
# every path, point, via and pin of the wire
proc wire_text {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set text {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend text [$wire getOpcode $index] [$wire getData $index]
    }
    return $text
}

proc supply_text {net} {
    set text {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
                lappend text [list via $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                lappend text [list [[$box getTechLayer] getName] [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $text]
}

# Clock nets of the start database
# Each clock port's tree is followed through buffers, inverters and clock
# gates. Every net on the way is a clock net, and every cell that drives
# one is a clock tree cell.
proc clock_stage {inst pin} {
    set master [[$inst getMaster] getName]
    if {$pin eq "A" && [regexp {__((clk)?inv|bufinv)} $master]} {
        return Y
    }
    if {$pin eq "A" && [regexp {__(clk)?(buf|dlybuf|dlygate|dlymetal)} $master]} {
        return X
    }
    if {$pin eq "CLK" && [string match *dlclkp* $master]} {
        return GCLK
    }
    return ""
}

set clock_nets [dict create]
set clock_cells [dict create]
foreach port $clock_ports {
    set bterm [$start findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up eco-frozen "the start database has no clock port $port"
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $clock_nets [$net getName]]} continue
        dict set clock_nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [clock_stage $inst [[$iterm getMTerm] getName]]
            if {$output eq "" || [$inst findITerm $output] eq "NULL" || [[$inst findITerm $output] getNet] eq "NULL"} continue
            dict set clock_cells [$inst getName] $inst
            lappend queue [[$inst findITerm $output] getNet]
        }
    }
}

# Clock wires
# A leaf that gains flops keeps its old sinks and is routed again, so only
# its pins are compared.
set compared 0
set routed 0
set gaining {}
dict for {name net} $clock_nets {
    set other [$eco findNet $name]
    if {$other eq "NULL"} {
        fail "clock net $name is gone"
        continue
    }
    set old_pins [net_pins $net]
    set new_pins [net_pins $other]
    if {$old_pins ne $new_pins} {
        set added {}
        set kept 1
        foreach pin $old_pins {
            if {$pin ni $new_pins} {
                set kept 0
            }
        }
        foreach iterm [$other getITerms] {
            set pin [pin_name $iterm]
            if {$pin in $old_pins} continue
            if {[[$iterm getMTerm] getName] ne "CLK" || [$start findInst [[$iterm getInst] getName]] ne "NULL"} {
                set kept 0
            }
            lappend added $pin
        }
        if {!$kept} {
            fail "clock net $name has other pins"
        } else {
            lappend gaining [list $name [llength $added]]
        }
        continue
    }
    set old_wire [wire_text $net]
    if {[llength $old_wire]} {
        incr routed
    }
    if {$old_wire ne [wire_text $other]} {
        fail "wire of clock net $name"
    }
    incr compared
}
foreach leaf $gaining {
    puts [format "eco-frozen: clock leaf %s gains %d flops" {*}$leaf]
}
dict for {name inst} $clock_cells {
    set other [$eco findInst $name]
    if {$other eq "NULL" || [placement $inst] ne [placement $other]} {
        fail "clock tree cell $name"
    }
}
puts [format "eco-frozen: %d clock nets (%d routed), %d wires compared, %d clock tree cells" \
    [dict size $clock_nets] $routed $compared [dict size $clock_cells]]

# Supply wires
set boxes 0
foreach net [$start getNets] {
    if {![$net isSpecial]} continue
    set other [$eco findNet [$net getName]]
    set old_supply [supply_text $net]
    incr boxes [llength $old_supply]
    if {$other eq "NULL" || ![$other isSpecial] || $old_supply ne [supply_text $other]} {
        fail "supply wires of [$net getName]"
    }
}
puts "eco-frozen: $boxes supply shapes compared"

# Macros
set macros 0
foreach inst [$start getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set other [$eco findInst [$inst getName]]
    if {$other eq "NULL" || [placement $inst] ne [placement $other]} {
        fail "macro [$inst getName]"
    }
}
puts "eco-frozen: $macros macros compared"

if {$failures} {
    puts "eco-frozen: FAIL ($failures changes)"
    exit 1
}
puts "eco-frozen: PASS"
