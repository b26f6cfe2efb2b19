# Insertion delay and skew of clk and ahb_clk over every clock sink
source [file join [file dirname [info script]] phys.tcl]

set skew_limit 0.4
set measured_clocks {clk ahb_clk}

# The database is read once on its own first, because a damaged file
# crashes read_db but only raises an error in odb::read_db.
set layout_path [input_file clock-skew PHYS_DB]
read_layout clock-skew $layout_path
if {[catch {read_timing_libraries} message]} {
    give_up clock-skew "cannot read the slow corner's Liberty: $message"
}
if {[catch {read_db $layout_path} message]} {
    give_up clock-skew "cannot read $layout_path: $message"
}

# Functional mode on a built tree
set ::scan_free 0
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_func} message]} {
    give_up clock-skew "cannot read $sdc_func: $message"
}
set_wire_models rules
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Parasitics
# A SPEF older than the database belongs to an earlier run, so it is
# refused rather than read.
set spef [expr {[info exists env(PHYS_SPEF)] ? $env(PHYS_SPEF) : ""}]
if {$spef ne ""} {
    if {![file readable $spef]} {
        give_up clock-skew "cannot read $spef"
    }
    if {[file mtime $spef] < [file mtime $layout_path]} {
        give_up clock-skew "$spef is older than $layout_path"
    }
    if {[catch {read_spef -corner slow $spef} message]} {
        give_up clock-skew "cannot read $spef: $message"
    }
    set parasitics "extracted, $spef"

    # Every driver on a clock net must have its parasitics from the SPEF.
    # The tree's dummy loads drive no net and are passed over.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
        give_up clock-skew "no annotation summary after reading $spef"
    }
    set unannotated {}
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> driver]} continue
        set pin [get_pins -quiet $driver]
        if {$driver in $clock_ports} {
            lappend unannotated $driver
        } elseif {[llength $pin] == 1 && [llength [get_property $pin clocks]] && [$pin net] ne "NULL"} {
            lappend unannotated $driver
        }
    }
    if {[llength $unannotated]} {
        give_up clock-skew "clock drivers without parasitics in $spef: [llength $unannotated], first [lindex $unannotated 0]"
    }
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement (no SPEF for this database)"
}

foreach name $measured_clocks {
    set clock [sta::find_clock $name]
    if {$clock eq "NULL"} {
        give_up clock-skew "the SDC defines no clock $name"
    }
    if {![$clock is_propagated]} {
        give_up clock-skew "clock $name is not propagated"
    }
}

# Sinks
set sinks {}
set group_of {}
set register_pins 0
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    lappend sinks $pin
    if {$cell eq $sram_master} {
        dict set group_of [get_full_name $pin] macros
    } else {
        dict set group_of [get_full_name $pin] registers
        incr register_pins
    }
}
set macro_pins [llength [lsearch -all [dict values $group_of] macros]]
set macro_count [llength [instances_of $sram_master]]
if {$macro_pins != 2 * $macro_count} {
    give_up clock-skew "$macro_pins SRAM clock pins among the register clock pins, expected [expr {2 * $macro_count}]"
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*" *] {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    if {[llength $pin] != 1} {
        give_up clock-skew "clock gate [get_full_name $gate] has no CLK pin"
    }
    lappend sinks $pin
    dict set group_of [get_full_name $pin] "clock gates"
}

# Port registers
# The scan ports carry only shift data, so the first and last flops of
# each chain are not port registers for their sake.
set test_ports {scan_* test_mode}
proc functional_ports {ports} {
    global test_ports clock_ports
    set found {}
    foreach port $ports {
        set name [get_full_name $port]
        set skip [expr {$name in $clock_ports}]
        foreach pattern $test_ports {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend found $port
        }
    }
    return $found
}
set data_pins {}
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}
set port_registers {}
foreach port [functional_ports [all_inputs]] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $data_pins [get_full_name $pin]] && [get_property $cell ref_name] ne $sram_master} {
            dict set port_registers [get_full_name $cell] 1
        }
    }
}
foreach port [functional_ports [all_outputs]] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        set name [get_full_name $pin]
        if {[dict exists $group_of $name] && [dict get $group_of $name] eq "registers"} {
            dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}

