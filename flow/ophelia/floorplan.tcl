# Ophelia-RFIT floorplan: outline, macros, rows, pins and placement regions

# Macro columns
# The macros stand turned, 416.54 um wide and 683.1 um tall. Channel widths
# and the rows are chosen so that every macro edge lies within 1.3 um of a
# 6.9 um global-routing tile edge, because a tile that an edge cuts in half
# loses half its tracks and overflows at the channel mouths.
set macro_width 416.54
set macro_height 683.1

# Variants
# The floorplan attempts of the run records differ in these settings. The
# default is the floorplan that the flow builds.
set variant [expr {[info exists env(FLOORPLAN_VARIANT)] ? $env(FLOORPLAN_VARIANT) : "wide"}]
set variants {
    banked   {edge_channels {40.13 40.13} register_channel 100.96 rows utilization hitbuf_column 0 halo {4.14 2.72} mouth_guard 20 bank_regions mouth bus_pin_span 60  pin_distance 1}
    channels {edge_channels {19.43 60.83} register_channel 100.96 rows utilization hitbuf_column 0 halo {4.14 2.72} mouth_guard 20 bank_regions split bus_pin_span 60  pin_distance 1}
    routable {edge_channels {40.13 40.13} register_channel 100.96 rows utilization hitbuf_column 0 halo {4.14 2.72} mouth_guard 20 bank_regions none  bus_pin_span 160 pin_distance 2}
    bank0    {edge_channels {40.13 40.13} register_channel 100.96 rows utilization hitbuf_column 0 halo {4.14 2.72} mouth_guard 20 bank_regions mouth bus_pin_span 160 pin_distance 2 mouth_banks {0} mouth_density 0.60 read_flops 0}
    mouths   {edge_channels {40.13 40.13} register_channel 100.96 rows utilization hitbuf_column 0 halo {4.14 2.72} mouth_guard 20 bank_regions none  bus_pin_span 160 pin_distance 2 read_flops 2}
    mouthn   {edge_channels {40.13 40.13} register_channel 100.96 rows utilization hitbuf_column 0 halo {4.14 2.72} mouth_guard 20 bank_regions none  bus_pin_span 160 pin_distance 2 read_flops 2 read_flop_rows north}
    pins     {edge_channels {40.13 40.13} register_channel 100.96 rows utilization hitbuf_column 0 halo {4.14 2.72} mouth_guard 20 bank_regions none  bus_pin_span 46  pin_distance 0.92}
    busside  {edge_channels {40.13 40.13} register_channel 100.96 rows utilization hitbuf_column 0 halo {4.14 2.72} mouth_guard 20 bank_regions none  bus_pin_span 64  pin_distance 1 bus_region 1}
    wide     {edge_channels {40.13 40.13} register_channel 100.96 rows utilization hitbuf_column 0 halo {4.14 2.72} mouth_guard 20 bank_regions none  bus_pin_span 160 pin_distance 2 bank_channel 87.16 min_rows 669}
    wider    {edge_channels {40.13 40.13} register_channel 100.96 rows utilization hitbuf_column 0 halo {4.14 2.72} mouth_guard 20 bank_regions none  bus_pin_span 160 pin_distance 2 bank_channel 114.76 min_rows 669}
    lifted   {edge_channels {40.13 40.13} register_channel 100.96 rows utilization hitbuf_column 0 halo {4.14 2.72} mouth_guard 20 bank_regions none  bus_pin_span 46  pin_distance 0.92 bank_channel 87.16 min_rows 669 macro_lift 0.575 lift_at rows}
    liftonly {edge_channels {40.13 40.13} register_channel 100.96 rows utilization hitbuf_column 0 halo {4.14 2.72} mouth_guard 20 bank_regions none  bus_pin_span 160 pin_distance 2 bank_channel 87.16 min_rows 669 macro_lift 0.575 lift_at rows}
    liftrows {edge_channels {40.13 40.13} register_channel 100.96 rows utilization hitbuf_column 0 halo {4.14 2.72} mouth_guard 20 bank_regions none  bus_pin_span 160 pin_distance 2 bank_channel 87.16 min_rows 669 macro_lift 0.575}
    liftbus  {edge_channels {40.13 40.13} register_channel 100.96 rows utilization hitbuf_column 0 halo {4.14 2.72} mouth_guard 20 bank_regions none  bus_pin_span 46  pin_distance 0.92 bank_channel 87.16 min_rows 669 macro_lift 0.575 bus_region 1}
    widepins {edge_channels {40.13 40.13} register_channel 100.96 rows utilization hitbuf_column 0 halo {4.14 2.72} mouth_guard 20 bank_regions none  bus_pin_span 46  pin_distance 0.92 bank_channel 87.16 min_rows 669}
    routed   {edge_channels {40.13 40.13} register_channel 100.96 rows utilization hitbuf_column 0 halo {1.38 1.36} mouth_guard 0  bank_regions none  bus_pin_span 160 pin_distance 2}
    flow     {edge_channels {33.23 33.23} register_channel 59.56  rows area        hitbuf_column 4 halo {4.14 2.72} mouth_guard 20 bank_regions none  bus_pin_span 160 pin_distance 2}
    fenced   {edge_channels {33.23 33.23} register_channel 59.56  rows area        hitbuf_column 4 halo {4.14 2.72} mouth_guard 20 bank_regions sized bus_pin_span 160 pin_distance 2 fences {refine input}}
}
if {![dict exists $variants $variant]} {
    error "unknown floorplan variant $variant"
}
set fences {}
set bus_region 0
set mouth_banks {0 1 2 3 4 5 6 7}
set mouth_density 0.62
set read_flops 1
set read_flop_rows {north south}
set bank_channel 59.56
set min_rows 594
set macro_lift 0.0
set lift_at grid
dict with variants $variant {}
puts "floorplan: variant $variant"

