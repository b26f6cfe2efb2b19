# Hand-off views of the block, one view set per session
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]

set threads 2

switch $env(HANDOFF_VIEW) {
    physical {
        set stem $env(HANDOFF_STEM)
        file mkdir [file dirname $stem]
        read_db $env(HANDOFF_DB)
        write_verilog $stem.v
        write_verilog -include_pwr_gnd $stem.pg.v
        write_abstract_lef -bloat_occupied_layers $stem.lef
    }
    extraction {
        # The database is read and never written back, since extraction
        # drops the router's patches.
        set corner $env(HANDOFF_CORNER)
        read_db $env(HANDOFF_DB)
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $env(HANDOFF_RULES)
        file delete $env(HANDOFF_SPEF)
        write_spef $env(HANDOFF_SPEF)
        if {![file exists $env(HANDOFF_SPEF)]} {
            error "handoff: nothing extracted from $env(HANDOFF_DB), which may not be routed"
        }
    }
    timing {
        # One corner a session, because with several loaded the fast model
        # takes the slow corner's clock-to-output.
        set corner $env(HANDOFF_CORNER)
        set corners [list $corner]
        set corner_lib($corner) $env(HANDOFF_CELL_LIB)
        set sram_lib($corner) $env(HANDOFF_SRAM_LIB)
        set corner_rules($corner) $env(HANDOFF_RULES)
        set liberty $env(HANDOFF_LIBERTY)
        set library [file rootname [file tail $liberty]]
        file mkdir [file dirname $liberty] $env(HANDOFF_SCRATCH)
        read_timing_libraries
        read_db $env(HANDOFF_DB)

        # The model is written from the functional SDC without its driving
        # cells, since write_timing_model would add the clock port's driver
        # to every arc and the chip drives the pins with its own cells.
        set file [open $sdc_func]
        set text [read $file]
        close $file
        regsub -all -line {^\s*set_driving_cell .*$} $text "" text
        set view_sdc [file join $env(HANDOFF_SCRATCH) $library.sdc]
        set file [open $view_sdc w]
        puts $file $text
        close $file
        set ::scan_free 0
        set ::clock_tree_built $env(HANDOFF_CLOCK_TREE)
        read_sdc $view_sdc

        if {$env(HANDOFF_PARASITICS) eq "estimate"} {
            set_wire_models rules
            estimate_parasitics -placement
            puts "handoff: $corner parasitics estimated from placement"
        } else {
            read_spef $env(HANDOFF_PARASITICS)
        }
        report_worst_slack -max
        report_worst_slack -min
        set model [file join $env(HANDOFF_SCRATCH) $library.lib]
        write_timing_model -library_name $library $model

        # Supply pins and area
        # write_timing_model gives the supply ports as signal inputs and the
        # cell the area of its instances. The supplies become pg_pins, so
        # that the chip's tools do not time them, and the area is the die's.
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set area [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
        set file [open $model]
        set text [read $file]
        close $file
        if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
            error "handoff: $model has no nom_voltage"
        }
        set supplies {}
        foreach bterm [$block getBTerms] {
            set type [$bterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set name [$bterm getName]
            set pin_text "pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
            set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
            set pg_text "pg_pin(\"$name\") \{\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    \}"
            if {[string first $pin_text $text] < 0} {
                error "handoff: $model has no signal pin $name to turn into a pg_pin"
            }
            set text [string map [list $pin_text $pg_text] $text]
            lappend supplies "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
        }
        regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n[join $supplies \n]" text
        if {![regsub -line {^(\s*area\s*:)\s*[0-9.]+\s*$} $text "\\1 $area ;" text]} {
            error "handoff: $model has no cell area"
        }
        set file [open $liberty w]
        puts -nonewline $file $text
        close $file
    }
    default {
        error "HANDOFF_VIEW is physical, extraction or timing, not $env(HANDOFF_VIEW)"
    }
}
