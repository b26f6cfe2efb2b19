# Clock tree stage: trees for clk and ahb_clk, then timing repair on them
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]
source [file join [file dirname [info script]] ophelia shift_hold.tcl]

open_stage $env(STAGE_INPUT)
set_dont_use $dont_use
set_dont_use $::repair_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Macros lifted off the tile lines, with their supply straps
source [file join [file dirname [info script]] ophelia lift.tcl]

# Clock trees
# Each SRAM port's clock pin hangs alone on its clock gate's output, so it
# sits on the register tree one gate below the root, as the port's own
# registers do. The trees get no non-default rule, since their wider
# spacing would take tracks from the crowded central channel. The builder
# picks its own cluster size and diameter, which gave fewer leaf buffers
# and less spread over the registers than clusters of 20 within 60 um
# (run record *Macro pin-edge tracks*, A clock tree on the same placement).
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
repair_clock_nets

# Branch latency
# The builder balances the clock gates' branches against the free registers
# only coarsely. It left some gated branches 0.6 ns ahead of the free
# registers, and leaf buffers on short wires ahead of those on long ones.
# Each early clock gate, and then each early leaf buffer, gets delay
# buffers on its clock input until the mean arrival of its registers is
# within half a buffer of the free registers' mean.
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {__(clk)?(buf|inv)_} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                if {![string match *dlclkp* [$master getName]]} {
                    lappend sinks [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins arrival} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        if {[dict exists $arrival $pin]} {
            set sum [expr {$sum + [dict get $arrival $pin]}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Delay buffers on the input pin of each listed cell, one a round
proc trim_branches {label cells input output} {
    global free_registers
    set trim_cell sky130_fd_sc_hd__clkbuf_2
    set trim_step 0.18
    set total 0
    estimate_parasitics -placement
    for {set round 0} {$round < 8} {incr round} {
        set arrival {}
        foreach pin [all_registers -clock_pins] {
            dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
        set target [mean_arrival $free_registers $arrival]
        set inserted 0
        foreach cell $cells {
            set sinks [clock_sinks [[$cell findITerm $output] getNet]]
            if {![llength $sinks]} continue
            if {$target - [mean_arrival $sinks $arrival] < $trim_step / 2} continue
            lassign [$cell getLocation] x y
            insert_buffer -buffer_cell $trim_cell -load_pins [get_pins [$cell getName]/$input] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clktrim -net_name clktrim
            incr inserted
        }
        puts [format "%s, round %d: free registers at %.3f ns, %d delay buffers" $label $round $target $inserted]
        if {!$inserted} break
        incr total $inserted
        estimate_parasitics -placement
    }
    puts "$label: $total delay buffers"
}

set block [ord::get_db_block]
set clock_gates {}
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
    } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaf_buffers $inst
    }
}
set free_registers [clock_sinks [[$block findBTerm clk] getNet]]
trim_branches "clock gates" $clock_gates CLK GCLK
trim_branches "leaf buffers" $leaf_buffers A X
detailed_placement -max_displacement {1000 200}

# Constraints on the built tree
# The port budgets are counted from the tree's mean arrival, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Timing repair at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 20
shift_hold_checks
repair_hold -hold_margin $hold_margin
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage $env(STAGE_OUTPUT)
