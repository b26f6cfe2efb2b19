# Detailed routing that survives pins without access point
# Sourced by the repair stage.
#
# A detailed route on a routed database can stop on a pin that has no
# access point, on a net that nothing changed (DRT-1231, bank 0's write
# clock pin ``clk0`` of the closure run, both in the repair stage and in a
# further detailed route of the unrepaired database). The router names the pin only in its messages, so the
# stage reads them, removes that net's wires as well and routes again.
# A net whose wires must stay (an ECO holds the clock nets) goes to the
# router as a special net (hold_wires below) and is never cleared: the
# route then stops with an error that names it.
proc route_with_access_retries {report_file passes {held {}}} {
    set block [ord::get_db_block]
    for {set try 1} {$try <= 6} {incr try} {
        set held_nets [hold_wires $held]
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report_file -droute_end_iter $passes -verbose 1} message]
        set text [utl::teeStringEnd]
        release_wires $held_nets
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

# Held wires
# The detailed router rips up and reroutes any routed net whose wires take
# part in a violation, so nets that it must not change (an ECO's clock
# nets) are taken out of its sight: their wire shapes are copied into the
# special wires of one net without pins, which the router takes as fixed
# shapes that other nets keep their spacing to, and the nets themselves
# lose their wires, guides and cell pins for the time of the route, so that the
# router has nothing of them to route. Marking the nets themselves special
# does not serve: the router then fails or crashes while it writes the
# access points of their pins. release_wires gives every net its own wire
# object, pins and guides back and removes the copies, so the wire leaves
# exactly as it came.

# The shapes of a regular wire, as {layer x1 y1 x2 y2} rectangles and
# {via name x y} vias: a path's segments run between its points, widened
# by the layer's width (or the path's rule) and extended by half of it at
# each end unless a point gives its own extension; a via sits at the last
# point, after which the path goes on in the via's other layer; a patch
# rectangle is offset from the last point.
proc wire_shapes {wire} {
    # The decoder gives a patch's offsets only through reference arguments,
    # so they are read from the wire's encoding: a patch is opcode 14 with
    # its four offsets in its own data and its three operands', in the
    # order in which the decoder meets them.
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set layer NULL
    set rule NULL
    set point {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [$decoder getLayer]
            set rule NULL
            set point {}
            # The detailed router writes every path from a point of its own;
            # a path from a junction is not read here, and stops the hold.
            if {$op != $odb::dbWireDecoder_PATH} {
                error "route: wire of [[$wire getNet] getName] has a branch from a junction, which wire_shapes does not read"
            }
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set width [$layer getWidth]
            if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
                set width [[$rule getLayerRule $layer] getWidth]
            }
            set half [expr {$width / 2}]
            if {$op == $odb::dbWireDecoder_POINT} {
                set next [concat [$decoder getPoint] $half]
            } else {
                set next [$decoder getPoint_ext]
            }
            if {[llength $point]} {
                lassign $point x1 y1 e1
                lassign $next x2 y2 e2
                if {$x1 > $x2 || $y1 > $y2} {
                    lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
                }
                if {$y1 == $y2 && $x1 != $x2} {
                    lappend shapes [list $layer [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y2 + $half}]]
                } elseif {$x1 == $x2 && $y1 != $y2} {
                    lappend shapes [list $layer [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x2 + $half}] [expr {$y2 + $e2}]]
                } elseif {$x1 != $x2 || $y1 != $y2} {
                    error "route: wire of [[$wire getNet] getName] has a diagonal segment"
                }
            }
            set point $next
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lassign $point x y
            lappend shapes [list via $via $x $y]
            set layer [$decoder getLayer]
            set point [list $x $y [expr {[$layer getWidth] / 2}]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            set patches [lassign $patches patch]
            if {[llength $patch] != 4} {
                error "route: wire of [[$wire getNet] getName] has more patches than its encoding"
            }
            lassign $patch dx1 dy1 dx2 dy2
            lassign $point x y
            lappend shapes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        }
    }
    if {[llength $patches]} {
        error "route: wire of [[$wire getNet] getName] has [llength $patches] patches that the decoder did not meet"
    }
    return $shapes
}

# The router reads a special wire's rectangle as a path along its longer
# side (along y where both are equal) and extends it by half its width at
# both ends. A rectangle is therefore handed over shortened by that, and one
# that is not more than twice as long as wide (a patch, a short stub) in
# strips across its width, each more than twice as long as wide.
proc special_boxes {swire layer x1 y1 x2 y2} {
    set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
    if {!$along_x} {
        lassign [list $y1 $x1 $y2 $x2] x1 y1 x2 y2
    }
    set length [expr {$x2 - $x1}]
    set width [expr {$y2 - $y1}]
    set strips [expr {$length > 2 * $width ? 1 : 2 * $width / $length + 1}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set low [expr {$y1 + $strip * $width / $strips}]
        set high [expr {$y1 + ($strip + 1) * $width / $strips}]
        set half [expr {($high - $low) / 2}]
        set box [list [expr {$x1 + $half}] $low [expr {$x2 - $half}] $high]
        if {!$along_x} {
            lassign $box a b c d
            set box [list $b $a $d $c]
        }
        odb::dbSBox_create $swire $layer {*}$box NONE
    }
}

proc hold_wires {names} {
    set block [ord::get_db_block]
    set held {}
    set holder NULL
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
            error "route: net $name cannot be held: it is missing, special or without wires"
        }
        if {$holder eq "NULL"} {
            set holder [odb::dbNet_create $block held_wires]
            $holder setSpecial
            set swire [odb::dbSWire_create $holder ROUTED]
        }
        foreach shape [wire_shapes [$net getWire]] {
            if {[lindex $shape 0] eq "via"} {
                odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
            } else {
                special_boxes $swire {*}$shape
            }
        }
        # The router stops on guides of a net without pins, so they are
        # kept aside and made again on release.
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
            odb::dbGuide_destroy $guide
        }
        set dont_touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        set wire [$net getWire]
        $wire detach
        # A port keeps its net (the router fails on a port without one);
        # a net with a port and no other pin has nothing to route.
        set iterms [$net getITerms]
        foreach iterm $iterms {
            $iterm disconnect
        }
        lappend held [list $net $wire $iterms $guides $dont_touch]
    }
    return [list $holder $held]
}

proc release_wires {hold} {
    lassign $hold holder held
    foreach record $held {
        lassign $record net wire iterms guides dont_touch
        foreach iterm $iterms {
            $iterm connect $net
        }
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer x1 y1 x2 y2 congested connected jumper
            set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $made setIsConnectedToTerm $connected
            $made setIsJumper $jumper
        }
        $net setDoNotTouch $dont_touch
    }
    if {$holder ne "NULL"} {
        odb::dbNet_destroy $holder
    }
}
