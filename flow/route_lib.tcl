# Detailed routing that survives pins without access point
# Sourced by the repair stage.
#
# A detailed route on a routed database can stop on a pin that has no
# access point, on a net that nothing changed (DRT-1231, bank 0's write
# clock pin ``clk0`` of the closure run, both in the repair stage and in a
# further detailed route of the unrepaired database). The router names the pin only in its messages, so the
# stage reads them, removes that net's wires as well and routes again.
# A net whose wires must stay (an ECO holds the clock nets) is never
# cleared: the route then stops with an error that names it.
proc route_with_access_retries {report_file passes {held {}}} {
    set block [ord::get_db_block]
    for {set try 1} {$try <= 6} {incr try} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report_file -droute_end_iter $passes -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $text]]
        if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
            error "route: detailed route failed: $message"
        }
        set cleared 0
        foreach {word pin} [regexp -all -inline {Pin (\S+) does not have} [join $pins \n]] {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "route: no instance for pin $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {$net ne "NULL" && [lsearch -exact $held [$net getName]] >= 0} {
                error "route: pin $pin has no access point, and its net [$net getName] is held"
            }
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                puts "route: pin $pin has no access point, wires of [$net getName] removed"
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        if {$cleared == 0} {
            error "route: pins without access point whose nets have no wires left: $pins"
        }
    }
    error "route: detailed route still stops on pins without access point after six tries"
}
