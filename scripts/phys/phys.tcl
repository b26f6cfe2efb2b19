# Common procedures of the physical reports
source [file join [file dirname [info script]] .. .. flow ophelia setup.tcl]
source [file join [file dirname [info script]] .. .. flow lib flow.tcl]

# One thread, slow corner only
set threads 1
set corners slow
set_thread_count $threads

# A report that cannot read its input stops here with a failure.
proc give_up {report message} {
    puts "$report: FAIL ($message)"
    exit 1
}

proc input_file {report variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        give_up $report "$variable is not set"
    }
    set path $::env($variable)
    if {![file readable $path]} {
        give_up $report "cannot read $path"
    }
    return $path
}

# Fill, tap, decap and antenna diode cells carry no logic.
proc physical_kind {master} {
    switch -- [$master getType] {
        CORE_SPACER { return fill }
        CORE_WELLTAP { return tap }
        CORE_ANTENNACELL { return diode }
    }
    if {[regexp {__(lpflow_)?decap} [$master getName]]} {
        return decap
    }
    return ""
}

# Synthesized netlist, linked with the flow's LEF into the session's own database
proc read_synthesized {report path} {
    global tech_lef cell_lef sram_lef design
    suppress_message ORD 2011
    foreach lef [list $tech_lef $cell_lef $sram_lef] {
        if {[catch {read_lef $lef} message]} {
            give_up $report "cannot read $lef: $message"
        }
    }
    if {[catch {read_verilog $path; link_design $design} message]} {
        give_up $report "cannot link $path: $message"
    }
    return [ord::get_db_block]
}

# A database of the flow, read beside the netlist into a second database
proc read_layout {report path} {
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
        give_up $report "cannot read $path: $message"
    }
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        give_up $report "$path holds no block"
    }
    return [$chip getBlock]
}