# Each bank channel carries the write pins of the column to its west, the
# read pins of the column to its east and the far-end address wires. At the
# plan's 38.86 um the global route spilled across the macros beside them,
# and at 59.56 um it still overflowed by 5,510 over the north macros of
# columns 1 and 2. The flow's channels are seven tiles wider than the plan's
# (87.16 um), and the central channel keeps its 455.4 um (min_rows).
lassign $edge_channels west_channel east_channel
set channel_widths [list $west_channel $bank_channel $bank_channel $register_channel $bank_channel $east_channel]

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
# far ends and hold no cells.
#
# Every macro stands on a multiple of the router's 6.9 um tiles, which
# count from the die's origin, and is exactly 99 tiles tall, so both its
# edges lie on tile lines. The router takes a tile row that a macro's top
# edge cuts as blocked towards the row above, so with the south macros'
# top edge 1.06 um into a tile row, that row of cells and macro pins could
# reach the channel only across the macros, and 2,066 of the routed run's
# 2,714 overflow lay there (run record *Global-route overflow at the macro
# edges*). Rows keep to the die's 2.72 um grid, so the
# core starts on the row line 1.66 um below the first tile line of the
# south macros and ends on the first row line above the north macros'
# top edge. Both gaps are narrower than a row and hold no cells.
#
# The router blocks every tile row that a macro's met1 and met2 blockage
# touches towards the row above, and it connects a macro pin in the tile
# of the pin's centre. The SRAM's blockage on met1 and met2 stops 0.62 um
# inside its outline and the met3 control pins reach 1.06 um in, so with
# the top edge on a tile line the top edge's pins lay in a row blocked
# towards the channel: 91 of the wide floorplan's 116 overflow at early
# global routing lay there. Lifted by 0.575 um, the top edge's blockage
# ends below a tile line and its pins' centres lie above it, in a row open
# towards the channel; the bottom edge's pins keep their row open towards
# the row below (run record *Bank channels*, Macro pin rows).
set row_utilization 0.33
set tile 6.9
set strip 19.04
set macro_area [expr {10 * $macro_width * $macro_height}]
set needed_height [expr {($cell_area / $row_utilization + $macro_area) / $die_width}]
set core_bottom $strip
set row_lift [expr {$lift_at eq "rows" ? $macro_lift : 0.0}]
set south_macro_y [expr {ceil($core_bottom / $tile) * $tile + $row_lift}]
if {$rows eq "utilization"} {
    set core_height [expr {max($min_rows * 2.72, ceil($needed_height / 2.72) * 2.72)}]
    set north_macro_y [expr {ceil(($core_bottom + $core_height - $macro_height) / $tile - 1e-6) * $tile + $row_lift}]
} else {
    # The specification's outline: the tallest die within die_area_um2 of
    # the locked limits
    set die_area_limit 4030000.0
    set north_macro_y [expr {floor(($die_area_limit / $die_width - 2 * $strip - $macro_height) / $tile) * $tile + $row_lift}]
}
set row_count [expr {int(ceil(($north_macro_y + $macro_height - $core_bottom) / 2.72 - 1e-6))}]
set core_top [expr {round(($core_bottom + $row_count * 2.72) * 1000) / 1000.0}]
set die_height [expr {round(($core_top + 20.4) * 1000) / 1000.0}]
puts [format "floorplan: cell area %.0f um2, %d rows, central channel %.1f um, die %.1f x %.1f um" \
    $cell_area $row_count [expr {$north_macro_y - $south_macro_y - $macro_height}] $die_width $die_height]

