# Common procedures of the flow

proc read_kit {} {
    global tech_lef cell_lef sram_lef
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_timing_libraries
}

proc read_timing_libraries {} {
    global corners corner_lib sram_lib threads
    set_thread_count $threads
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $corner_lib($corner)
        read_liberty -corner $corner $sram_lib($corner)
    }
}

# A stage starts from the previous stage's database.
proc open_stage {db} {
    read_timing_libraries
    read_db $db
    read_constraints
    set_wire_models
}

proc read_constraints {} {
    global sdc_func
    set ::scan_free 1
    read_sdc $sdc_func
}

proc save_stage {path} {
    file mkdir [file dirname $path]
    write_db $path
    puts "saved $path"
}

# Cells kept out of layout repair
# The delay cells are no wire buffers. With wire models near the extracted
# values, repair_design on the global route strung dozens of delay cells
# (dlymetal6s2s_1, then with those barred dlygate4sd3_1 at 1.2 ns each)
# in series along long nets, and setup at the global route read -73.6 and
# -67.3 ns (run record *ECO stage on the routed database*, Wire models).
# Only hold repair may use the dlygate cells (repair_hold).
set ::repair_dont_use {sky130_fd_sc_hd__dly* sky130_fd_sc_hd__clkdlybuf4s*}
set ::hold_cells {sky130_fd_sc_hd__dlygate4sd*}

proc repair_hold {args} {
    unset_dont_use $::hold_cells
    repair_timing -hold {*}$args
    set_dont_use $::hold_cells
}

# Wire models from the extraction rules
# Each routing layer gets the resistance and the capacitance of a minimum
# width wire at twice the minimum spacing, over the substrate, from the
# OpenRCX rules that sign-off extracts with (max for slow, min for fast).
proc layer_rc_from_rules {rules} {
    set file [open $rules]
    set lines [split [read $file] "\n"]
    close $file
    set found {}
    set table ""
    set rows 0
    foreach line $lines {
        if {[regexp {^Metal (\d+) OVER 0$} $line -> level]} {
            set table $level
            set rows 0
            continue
        }
        if {$table eq ""} continue
        if {[regexp {^END DIST} $line]} {
            set table ""
            continue
        }
        if {[llength $line] == 4 && [string is double [lindex $line 0]]} {
            incr rows
            if {$rows == 2} {
                lassign $line distance coupling fringe resistance
                dict set found $table [list [expr {$fringe + 2 * $coupling}] $resistance]
            }
        }
    }
    return $found
}

# Wire models for estimates from placement
# set_wire_rc -layers reads the technology LEF's values, not set_layer_rc's:
# 0.079 fF/um for met2 and met3, where the rules give 0.188 at the slow
# corner. Extracted wires have 2.65 times the LEF's value at the slow corner
# and 2.18 times at the fast one (run record *ECO stage on the routed
# database*, Wire models), and 1.20 times the rules' mean. The repair and
# ECO stages, which buffer only the nets they change, take the rules
# ("rules"). Placement and the clock tree keep the LEF's values: with the
# rules the placement repair strung 10,330 buffers on 1,588 nets, and the
# global route overflowed by 954 against 382 (run record *Rebuild from the
# floorplan*). Global-route estimates take set_layer_rc's values either way.
proc set_wire_models {{estimates lef}} {
    global corners corner_rules signal_layers clock_layers
    set names {li1 met1 met2 met3 met4 met5}
    foreach corner $corners {
        set layer_rc [dict create]
        dict for {level values} [layer_rc_from_rules $corner_rules($corner)] {
            lassign $values capacitance resistance
            set layer [lindex $names [expr {$level - 1}]]
            set_layer_rc -corner $corner -layer $layer -capacitance $capacitance -resistance $resistance
            dict set layer_rc $layer $values
        }
        foreach {kind layers} {signal {met2 met3} clock {met3 met4}} {
            set capacitance 0.0
            set resistance 0.0
            foreach layer $layers {
                lassign [dict get $layer_rc $layer] c r
                set capacitance [expr {$capacitance + $c / [llength $layers]}]
                set resistance [expr {$resistance + $r / [llength $layers]}]
            }
            if {$estimates eq "rules"} {
                set_wire_rc -$kind -corner $corner -capacitance $capacitance -resistance $resistance
            }
        }
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {$estimates eq "lef"} {
        set_wire_rc -signal -layers {met2 met3}
        set_wire_rc -clock -layers {met3 met4}
    }
}

# Instances of one master
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Shapes of an instance pin on one layer, in die coordinates (um)
proc pin_shapes {inst pin_name layer_name} {
    set shapes {}
    foreach shape [[$inst findITerm $pin_name] getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] ne $layer_name} continue
        lappend shapes [list [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]] \
            [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]]
    }
    return $shapes
}

# Port names that match a pattern, less those named in except
proc port_names {pattern {except {}}} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && $name ni $except} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

# Cells of a floorplan region, by the name prefixes that it keeps
proc region_cells {region} {
    set prefixes [[odb::dbStringProperty_find $region prefixes] getValue]
    set excluded [[odb::dbStringProperty_find $region excluded] getValue]
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [string map {\\ ""} [$inst getName]]
        set member 0
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                set member 1
            }
        }
        foreach prefix $excluded {
            if {[string first $prefix $name] == 0} {
                set member 0
            }
        }
        if {$member} {
            lappend cells $inst
        }
    }
    return $cells
}