# Arrivals
# Each sink is measured at the transition that the clock's rising edge
# causes there, early with the early derate and late with the late one.
worst_slack -max
set arrivals {}
set unclocked {}
set instance_of {}
foreach pin $sinks {
    set name [get_full_name $pin]
    dict set instance_of $name [get_full_name [get_cells -of_objects $pin]]
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set found 0
    foreach side {min max} {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {(\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock edge kind]} continue
                if {$edge ne "^"} continue
                if {$kind eq "ideal"} {
                    give_up clock-skew "$name sees an ideal $clock"
                }
                set time [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
                set key [list $clock $name $side]
                if {![dict exists $arrivals $key]} {
                    dict set arrivals $key $time
                } elseif {$side eq "min"} {
                    dict set arrivals $key [expr {min($time, [dict get $arrivals $key])}]
                } else {
                    dict set arrivals $key [expr {max($time, [dict get $arrivals $key])}]
                }
                incr found
            }
            $paths finish
        }
    }
    if {!$found} {
        lappend unclocked $name
    }
}
if {[llength $unclocked]} {
    give_up clock-skew "[llength $unclocked] clock sinks see no clock, first [lindex $unclocked 0]"
}

# Every sink, latest first
if {[info exists env(PHYS_REPORTS)] && $env(PHYS_REPORTS) ne ""} {
    set listing [file join $env(PHYS_REPORTS) clock_sinks.rpt]
    set rows {}
    foreach key [dict keys $arrivals {* * max}] {
        lassign $key clock name
        set group [string map {" " _} [dict get $group_of $name]]
        lappend rows [list $clock [dict get $arrivals $key] [dict get $arrivals [list $clock $name min]] $group $name]
    }
    set file [open $listing w]
    puts $file [format "%-8s %10s %10s %-12s %s" clock latest_ns earliest_ns group sink]
    foreach row [lsort -real -decreasing -index 1 $rows] {
        puts $file [format "%-8s %10.3f %10.3f %-12s %s" {*}$row]
    }
    close $file
}

# Report
puts "Clock arrival at ss_100C_1v60, 5% OCV, parasitics $parasitics"
puts [format "sinks: %d register clock pins, %d clock-gate clock pins, %d SRAM clock pins of %d macros, %d port registers" \
    $register_pins [llength [lsearch -all [dict values $group_of] "clock gates"]] $macro_pins $macro_count [dict size $port_registers]]

set failed 0
foreach clock $measured_clocks {
    set period [expr {1e9 * [[sta::find_clock $clock] period]}]
    set summary {}
    foreach key [dict keys $arrivals [list $clock * min]] {
        set name [lindex $key 1]
        if {![dict exists $arrivals [list $clock $name max]]} {
            give_up clock-skew "$name has an early arrival of $clock but no late one"
        }
        set early [dict get $arrivals $key]
        set late [dict get $arrivals [list $clock $name max]]
        set groups [list all [dict get $group_of $name]]
        if {[dict exists $port_registers [dict get $instance_of $name]]} {
            lappend groups "port registers"
        }
        foreach group $groups {
            if {![dict exists $summary $group]} {
                dict set summary $group [list 0 $early $name $late $name $late]
            }
            lassign [dict get $summary $group] count earliest earliest_pin latest latest_pin latest_least
            incr count
            if {$early < $earliest} {
                set earliest $early
                set earliest_pin $name
            }
            if {$late > $latest} {
                set latest $late
                set latest_pin $name
            }
            set latest_least [expr {min($latest_least, $late)}]
            dict set summary $group [list $count $earliest $earliest_pin $latest $latest_pin $latest_least]
        }
    }
    puts ""
    puts [format "Clock %s, period %.3f ns, rising edge" $clock $period]
    if {![dict exists $summary all]} {
        puts "$clock: FAIL (no sink sees $clock)"
        incr failed
        continue
    }
    puts [format "%-16s %7s %12s %12s %9s %14s" group sinks earliest_ns latest_ns skew_ns late_spread_ns]
    foreach group {all registers "clock gates" macros "port registers"} {
        if {![dict exists $summary $group]} {
            puts [format "%-16s %7d %12s %12s %9s %14s" $group 0 - - - -]
            continue
        }
        lassign [dict get $summary $group] count earliest earliest_pin latest latest_pin latest_least
        puts [format "%-16s %7d %12.3f %12.3f %9.3f %14.3f" $group $count $earliest $latest \
            [expr {$latest - $earliest}] [expr {$latest - $latest_least}]]
    }
    lassign [dict get $summary all] count earliest earliest_pin latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "worst pair: latest %s (%.3f ns), earliest %s (%.3f ns)" $latest_pin $latest $earliest_pin $earliest]
    set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "%s: insertion delay %.3f to %.3f ns, skew %.3f ns, target at most %.1f ns: %s" \
        $clock $earliest $latest $skew $skew_limit $verdict]
}
puts ""
puts "clock-skew: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