# The core stands one site in from the die's west and east edges: the
# cells' n-well reaches 0.19 um past their outline, and with rows to the
# die's edge the row-end cells' n-well lay outside the die in the GDS.
set core_inset 0.46
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $core_bottom [expr {$die_width - $core_inset}] $core_top]

# Macros
# Every macro is turned so that port 0's short side faces the central
# channel: R90 in the north row, R90 mirrored about the x axis (MYR90 in
# OpenDB) in the south row. dout1 then faces west and din0 east.
# The hit buffers take one column and the banks the other four in order.
set bank_columns [lsearch -all -inline -not -exact {0 1 2 3 4} $hitbuf_column]
proc macro_slot {name} {
    global hitbuf_column bank_columns
    if {[regexp {g_hitbuf\\?\[(\d+)\\?\]} $name -> index]} {
        return [list $hitbuf_column [expr {$index == 0 ? "north" : "south"}]]
    }
    if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
        return [list [lindex $bank_columns [expr {$index % 4}]] [expr {$index < 4 ? "north" : "south"}]]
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
cut_rows -halo_width_x [lindex $halo 0] -halo_width_y [lindex $halo 1]

# Macro lift (see Rows and strips): after the rows are cut, so that the rows
# stay those of the macros on tile lines (a lift before the cut costs the
# row above each south macro), and before the supply grid, which connects
# to the macros' supply bars where they stand.
if {$lift_at eq "grid" && $macro_lift != 0.0} {
    foreach inst $macro_instances {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + [ord::microns_to_dbu $macro_lift]}]
        $inst setPlacementStatus FIRM
    }
}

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
set_io_pin_constraint -pin_names $bus_pins -region "top:[expr {$register_middle - $bus_pin_span}]-[expr {$register_middle + $bus_pin_span}]"
set_io_pin_constraint -pin_names $test_pins -region "bottom:[expr {$register_left + 5}]-[expr {$register_right - 5}]"
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_distance -corner_avoidance 0
# The placement stage places the pins again at the same spacing.
odb::dbDoubleProperty_create [ord::get_db_block] pin_distance $pin_distance

# Placement densities
# Where the ECOs add logic (the crossbar at the centre of the banks, every
# bank channel, the register file and the input unit's charge register),
# the placer fills bins only to the lower ECO density.
set banks_middle [expr {([lindex $column_x [lindex $bank_columns 0]] + [lindex $column_x [lindex $bank_columns end]] + $macro_width) / 2}]

proc density_region {box density} {
    create_blockage -region $box -max_density [expr {round($density * 100)}]
}

density_region [list [expr {$banks_middle - 170}] $central_bottom [expr {$banks_middle + 170}] $central_top] $eco_density
density_region [list 0 $central_bottom 260 $central_top] $eco_density
density_region [list $register_left $central_top $register_right $core_top] $eco_density
if {$bank_regions ne "split"} {
    foreach index {1 2 4 5} {
        lassign [channel_span $index] left right
        density_region [list $left $core_bottom $right $central_bottom] $eco_density
        density_region [list $left $central_top $right $core_top] $eco_density
    }
    lassign [channel_span 3] left right
    density_region [list $left $core_bottom $right $central_bottom] $eco_density
}

# Bank regions
# Each bank's logic stays in the channel beside its macro's write pins, so
# the read-modify-write loop closes at the macro and the vertical channels
# carry logic.
set block [ord::get_db_block]

proc um_box {x1 y1 x2 y2} {
    return [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
}

# A unit's region keeps the name prefixes of its cells rather than a
# group, since the scan swap below replaces every flop.
proc unit_region {name prefixes boxes {excluded {}}} {
    global block
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[um_box {*}$box]
    }
    odb::dbStringProperty_create $region prefixes $prefixes
    odb::dbStringProperty_create $region excluded $excluded
    puts [format "floorplan: region %s holds %d cells" $name [llength [region_cells $region]]]
}

