# Ophelia-RFIT global-routing resources

array set light_adjustment {met1 0.10 met2 0.15 met3 0.05 met4 0.05}
array set central_adjustment {met1 0.22 met3 0.11}

# Layer adjustments
# The vertical channels and the strips hold few cells (under 25% of their
# rows), so pin access takes little of their tracks, while every macro pin
# and the far-end address wires pass through them. They keep the small
# reserve below. The router can only add to a reserve in a region, so the
# dense central channel gets its larger one on met1 and met3 as a region,
# applied on top of the layer's: it keeps 30% of met1 and 15% of met3.
# Region reserves on met2 and met4 made the router count tens of millions
# of tracks (-7,698% reduction on met2 in its resource table), so the
# vertical layers have one reserve everywhere.
set_global_routing_layer_adjustment met1 $light_adjustment(met1)
set_global_routing_layer_adjustment met2 $light_adjustment(met2)
set_global_routing_layer_adjustment met3 $light_adjustment(met3)
set_global_routing_layer_adjustment met4 $light_adjustment(met4)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Central channel
# With 0.5 and 0.3 on met1 and met2 everywhere, the early global route of a
# 366 um channel overflowed by 67,522 and left met3 and met4 at 70% and 49%,
# so these reserves are smaller and move demand to the upper layers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set south_top [$core yMax]
set north_bottom [$core yMin]
foreach inst [instances_of $sram_master] {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set south_top [expr {min($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {max($north_bottom, [$box yMin])}]
    }
}
set central [lmap value [list [$core xMin] $south_top [$core xMax] $north_bottom] {ord::dbu_to_microns $value}]
foreach {layer adjustment} [array get central_adjustment] {
    set_global_routing_region_adjustment $central -layer $layer -adjustment $adjustment
}
puts "routing: central channel [join $central { }] um keeps [array get central_adjustment]"
