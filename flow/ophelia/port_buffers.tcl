# Ophelia-RFIT buffers at the input ports
#
# Placement buffers no port, and repair put buffers on most input nets
# for their length, but five inputs reached logic directly in the lifted
# route's sign-off (ahb_ready, ahb_sel, ahb_trans[1], hit_data[62],
# hit_valid), which the electrical check counts. Each input whose net has
# a load other than a buffer or an antenna diode gets a buffer in the row
# nearest its pin, ahead of every load. Clock inputs feed their tree's
# root buffer.
proc buffer_input_ports {buffer_cell} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set margin [ord::microns_to_dbu 2]
    set buffered {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} continue
        set logic 0
        foreach iterm [$net getITerms] {
            # antenna diodes are no load
            if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} continue
            if {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} [[[$iterm getInst] getMaster] getName]]} {
                set logic 1
            }
        }
        if {!$logic} continue

        set pin [lindex [$bterm getBPins] 0]
        set box [$pin getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
        insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name port_buffer -net_name port_buffer
        lappend buffered [$bterm getName]
    }
    puts "port buffers: [llength $buffered] inputs buffered ([join $buffered {, }])"
    return $buffered
}
