# Ophelia-RFIT floorplan: outline, macros, rows, pins and placement regions

# Macro columns
# The macros stand turned, 416.54 um wide and 683.1 um tall. Channel widths
# and the rows are chosen so that every macro edge lies within 1.3 um of a
# 6.9 um global-routing tile edge, because a tile that an edge cuts in half
# loses half its tracks and overflows at the channel mouths.
set macro_width 416.54
set macro_height 683.1
set edge_channel 40.13
# The bank channels are three tiles wider than the plan's 38.86 um. Each
# carries the write pins of the column to its west, the read pins of the
# column to its east and the far-end address wires, and at 38.86 um the
# global route spilled across the macros beside them.
set bank_channel 59.56
set register_channel 100.96
set channel_widths [list $edge_channel $bank_channel $bank_channel $register_channel $bank_channel $edge_channel]

set column_x {}
set x 0.0
foreach width [lrange $channel_widths 0 4] {
    set x [expr {$x + $width}]
    lappend column_x $x
    set x [expr {$x + $macro_width}]
}
set die_width [expr {ceil(($x + [lindex $channel_widths 5]) / 0.46) * 0.46}]

# Cell area
# Flops count at their scan twins' size, since they are swapped before
# placement.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Rows and strips
# The central channel takes the rows that the cells need at the starting
# row utilization, and at least the 594 rows of a 249.5 um channel. The
# strips above and below the rows carry port 1's address to the macros'
# far ends and hold no cells. Rows start on the die's 2.72 um row grid.
#
# Port 0's short side faces the central channel, and its pins lie within
# 1.06 um of the macro edge. A routing tile that the edge cuts near its
# middle has almost no tracks, and a pin inside it overflows however wide
# the channel is. The router's 6.9 um tiles therefore start 1.08 um below
# the south macros' north edge, and the row count is the first whose north
# macros' south edge lies 0.54 to 1.62 um below a tile edge. The macros are
# exactly 99 tiles tall, so their far edges are cut near the tile edge the
# other way, where the strips leave the pins' wires room.
set row_utilization 0.33
set strip 21.76
set macro_area [expr {10 * $macro_width * $macro_height}]
set needed_height [expr {($cell_area / $row_utilization + $macro_area) / $die_width}]
set row_count [expr {max(594, int(ceil($needed_height / 2.72)))}]
set tile 6.9
set tile_origin_y [expr {fmod($strip + $macro_height - 1.08, $tile)}]
proc north_edge_gap {rows} {
    global strip macro_height tile tile_origin_y
    set north_bottom [expr {$strip + $rows * 2.72 - $macro_height}]
    return [expr {fmod(fmod($tile_origin_y - $north_bottom, $tile) + $tile, $tile)}]
}
while {[north_edge_gap $row_count] < 0.54 || [north_edge_gap $row_count] > 1.62} {
    incr row_count
}
set core_bottom $strip
set core_top [expr {$core_bottom + $row_count * 2.72}]
set die_height [expr {$core_top + $strip}]
set south_macro_y $core_bottom
set north_macro_y [expr {$core_top - $macro_height}]
puts [format "floorplan: cell area %.0f um2, %d rows, central channel %.1f um, die %.1f x %.1f um" \
    $cell_area $row_count [expr {$north_macro_y - $south_macro_y - $macro_height}] $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_bottom $die_width $core_top]

# Macros
# Every macro is turned so that port 0's short side faces the central
# channel: R90 in the north row, R90 mirrored about the x axis (MYR90 in
# OpenDB) in the south row. dout1 then faces west and din0 east.
proc macro_slot {name} {
    if {[regexp {g_hitbuf\\?\[(\d+)\\?\]} $name -> index]} {
        return [list 0 [expr {$index == 0 ? "north" : "south"}]]
    }
    if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
        return [list [expr {1 + $index % 4}] [expr {$index < 4 ? "north" : "south"}]]
    }
    error "macro $name belongs to no column"
}

set macro_instances [instances_of $sram_master]
if {[llength $macro_instances] != 10} {
    error "expected 10 instances of $sram_master, found [llength $macro_instances]"
}
# place_macro checks a turned macro against the core with its unturned
# size, so the macros are placed through the database.
foreach inst $macro_instances {
    lassign [macro_slot [$inst getName]] column row
    set x [lindex $column_x $column]
    if {$row eq "north"} {
        $inst setOrient R90
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $north_macro_y]
    } else {
        $inst setOrient MYR90
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $south_macro_y]
    }
    $inst setPlacementStatus FIRM
}

# Routing tracks at the technology LEF's pitches
make_tracks

# Rows beside the macros
cut_rows -halo_width_x 1.38 -halo_width_y 1.36

# Global-routing tiles
# The origin chosen with the rows above is kept on the block, and the
# routing stages read it back.
odb::dbStringProperty_create [ord::get_db_block] routing_tile_origin [list 0 $tile_origin_y]

# Regions
set central_bottom [expr {$south_macro_y + $macro_height}]
set central_top $north_macro_y
proc channel_span {index} {
    global column_x macro_width channel_widths die_width
    if {$index == 0} {
        return [list 0 [lindex $column_x 0]]
    }
    set left [expr {[lindex $column_x [expr {$index - 1}]] + $macro_width}]
    if {$index == 5} {
        return [list $left $die_width]
    }
    return [list $left [lindex $column_x $index]]
}

# Pins
# Horizontal pins on met3 on the west and east edges at the central
# channel's ends, vertical pins on met2 on the north and south edges at
# the mouth of the register channel.
lassign [channel_span 3] register_left register_right
set register_middle [expr {($register_left + $register_right) / 2}]
set hit_pins [port_names {hit_*}]
set result_pins [port_names {res_*}]
set bus_pins [port_names {ahb_*} {ahb_clk ahb_resetn}]
set test_pins [concat clk ahb_clk rst_n ahb_resetn test_mode [port_names {scan_*}]]

set_io_pin_constraint -pin_names $hit_pins -region "left:[expr {$central_bottom + 10}]-[expr {$central_top - 10}]"
set_io_pin_constraint -pin_names $result_pins -region "right:[expr {$central_bottom + 10}]-[expr {$central_top - 10}]"
set_io_pin_constraint -pin_names $bus_pins -region "top:[expr {$register_middle - 160}]-[expr {$register_middle + 160}]"
set_io_pin_constraint -pin_names $test_pins -region "bottom:[expr {$register_left + 5}]-[expr {$register_right - 5}]"
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -corner_avoidance 0

# Placement densities
# Where the ECOs add logic (the crossbar at the centre of the banks, every
# bank channel, the register file and the input unit's charge register),
# the placer fills bins only to the lower ECO density.
set banks_middle [expr {([lindex $column_x 1] + [lindex $column_x 4] + $macro_width) / 2}]

proc density_region {box density} {
    create_blockage -region $box -max_density [expr {round($density * 100)}]
}

density_region [list [expr {$banks_middle - 170}] $central_bottom [expr {$banks_middle + 170}] $central_top] $eco_density
density_region [list 0 $central_bottom 260 $central_top] $eco_density
density_region [list $register_left $central_top $register_right $core_top] $eco_density
foreach index {1 2 4 5} {
    lassign [channel_span $index] left right
    density_region [list $left $core_bottom $right $central_bottom] $eco_density
    density_region [list $left $central_top $right $core_top] $eco_density
}
lassign [channel_span 3] left right
density_region [list $left $core_bottom $right $central_bottom] $eco_density