proc unit_area {prefix} {
    global block scan_twins
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ ""} [$inst getName]]] != 0} continue
        set master [$inst getMaster]
        if {[dict exists $scan_twins [$master getName]]} {
            set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

set central_height [expr {$central_top - $central_bottom}]
foreach inst $macro_instances {
    if {$bank_regions eq "none"} break
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} continue
    lassign [macro_slot [$inst getName]] column row
    lassign [channel_span [expr {$column + 1}]] left right
    set left [expr {$left + [lindex $halo 0]}]
    set right [expr {$right - [lindex $halo 0]}]
    # A sized region takes the part of the channel next to the mouth that
    # holds the bank at the placement density, and leaves the rest of the
    # channel to other units.
    set length $macro_height
    if {$bank_regions eq "mouth"} {
        # A mouth region lies in the central channel across the mouth of
        # the channel beside din0, 260 um wide and deep enough for the bank
        # at the mouth density. Only the banks in mouth_banks get one.
        if {$index ni $mouth_banks} continue
        set area [unit_area "g_bank\[$index\].u_bank/"]
        set middle [expr {min(($left + $right) / 2, $die_width - 130)}]
        set left [expr {$middle - 130}]
        set right [expr {$middle + 130}]
        set depth [expr {$area / $mouth_density / ($right - $left)}]
        if {$row eq "north"} {
            set box [list $left [expr {$central_top - $depth}] $right $central_top]
        } else {
            set box [list $left $central_bottom $right [expr {$central_bottom + $depth}]]
        }
        unit_region bank$index [list "g_bank\[$index\].u_bank/"] [list $box] [list "g_bank\[$index\].u_bank/u_sram/"]
        continue
    }
    if {$bank_regions eq "sized"} {
        set area [unit_area "g_bank\[$index\].u_bank/"]
        set length [expr {min($macro_height, 1.2 * $area / $place_density / ($right - $left))}]
    }
    if {$row eq "north"} {
        set box [list $left $central_top $right [expr {$central_top + $length}]]
    } else {
        set box [list $left [expr {$central_bottom - $length}] $right $central_bottom]
    }
    # The split regions hold the bank's logic beside din0 and leave its
    # macro wrapper free, whose read flops the placement stage moves to
    # the dout1 pins on the other side of the macro.
    set excluded [expr {$bank_regions eq "split" ? [list "g_bank\[$index\].u_bank/u_sram/"] : {}}]
    unit_region bank$index [list "g_bank\[$index\].u_bank/"] [list $box] $excluded
}

# Unit regions of the fenced variant
# The refinement sits at the east end beside the result pins and the input
# unit at the west end beside the hit pins. At the specification's outline
# the channels hold the cells at about 50% on average, so fences at the
# placement density leave the rest of the design too little room (GPL-0301),
# and these are filled to 80%.
set fence_density 0.8
foreach unit $fences {
    set area [expr {[unit_area "u_$unit/"] / $fence_density}]
    set width [expr {$area / $central_height}]
    if {$unit eq "refine"} {
        set box [list [expr {$die_width - $width}] $central_bottom $die_width $central_top]
    } else {
        set box [list 0 $central_bottom $width $central_top]
    }
    unit_region $unit [list "u_$unit/"] [list $box]
}

# The placement stage moves each bank's read flops to its dout1 pins (1,
# with bank regions) or holds them at the central channel's edge below the
# mouth of the channel beside dout1 (2) when the floorplan asks for it.
odb::dbIntProperty_create $block read_flops_to_dout1 $read_flops
odb::dbStringProperty_create $block read_flop_rows $read_flop_rows

# Bus region
# In the free placement the register file's cells lie between x 384 and
# 965 um under the north-west macros, pulled by the units that read it,
# while the bus pins and the bridge are at the register channel's north
# mouth, so the AHB address and data wires cross banks 0 and 1 (240 of the
# bank 1 macro's overflowing nets are ahb_addr). The bus variant holds the
# bridge, the register file and their reset synchronizers in the north part
# of the register channel, under the bus pins, at the ECO density.
if {$bus_region} {
    lassign [channel_span 3] left right
    set left [expr {$left + [lindex $halo 0]}]
    set right [expr {$right - [lindex $halo 0]}]
    set bus_units {u_regs/ u_ahb/ u_bus_reset/ u_core_reset/}
    set area 0.0
    foreach prefix $bus_units {
        set area [expr {$area + [unit_area $prefix]}]
    }
    set length [expr {min($macro_height, $area / $eco_density / ($right - $left))}]
    unit_region bus $bus_units [list [list $left $central_top $right [expr {$central_top + $length}]]]
}

# Channel mouths
# The mouths of the vertical channels carry every wire between a bank and
# the central channel. Soft blockages keep global placement out of them.
if {$mouth_guard > 0} {
    foreach index {1 2 3 4} {
        lassign [channel_span $index] left right
        foreach box [list \
            [list $left $central_bottom $right [expr {$central_bottom + $mouth_guard}]] \
            [list $left [expr {$central_top - $mouth_guard}] $right $central_top]] {
            set blockage [odb::dbBlockage_create $block {*}[um_box {*}$box]]
            $blockage setSoft
        }
    }
}
