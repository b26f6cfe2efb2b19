# Pin-access test case: one turned SRAM (ORIENT, R90 by default), its flops,
# the channel straps, and met4 tracks at set depths inside its west and east edges
source [file join [file dirname [info script]] .. .. .. flow ophelia setup.tcl]
set out_dir $env(OUT_DIR)
set_thread_count 4
read_lef $tech_lef
read_lef $cell_lef
read_lef $env(SRAM_LEF)
read_liberty $corner_lib(slow)
read_liberty $sram_lib(slow)
read_verilog $env(NETLIST)
link_design pin_access

# Floorplan
initialize_floorplan -site $site -die_area {0 0 1000 800} -core_area {0.46 10.88 999.54 789.12}
set block [ord::get_db_block]
set macro [$block findInst u_sram]
$macro setOrient [expr {[info exists env(ORIENT)] ? $env(ORIENT) : "R90"}]
$macro setLocation [ord::microns_to_dbu 290.0] [ord::microns_to_dbu 60.26]
$macro setPlacementStatus FIRM
make_tracks
cut_rows -halo_width_x 4.14 -halo_width_y 2.72
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x 1.38 -halo_width_y 1.36

# Rails and channel straps as in the block
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}
pdngen

# Placement
place_pins -hor_layers met3 -ver_layers met2
global_placement -density 0.5
detailed_placement

# met4 tracks: one pattern on each side of the macro's middle
set layer [[ord::get_db_tech] findLayer met4]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] x_origin x_count pitch
lassign [$grid getGridPatternY 0] y_origin y_count y_pitch
set box [$macro getBBox]
set middle [expr {([$box xMin] + [$box xMax]) / 2}]
set west_anchor [expr {[$box xMin] + [ord::microns_to_dbu $env(WEST_DEPTH)]}]
set east_anchor [expr {[$box xMax] - [ord::microns_to_dbu $env(EAST_DEPTH)]}]
set west_first [expr {$west_anchor - (($west_anchor - $x_origin) / $pitch) * $pitch}]
set west_count [expr {($middle - $pitch / 2 - $west_first) / $pitch + 1}]
set east_first [expr {$east_anchor - (($east_anchor - $middle - $pitch / 2) / $pitch) * $pitch}]
set east_count [expr {($x_origin + ($x_count - 1) * $pitch - $east_first) / $pitch + 1}]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
$grid addGridPatternX $west_first $west_count $pitch
$grid addGridPatternX $east_first $east_count $pitch
$grid addGridPatternY $y_origin $y_count $y_pitch
puts [format "pin access: macro %.2f to %.2f um, tracks %s and %s um inside its west and east edges" \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] $env(WEST_DEPTH) $env(EAST_DEPTH)]

# Routing
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_iterations 40
detailed_route -output_drc [file join $out_dir route_drc.rpt] -droute_end_iter 10 -verbose 1
