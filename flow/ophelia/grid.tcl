# Ophelia-RFIT taps and power grid

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x 1.38 -halo_width_y 1.36

# Supply connections
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# Rails and channel straps
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Straps on the macros' supply bars
# Turned, each macro's only met4 supply shapes are four bars along its
# short sides, running west to east. A regular met5 pitch would miss them,
# so every bar gets a met5 strap of its own across the die.
set strap_width 1.6
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set core_top [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMax]]
set bar_straps {}
foreach inst [instances_of $sram_master] {
    foreach {pin net} [list vccd1 $power_net vssd1 $ground_net] {
        foreach shape [pin_shapes $inst $pin met4] {
            lassign $shape x0 y0 x1 y1
            if {$x1 - $x0 < $y1 - $y0} {
                error "[$inst getName] $pin: met4 bar runs north to south; check the orientation"
            }
            dict set bar_straps [format %.3f [expr {($y0 + $y1) / 2}]] $net
        }
    }
}

# pdngen drops a lone strap that stands 1.8 um from another net's strap,
# so the two bars at each macro end are laid as one pair.
proc add_met5_straps {nets centers} {
    global strap_width core_bottom core_top
    set spacing [expr {[llength $centers] > 1 ? [lindex $centers 1] - [lindex $centers 0] - $strap_width : $strap_width}]
    add_pdn_stripe -grid core -layer met5 -width $strap_width -nets $nets -number_of_straps 1 \
        -spacing $spacing -offset [expr {[lindex $centers 0] - $core_bottom}] \
        -pitch [expr {$core_top - $core_bottom}] -extend_to_boundary
}

set bars [lsort -real -index 0 [lmap {center net} $bar_straps {list $center $net}]]
for {set index 0} {$index < [llength $bars]} {incr index} {
    lassign [lindex $bars $index] center net
    lassign [lindex $bars [expr {$index + 1}]] next_center next_net
    if {$next_center ne "" && $next_center - $center < 2 * $strap_width + 3.4} {
        add_met5_straps [list $net $next_net] [list $center $next_center]
        incr index
    } else {
        add_met5_straps [list $net] [list $center]
    }
}

# Regular straps
# Pairs at 27.2 um join the channel straps across the die. A strap that
# would come within 3.4 um of a bar strap is left out.
set strap_pitch 27.2
for {set center [expr {$core_bottom + 13.6}]} {$center < $core_top - 2} {set center [expr {$center + $strap_pitch / 2}]} {
    set net [expr {round(($center - $core_bottom - 13.6) / ($strap_pitch / 2)) % 2 ? $ground_net : $power_net}]
    set clear 1
    foreach bar [dict keys $bar_straps] {
        if {abs($bar - $center) < $strap_width + 3.4} {
            set clear 0
        }
    }
    if {$clear} {
        add_met5_straps [list $net] [list $center]
    }
}

# Macro connections
define_pdn_grid -name sram -macro -cells $sram_master -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Feed points
# The chip grid meets the met5 straps at the die's west and east edges,
# so each strap end is a pin of its supply net, and nothing else is.
set feed_length 3.4
set die_right [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set met5 [[[ord::get_db] getTech] findLayer met5]
foreach net_name [list $power_net $ground_net] {
    set net [[ord::get_db_block] findNet $net_name]
    set bterm [$net get1stBTerm]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial

    # pdngen makes pins of the rail ends at the die edge, which would feed
    # the grid on met1 as well.
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} continue
            foreach {left right} [list 0 $feed_length [expr {$die_right - $feed_length}] $die_right] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $met5 [ord::microns_to_dbu $left] [$box yMin] \
                    [ord::microns_to_dbu $right] [$box yMax]
                $pin setPlacementStatus FIRM
            }
        }
    }
}
