# Hand-off views of the block, one view set per session
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]

set threads 2
set out $env(HANDOFF_DIR)
file mkdir $out $env(HANDOFF_SCRATCH)

switch $env(HANDOFF_VIEW) {
    physical {
        read_db $env(HANDOFF_DB)
        write_verilog $out/$design.v
        write_verilog -include_pwr_gnd $out/$design.pg.v
        write_abstract_lef -bloat_occupied_layers $out/$design.lef
    }
    timing {
        # One corner a session, because with both loaded the fast model
        # takes the slow corner's clock-to-output.
        set corner $env(HANDOFF_CORNER)
        set corners [list $corner]
        read_timing_libraries
        read_db $env(HANDOFF_DB)

        # The model is written from the functional SDC without its driving
        # cells, since write_timing_model would add the clock port's driver
        # to every arc and the chip drives the pins with its own cells.
        set file [open $sdc_func]
        set text [read $file]
        close $file
        regsub -all -line {^\s*set_driving_cell .*$} $text "" text
        set view_sdc [file join $env(HANDOFF_SCRATCH) view_func_$corner.sdc]
        set file [open $view_sdc w]
        puts $file $text
        close $file
        set ::scan_free 0
        set ::clock_tree_built $env(HANDOFF_CLOCK_TREE)
        read_sdc $view_sdc

        if {$env(HANDOFF_PARASITICS) eq "estimate"} {
            set_wire_models
            estimate_parasitics -placement
            puts "handoff: $corner parasitics estimated from placement"
        } else {
            read_spef $env(HANDOFF_PARASITICS)
        }
        report_worst_slack -max
        report_worst_slack -min
        write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
    }
    default {
        error "HANDOFF_VIEW is physical or timing, not $env(HANDOFF_VIEW)"
    }
}
